============
top-route-11
============

The top built again by ``make`` from placement on the bank of ``bank-signoff-6``, with three
changes since ``top-route-10``: a second repair round after legalization at placement, the result
output registers hung straight on copies of their clock gate, and hold repair that counts the
banks' clock-to-output arcs 10% fast instead of 5%.

Placement and clock tree
========================

The second repair round at placement inserted 10 buffers in 10 nets, the long nets from the east
banks' scan-chain ends among them, and placement ended at 33,561 cells. The clock tree stage took
the 64 result output registers off the tree builder's buffers::

    clock: 64 result output registers on 8 gates, 14 buffers removed
    clock: banks' registers -7.0 ps after the top's with 1 delay buffers
    clock: register arrivals 580.5 to 666.9 ps, 1% 593.6, 99% 654.8, mean 613.5 ps

On the clock tree database each copy of the gate switches about 33 ps before its eight registers
at SS (for example 558.9 against 592.1 ps), where the gate of ``top-route-10`` switched 140 to
210 ps before them. The stage took 11 minutes.

Routing and repair
==================

Global routing had no overflow, and its repair left setup at -7.8 ps (sketch link at the flow's
650 ps) and hold at +7.4 ps. Detailed routing converged in 33 iterations and 1 h 12 min (13,745,
2,322, 1,536, 24, then 2 to 9 faults for 28 iterations, then 0).

On extracted parasitics the repair stage read setup -4.4 ps and hold -12.3 ps with the banks' arcs
counted fast. The swaps brought setup to +5.3 ps and hold to -11.8 ps on one endpoint, with no
slew miss left. The buffer round then ran::

    after swaps: hold -11.8 ps, 0 slew misses
    [INFO RSZ-0038] Inserted 8 buffers in 17 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    buffer round: 11 cells added or changed, 20 nets routed again

Detailed routing of the round converged in 23 iterations (872, 635, 630, 8, then 2 to 4 faults,
then 0) in 55 minutes.

===================================  ============  ============
Figure                               top-route-10  top-route-11
===================================  ============  ============
Cells after placement                33,551        33,561
Result output gate ahead of its      140 to 210    33
registers at SS (ps)
Setup after GRT repair               -14.7 ps      -7.8 ps
Hold after GRT repair                +2.7 ps       +7.4 ps
Detailed routing                     26 it.        33 it., 1 h 12 min
Setup after swaps (650 ps budget)    -0.9 ps       +5.3 ps
Hold after swaps                     -2.8 ps       -11.8 ps (banks' arcs fast)
Slew misses after swaps              3             0
Buffer round                         14 cells      11 cells, 0 faults
===================================  ============  ============

The hold figures of the two runs are not comparable, since this run counts the banks' arcs 5%
faster. The sign-off of this database is ``top-signoff-7``.

.. image:: top-route-11.png
