=========
top-cts-4
=========

The top on the outline of the 46% bank (die 604.8 x 302.4 um), placed and taken through its clock
tree with the changes that ``top-cts-3`` called for: clock gates split for groups over 60 um or
over 20 registers (35 of 36 gates split, 174 gates in all), and, once the delay line is set,
every gate whose registers arrive more than 10 ps ahead of the median driven by buffers of its
own from the tree below the line. Bank views come from the bank's clock tree stage in
``bank-route-5`` (insertion 331.5 ps at SS, placement-stage wire estimates). The top's layout
stages now read such views by design (``build/rsi_bank/views_early``, written by make), and its
final stage, GDS and sign-off read the routed bank's.

Placement closed at ideal clocks: worst slack +0.4 ps, TNS 0, sketch link +144.4 ps at the
inputs and +210.1 ps at ``sk_ready`` against the 650 ps budget. The stages were run twice from the
same files, once by hand and once by make, and gave the same figures.

Clock tree::

    clock: banks' registers 1.7 ps after the top's with 4 delay buffers, bank insertion 331.5 ps
    clock: 166 clock gates clocked later, median register 621.7 ps before and 659.4 ps after
    clock: banks' registers -35.9 ps after the top's
    [INFO RSZ-0032] Inserted 630 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -35.8
    worst slack min -64.3
    tns max -452.2

Clocking the gates later took the worst setup slack from -113.1 ps to -35.8 ps, and 160 of the
166 gates needed one buffer. Moving the gated registers to the median raised the median by
37.7 ps after the delay line was set, so the banks' registers now arrive 35.9 ps ahead of the
top's, inside the 100 ps skew budget but not centred; the delay line is not corrected again
after the gates. The worst setup path still ends at a clock gate of the intake (the skid gate,
clocked at 421 ps, with its enable launched at 562 ps by a head register). The worst hold path
runs from ``sk_valid`` into ``u_intake/skid_valid``, whose clock arrives 114 ps after the mean
register arrival at FF, from which the input budget counts; hold repair left 64 ps.

Setup skew in ``report_clock_skew`` is still 431.5 ps: the tree builder's register tree spreads
from 480 to 674 ps at SS (5% to 95%: 492 to 645 ps).

Run next: global and detailed routing of the top on these views (``top-route-1``).
