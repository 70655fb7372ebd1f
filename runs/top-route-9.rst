===========
top-route-9
===========

The top of ``top-route-8`` again from placement, built by ``make`` with the bank of
``bank-signoff-4``, after three changes: the trunk's nets keep double spacing but default width,
placement limits wires to 200 um, and the clock tree stage splits clock nets whose worst clock pin
exceeds 55 ps at SS.

Clock tree
==========

The stage ends with both delay lines balanced, the banks' registers 3.3 ps after the top's median
at SS on placement estimates::

    clock: register arrivals 580.5 to 666.9 ps, 1% 593.1, 99% 654.8, mean 614.4 ps
    clock: banks' registers 3.3 ps after the top's, register line of 1 buffers, bank line of 3
    clock: clknet_leaf_150_core_clk_regs split, 6 of 11 loads to clock_split_0, worst pin 61.4 ps
    clock: clknet_4_6_0_core_clk_regs split, 5 of 10 loads to clock_split_1, worst pin 70.6 ps

The eight bank pins stand within 0.5 ps of each other on estimates (345.3 to 345.8 ps after the
tree's repair).

Results
=======

======================================  ==============  ===========  ===========
Figure                                  top-route-7     top-route-8  top-route-9
======================================  ==============  ===========  ===========
Cells after placement                   33,299          33,299       33,551
Setup after the tree                    -7.4            -7.6         -15.0
Hold after the tree                     -28.3           +4.6         -23.4
Setup before GRT repair                 -51.2           -38.2        -40.0
Setup after GRT repair                  0.0             -15.5        -14.7
Hold after GRT repair                   +5.2            +8.1         +2.7
Overflow                                0               0            0
Detailed routing                        23 iterations   stopped      23 iterations, 1 h 19 min
Setup on extraction, before repair      -8.4            n/a          -23.1
Setup after the repair stage            +5.0            n/a          -0.1
Hold after the repair stage             -15.7           n/a          -9.4
======================================  ==============  ===========  ===========

Setup figures are at the flow's 650 ps sketch-link budget. The worst setup path runs from
``sk_valid`` through its port buffer into the enable of an intake entry gate, as in ``top-route-8``,
and has about 50 ps more at the base's 600 ps. Detailed routing fell 13,513, 2,100, 1,467, 61, 8,
then 3 or 4 faults for 16 iterations, then 0. The repair stage put 506 cells on SLVT for setup,
3 side loads on a lighter flavour, and 68 cells on slower flavours for hold. Its closing summary
again reads a setup figure (-1,380.5 ps) that no fresh session reproduces.

Two slew misses remain after the repair stage, on repair buffers of the far scan nets
(``wire19497/A`` 395.3 ps, ``wire19499/A`` 341.5 ps), so the 200 um wire limit at placement did
not reach them: the buffers are added by repair at global routing.

Scan flush
==========

The project's scan flush of this run's netlists fails on 18 of 37 chains (0 to 3, 12 to 19, 25
and 27 to 31) with ``netlist: loop``. They are the 18 chains whose scan output got a buffer at its
pin. The placement step moved each such port to a new net and left the driver on the old one,
which kept the port's name, so the written netlist reads ``BUFx4 scan_out_0__output (.A(scan_out[0]),
.Y(scan_out_0__output_net))`` with ``assign scan_out[0] = scan_out_0__output_net``: the buffer
drives its own input. The step now keeps each port on its own net and moves the driver and any
other loads to the new one; written from the power grid database, the netlist then reads
``.A(scan_out_0__output_net), .Y(scan_out[0])``. The top has to be placed and routed again for it.
The four-state reset simulation passes on this run's netlists.
