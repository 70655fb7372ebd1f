============
top-route-10
============

The top built again by ``make`` from placement, on the timing views and abstract of the bank of
``bank-signoff-6``, with the placement step that keeps each far output port on its own net. The
repair stage then gained a buffer round, which this run was the first to use.

Placement and clock tree
========================

Placement put 18 output buffers at far pins and 63 input buffers, and ended at 33,551 cells.
The clock tree stage reads the routed bank's views and balanced both delay lines::

    clock: banks' registers -9.8 ps after the top's with 1 delay buffers
    clock: register arrivals 580.5 to 666.9 ps, 1% 592.9, 99% 654.8, mean 614.2 ps

Routing
=======

Global routing had no overflow. Its repair left setup at -14.7 ps and hold at +2.7 ps, and three
slew misses on the long nets from the east banks' chain ends to their pin buffers at the south
edge (``scan_out_28__output/A`` 459.2 ps at global routing). Detailed routing converged in
1 h 26 min: 13,657, 2,188, 1,572, 50, 13, then fewer than 13 faults for 20 iterations, then 0.

Repair stage
============

On extracted parasitics the routed top read setup -24.2 ps and hold -9.5 ps. The threshold swaps
brought setup to -0.9 ps and hold to -2.8 ps, and left three slew misses. The new buffer round
then repaired on the extracted parasitics with the global router in incremental mode, legalized
only the new and resized cells and routed only their nets again::

    after swaps: hold -2.8 ps, 3 slew misses
    [INFO RSZ-0034] Found 22 slew violations.
    [INFO RSZ-0038] Inserted 11 buffers in 22 nets.
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    buffer round: 14 cells added or changed, 26 nets routed again

The detailed router kept the other wires and converged in seven iterations (963, 589, 587, 15, 1,
1, then 0 faults), in about 55 minutes on eight threads beside other runs. A trial in which only
the changed nets kept their guides stayed at 580 faults after two iterations, because the nets
that had to move aside had no guide.

The database without the round was signed off as ``top-signoff-5`` and the one with it as
``top-signoff-6``. The round ran outside ``make`` in a folder of its own with the committed
script, and its database replaced the build's repair stage, whose checksum then matched.

===================================  ===========  ============
Figure                               top-route-9  top-route-10
===================================  ===========  ============
Bank views                           bank-sig. 4  bank-sig. 6
Setup after GRT repair               -14.7 ps     -14.7 ps
Hold after GRT repair                +2.7 ps      +2.7 ps
Detailed routing                     23 it.       26 it., 1 h 26 min
Setup after swaps (650 ps budget)    -0.1 ps      -0.9 ps
Hold after swaps                     -9.4 ps      -2.8 ps
Buffer round                         none         14 cells, 0 faults
===================================  ===========  ============

Not done: the placement fix for the long scan-output nets (a second repair round after
legalization) was tried on this run's placement only, where it removed every net over 220 um and
every slew miss, and the top has not been built with it.

.. image:: top-route-10.png
