============
top-route-13
============

The top's routing and repair stages of the clean-checkout ``make -j2 signoff`` (release clone at
commit ``12123f5``, the design after commit ``0d7f2a7``), on the clock tree database of the same
run (WNS -33.1 ps at the flow's 650 ps sketch-link budget, TNS -226.0 ps, hold +1.7 ps) and the
routed bank of ``bank-route-12``. Detailed routing converged, but the repair stage ended without
a database: after its third attempt the clock input net ``core_clk`` had no wire.

Global routing
==============

No overflow (M2 32.1%, M4 31.7% of the resources). Before its repair the worst setup slack was
-56.9 ps at the flow's 650 ps (TNS -5,192.5 ps); the repair removed 132 buffers, inserted 95,
resized 587 cells and added 252 hold buffers::

    worst slack max -44.3
    worst slack min 8.0
    tns max -555.0

With the sign-off budget of 600 ps, 50 ps later, the sketch link had about +5.7 ps there.

.. image:: top-route-13.png

The picture is the congestion map of global routing: the spine between the bank rows is the only
routed area with demand, highest in its middle.

Detailed routing
================

Converged in 50 passes and 1 h 36 min at 8 threads (14,392, 2,352, 1,606, 45, then 2 to 11 faults
for 45 passes, then 0).

Repair stage
============

On the extracted parasitics the stage read setup -47.7 ps at the flow's 650 ps and hold -17.0 ps
with the banks' arcs counted fast. The swaps gave::

    setup swaps, pass 0: 22 cells to SLVT, worst slack -20.2 ps
    setup swaps, pass 1: 138 cells to SLVT, worst slack -20.2 ps
    hold swaps, pass 0: 257 cells slower, worst slack -16.4 ps
    hold swaps, pass 1: 14 cells slower, worst slack -8.6 ps
    after swaps: hold -8.6 ps, 10 slew misses, 17 nets over 300 ps
    slow nets: 17 split
    [INFO RSZ-0038] Inserted 25 buffers in 20 nets.
    [INFO RSZ-0032] Inserted 32 hold buffers.
    buffer round: 74 cells added or changed, 137 nets routed again

The stage does not report which path sets the -20.2 ps. The three attempts of the make rule:

================  ===========  =================================================================
Attempt           Ended        Result
================  ===========  =================================================================
1                 06:48        DRT-1231 on ``u_tracker/bucket[522]$_DFF_P_/SI`` in the second pass
2                 07:41        DRT-1231 on ``u_rank/out_info[30]$_DFF_P_/SI`` in the third pass
3                 08:52        converged in 23 passes (1,424, 676, 677, 17, then 2 to 4, then 0);
                               then ``[WARNING ODB-0232] Net core_clk is not routed.`` and
                               ``repair: nets left unrouted``
================  ===========  =================================================================

``core_clk`` runs from the port (M3, middle of the south edge) to ``core_clk_input``, and it is
routed in the detailed-routing database, with 7 global guides. A copy of the stage that stops
before the incremental routing, run on the same database with the same two recorded pins, showed
that the buffer round neither destroys the wire of any clock net nor changes any cell that was
there before: its 74 cells are all new. A second copy ran the whole stage and printed the net's
wire and guides at each step, writing its database instead of failing. It repeated attempt 3
exactly (1,424, 676, 677, 17 and on to 0 faults) and read::

  diag before_route: core_clk wire 1 guides 7
  diag end: core_clk wire 0 guides 7

So the wire was there after the incremental global routing, and detailed routing took it away
and counted no fault for it. The 7 guides (M1 to M5, the same boxes as in the detailed-routing
database) were kept. ``core_clk`` carries the clock tree's non-default rule (double spacing) and
was the only unrouted net. Both copies ran outside the flow and wrote no flow result. The make
rule stops at the failed stage, so the reconnect stage, which routes again the nets that the
extraction finds open, was not reached, and no final database, revision or sign-off of the
changed top exists from this run.

The repair stage now routes once more, on the stored guides, any net that its detailed routing
leaves without a wire, and the make rule keeps pins recorded on the same routed database, so
that a later make run starts with them instead of repeating the two restarts (``top-route-14``).
