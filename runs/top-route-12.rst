============
top-route-12
============

The top built again by ``make`` from its repair stage on the routed database of ``top-route-11``,
with one change: nets with a pin above 300 ps of slew at either corner are split by a buffer in the
stage's buffer round. Sign-off, which times each corner in a session of its own, read 329.7 ps at
FF on a pin of ``u_return_xbar/net14583`` (``top-signoff-8``), where the repair session reads
301.5 ps fast and 317.8 ps slow. With the limit at 300 ps the stage read::

    after swaps: hold -11.8 ps, 10 slew misses, 19 nets over 300 ps
    slow nets: 19 split
    [INFO RSZ-0038] Inserted 23 buffers in 18 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    buffer round: 45 cells added or changed, 78 nets routed again

The 10 slew misses at 320 ps are bank input pins, whose views carry no limit of their own, so they
count against the design's 320 ps from this run on (up to 401.2 ps on
``g_bank[7].u_bank/upd_entry[0]``). Nine of the 19 split nets were such single-load nets to bank
inputs of the update and lookup lanes, and each got a buffer halfway along.

Detailed routing of the round converged in 24 passes (1,824, 653, 640, 8, then 2 to 16 faults,
then 0) in about 45 minutes.

An open net
===========

The first sign-off of this database stopped on one open net, in three checks::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 1 of 38958 loaded nets have no or partial parasitics (unrouted or open?): ahb_hrdata[1]
    FAIL  routing      5 of 6 items passed
            fail opens: 1 of 39009 signal nets open: ahb_hrdata[1] (port ahb_hrdata[1] on M3 at 301.905 0.160 um does not reach u_ahb_regs/_236_/Y)

The net's cells, place and global guides are the same as in ``top-route-11``, and its wire there ran
from the driver at y = 12 um down M3 to the pin at the south edge. After the round only the part
between its two cells was left. The detailed router cut the rest while it mended the faults of the
rerouted nets in the middle south channel (the split ``clr_req`` nets of the west banks run there),
and counted no fault for it. The flow's own extraction shows such a net as a partially annotated
driver::

    Found 1 partially unannotated drivers.
     u_ahb_regs/_236_/Y
      ahb_hrdata[1]

A stage after the repair stage now lists these nets from an extraction of its own, removes their
wires and routes them again on their stored guides, then extracts once more and stops if any net
is still open.

On this database the stage found the net and routed it again::

    open nets: 1 {ahb_hrdata[1]}
    reconnect: ahb_hrdata[1]
    [INFO DRT-0199]   Number of violations = 509.     (first pass)
    ...
    [INFO DRT-0199]   Number of violations = 0.       (48th pass, 1 h 1 min)
    open nets: 0

Detailed routing from a stored database starts again at about 500 spacing faults on M1 and M2,
which it mends, so even one net costs about an hour at this size. The layout picture of the final
database is ``top-final-7.png``.

======================================  ============  ============
Figure                                  top-route-11  top-route-12
======================================  ============  ============
Nets over 300 ps after swaps            not counted   19, all split
Buffer round                            11 cells      45 cells
Detailed routing of the round           23 passes     24 passes
Open nets after the round               not checked   1, routed again
Cells by Vt (R / L / SL)                not recorded  15,667 / 15,023 / 6,680
======================================  ============  ============

The sign-off of the final database is ``top-signoff-9``.
