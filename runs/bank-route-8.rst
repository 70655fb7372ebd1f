============
bank-route-8
============

The bank of ``bank-route-7`` with M5 straps every 10.8 um instead of 5.4 um, which halves the
columns of V2 to V4 stacks from the straps to the rails. Placement and the clock tree repeat
``bank-route-6`` exactly (median register 283.2 ps, 1,287 hold buffers), since the straps do not
touch the rows. Global routing took 28 s without overflow; before repair the worst slack was
-67.3 ps (-46.2 ps with the denser straps), and after repair::

    [INFO RSZ-0032] Inserted 79 hold buffers.
    worst slack max 2.9
    worst slack min 7.8
    tns max 0.0

The first iteration of detailed routing::

    [INFO DRT-0199]   Number of violations = 16754.
    [INFO DRT-0267] cpu time = 04:18:18, elapsed time = 00:34:40

    Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl       0      0      0      0    378      0    519      0     49      0
    EOL             0    616      0    169      0    209      0     39      0      4
    Metal Spacing 254    390      0   1462      0   1152      0    545      0     52
    Recheck         5   1708      0   1222      0    480      0    116      0      1
    Short           0    976     34    367      8    639     51    387      0     32
    eolKeepOut      0   3060      0    618      0    966      0    231      0     15

==================  ============  ============
First iteration     bank-route-7  bank-route-8
==================  ============  ============
Faults              17,737        16,754
M2                  6,490         6,750
M3                  4,324         3,838
M4                  3,803         3,446
V3 and V4 cut       941           897
Time                38 min        35 min
==================  ============  ============

The sparser straps took about a tenth off the M3 and M4 faults and nothing off M2, where most faults
are end-of-line keep-out and rechecks at the cell pins. The grid is not the main cause. The
congestion map of global routing shows the logic in one dense region around the middle SRAM stack,
with the north-east corner of the bank empty: cell area per 10 um bin of the clock tree database is
40% to 60% in the region and up to 74%, and no cell stands in a triangle of about 40 by 25 um in the
north-east corner. Each iteration after the first took 45 to 55 minutes in ``bank-route-6``, so
convergence at this rate would take several hours. The run was stopped after the first iteration. No
per-iteration fault report appeared after it, so the faults could not be located.

.. image:: bank-route-8.png
   :width: 600

Routing congestion after global routing and repair (red is high demand). The middle SRAM stack
stands at the top centre, the second stack on the west edge, and the pins along the south edge.

What to change next, to be judged at the first iteration: spread the logic over the whole core
(placement density that counts the padding, or a lower target), and keep M2 freer at the pins.

Not run: the rest of detailed routing, extraction, GDS, views, sign-off.
