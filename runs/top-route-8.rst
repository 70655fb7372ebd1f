===========
top-route-8
===========

The top of ``top-route-7`` from placement on, with the bank of ``bank-signoff-4``. It was stopped
in detailed routing, which no longer converged.

Changes
=======

The views written from the bank's clock tree database, which the top's layout stages read, give a
latest clock-tree path of 335.1 ps at SS, the routed bank's views 289.5 ps (earliest 220.7 ps).
The top's tree, balanced to the first, clocked the banks' registers about 31 ps early in flat
timing (``top-signoff-3``). The clock tree and every later stage now read the routed bank's views,
and the banks are centred on the top's registers by the middle of their span (255.1 ps).

The trunk to the bank pins had one net from the centre to both halves and one from each half to
both its columns. Routed, the bank pins arrived between 236.2 and 273.1 ps at SS, the west half
later, where the placement estimate had 271 to 288 ps. Read from the routed database of
``top-route-7``::

    bank_clock_spine      Y 103.4  at 302.4 151.2
    bank_clock_half_0     Y 204.6  at 148.6 151.2
    bank_clock_half_1     Y 180.7  at 456.2 151.2
    bank_clock_column_0   Y 239.6  bank_clock_column_1   Y 251.5
    bank_clock_column_2   Y 228.4  bank_clock_column_3   Y 215.0

Each branch now has a driver of its own, the 154 um spans a repeater halfway, and the trunk's nets
a non-default rule of twice the width and spacing. The trunk has a delay line of its own ahead of
its centre buffer, and the register line keeps its first buffer (without it the register tree came
100 ps later, not earlier). A bank pin more than 10 ps ahead of the latest gets delay buffers. The
resets and ``sk_valid`` get a buffer at their pins, and every output whose driver lies more than
100 um from its pin gets one there.

Results
=======

======================================  ==============  ===========
Figure                                  top-route-7     top-route-8
======================================  ==============  ===========
Bank pins, clock tree estimate          270.9 to 288.5  328.6 to 329.2
Top registers, estimate (ps)            613.5 to 684.0  573.6 to 670.8
Lines: register / bank (buffers)        1 / none        1 / 2
Banks' registers from the median        -15.5 ps        -9.5 ps
Setup after the tree                    -7.4            -7.6
Hold after the tree                     -28.3           +4.6
Setup before GRT repair                 -51.2           -38.2
Setup after GRT repair                  0.0             -15.5
TNS after GRT repair (ns)               0               -0.086
Hold after GRT repair                   +5.2            +8.1
Overflow                                0               0
Slew over 320 ps after GRT repair       5 scan outputs  2 pins
======================================  ==============  ===========

The worst setup path after global routing runs from ``sk_valid`` through its new port buffer into
the enable of an intake entry gate, at the flow's 650 ps budget (+34.5 ps at the base's 600 ps).
The gate's clock pin sits 205 ps before the reference register, and the port buffer costs 18.7 ps.
The two slew misses are ``scan_out[27]``'s new output buffer (370.4 ps at its input) and the net
of ``scan_in[2]`` to bank 1, which runs about 260 um from one repair buffer in the middle channel to
the next at the spine (478.8 ps). Repair at global routing left both, so placement now limits its
wires to 200 um.

Detailed routing fell from 13,885 faults to 2,359, 1,659, 104 and 56, then stood at 44 for two
iterations of seven minutes each, 36 of them ``Rect Only`` faults on M4 and M5 of the trunk's nets
(``bank_clock_feed_0_clock`` alone 12). ASAP7 allows only plain rectangles for wires wider than the
minimum on these layers, and the trunk's pins and bends need more. The run was stopped at 1 h 40
min, and the trunk keeps the double spacing only.

Also found on the way: the clock nets that the balance steps feed from were sized by the tree
builder for fewer loads, and on the clock tree database the worst clock pin reached 98 ps of
transition at SS (about 79 ps at TT against 60). The clock tree stage now splits every clock net
whose worst register or gate clock pin exceeds 55 ps at SS, which on this database split five
nets.
