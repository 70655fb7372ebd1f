===========
top-route-2
===========

The top of ``top-cts-5`` through global routing with repair and detailed routing, on bank views
from the clock tree stage of ``bank-route-6`` (the same placement and tree as ``bank-route-8``).

Global routing took 1 min 37 s without overflow (M2 26.6%, M4 28.9%, M7 0.3% of the derated
tracks). Before and after repair on its parasitics::

    worst slack max -134.3     tns max -3941.1     (before repair)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    worst slack max -67.5
    worst slack min -47.6
    tns max -2621.4

All but 7 of the 79 setup misses after repair end at a clock-gate enable of the intake or the tracker,
read from the database with global-route parasitics:

===========================================  =========  ========
Endpoint                                     Endpoints  TNS (ps)
===========================================  =========  ========
tracker slot gates (``u_slot_gate``), ENA    47         -1,703
intake issue gate (``u_issue_gate``), ENA    9          -330
intake head gate (``u_head_gate``), ENA      8          -319
intake skid gate (``u_skid_gate``), ENA      8          -237
``credit``, ``result_used``, ``head_valid``  7          -35
===========================================  =========  ========

All of them are the stall: the compare of the head sketch with the 48 features in flight, the credit
and slot checks, and ``issue``, which enables the issue gate, the head and skid gates and the slot
gate of the tail slot. A typical path starts at a head register clocked at 559 ps behind the head
gate and ends at a slot gate clocked at 375 ps, so the gate's early clock and its 71 ps setup time
take about 250 ps of the cycle. The clock gates cannot be clocked later without moving the registers
that start the same compare. Global-route parasitics overstate these paths, though: on the flow's
extraction of the routed database (the repair stage run into a scratch folder on the same early bank
views), the worst setup slack is +4.7 ps and TNS is 0, against -67.5 ps on global-route parasitics.
The margin is thin. Should the routed bank's views or sign-off read them worse, the fix is in the
RTL: enable these gates with a term that is ready early (the tail slot, a valid head sketch) and
hold the registers with ``issue`` on their data inputs, where a flip-flop's setup is about 25 ps and
its clock is the registers' own.

Read again in a session of its own on the same database, the hold misses were only the sketch
link's ``sk_valid`` into ``u_intake/skid_valid`` (-34.9 ps) and into ``u_intake/sk_ready``
(-31.5 ps); the stage's own report read -47.6 ps. Both registers are clocked well after the mean
register arrival from which the input budget counts, and repair stopped after 5 buffers with
RSZ-0064.

On extracted parasitics the hold misses are larger than on global-route parasitics: -68.8 ps,
with 1,227 endpoints under the repair stage's 4 ps margin (worst from ``u_rank/stage2_info`` into
the result FIFO's ``g_entry[3].stored``).

Detailed routing converged in 10 iterations and 61 min: 12,008 violations after the first, then
1,867, 1,214, 16, 4, 3, 3, 2, 2 and 0.

.. image:: top-route-2.png
   :width: 600

Routing congestion after global routing and repair.

Not run in this record: the repair stage on extracted parasitics, the final stage, GDS and
sign-off, which read the routed bank's views.
