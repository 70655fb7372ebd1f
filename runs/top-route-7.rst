===========
top-route-7
===========

The top of ``top-route-6`` rebuilt from synthesis with five changes: no rows in the four channels
that end at the die edge without a pin, south pins on M3 tracks clear of the middle channel's M5
strap pairs, a buffer at every AHB-Lite input, a leaf balance step in the clock tree, and a
function-mode budget of 100 ps (``core_clk``) and 250 ps (``fab_clk``) on the scan outputs with a
320 ps transition limit on every output. The bank views are those of ``bank-route-9``.

Clock tree
==========

The routed arrivals of ``top-signoff-2`` were read register by register at SS and FF. The gated and
plain branches did not part between the corners as the last record assumed: the registers behind
clock gates without delay chains stood 54 ps before the mean at SS and 52 ps at FF, the plain
leaves 11 ps and 14 ps after it. The spread was the tree's own, from 83 ps before the mean
(``u_return_xbar/g_lane[0].held_base``) to 60 ps after it (``bank_lkp_tag[157]``, whose leaf
also gave the 86.9 ps clock slew). The arrivals that the clock tree stage estimates from placement
followed the routed ones with a correlation of 0.95 and a standard deviation of 9 ps, so the tree
can be balanced at that stage.

The new step corrects each gate and then each leaf buffer more than 15 ps (second pass 10 ps) off
the mean at SS, by BUFx12f stages ahead of its clock input or by a feed from an earlier net within
60 um that drives no register. Trials on the placement of ``top-route-6``:

=========================================  ===============  ================
Form                                       Arrivals (ps)    1% to 99% (ps)
=========================================  ===============  ================
before the step                            558.4 to 691.2   578.4 to 668.2
one pass at the mean                       578.6 to 665.8   598.3 to 662.4
second pass aimed at the 90th percentile   639.1 to 714.6   639.9 to 711.5
same with BUFx4 stages                     651.6 to 784.3   653.7 to 781.0
second pass at the mean (as built)         611.9 to 681.1   618.6 to 674.4
=========================================  ===============  ================

Each BUFx12f stage loads the net above it with 2.26 fF where the leaf buffer had 0.82 fF, so a
pass that delays many leaves makes their siblings later. BUFx4 stages load less but add about
twice the delay that the step counts on. On the new placement the step ends at 613.5 to 684.0 ps
(1% to 99%: 621.5 to 672.1 ps), and the delay line is down to one buffer, with the banks' registers
15.5 ps before the top's mean.

Two faults of the first trial were fixed before the run. Repair at this stage swapped trunk and
branch buffers to SLVT and spread the leaves again (59.7 ps before to 51 ps after the mean), so the
tree's cells are now kept out of repair. And the port budgets could not be read again after the
tree (OpenSTA cannot remove an input delay with a reference pin), so the stage reads them once,
after the balance.

Floorplan and placement
=======================

With placement blockages in the dead-end channels, the taps left in them failed the placement
check (3,680 cells not in rows), so the channels lose their rows and taps instead (1,840 rows).
Legalization may now move a repair buffer up to 1,000 um along a row and 500 um across rows, since
one left over a bank or in a channel can lie a bank's height from the nearest row. The floorplan
check passes, its two new items included, and fails on the faults of ``check-top-floorplan-bad``.

Results
=======

==========================  ===========  ===========
Figure                      top-route-6  top-route-7
==========================  ===========  ===========
Cells after placement       n/a          33,299
Setup after placement (ps)  n/a          +1.3
Setup after the tree        n/a          -7.4
Hold after the tree         -50.3        -28.3
Setup before GRT repair     n/a          -51.2
Setup after GRT repair      -17.0        0.0
Hold after GRT repair       -29.6        +5.2
TNS after GRT repair (ns)   -0.260       0
Overflow                    0            0
==========================  ===========  ===========

After the tree the worst setup path is ``sk_data[60]`` into ``u_intake/g_entry[1].stored[60]`` at
the flow's 650 ps budget, through seven hold buffers (220 ps at SS) that the input hold at FF
called for. The capture clock of those registers counts early and the reference register late
under OCV, and only the clock input buffer and the first delay buffer are common to both. At
global routing five scan outputs still exceed the 320 ps output transition (``scan_out[25]``
503.9 ps, ``scan_out[27]`` 487.5 ps, ``scan_out[29]``, ``[30]`` and ``[31]``). Their nets run from
a bank's pin straight to the port, and repair did not buffer them.

The congestion map (``top-route-7.png``) is hot at the spine centre as before, and the dead-end
channels carry no demand.

Detailed routing and repair
===========================

Detailed routing converged in 23 iterations and 1 h 4 min (11,117, 1,960, 1,382, 37, then 3 to 6
faults for 18 iterations, then 0), against 25 iterations and 1 h 30 min in ``top-route-6``. On
extracted parasitics before the repair stage the worst setup was -8.4 ps (TNS -29.3 ps) and the
worst hold -22.9 ps at FF (``u_intake/desc_chunk[23]`` into ``u_collect/pipe_desc[53]``). The swaps
brought setup to +5.0 ps (272 cells to SLVT) and 31 slew drivers to SLVT, and 981 cells to slower
flavours left hold at -15.7 ps. The repair stage's timing paths run through the clock network, so
it now leaves the tree's untouchable cells alone; without that it would have stopped on them
(ODB-0368). The stage's closing summary again reads a setup figure (-1,424.5 ps) that neither a new
session nor sign-off reproduces.

The routed top (``top-final-3.png``) shows the four dead-end channels empty and the middle south
channel carrying the south pins' nets. Cells after routing: 149,624 um2 of the die's area in
instances, banks included.
