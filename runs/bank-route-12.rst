=============
bank-route-12
=============

The bank of the clean-checkout ``make -j2 signoff`` on commit ``64ca348``, the first run in which
the repair stage's make rule took the bank from its routed database to the final one by itself.
The bank's RTL and flow are those of ``bank-route-11``; only its shift-mode constraints changed,
which no flow stage reads. Synthesis, placement, clock tree and routing ran in the previous
working session (detailed routing converged after 9 passes, 18,133 faults after the first), and
the repair stage was started again from the routed database when the build folder came back.

The stage repeated ``bank-route-11`` figure for figure::

    setup swaps, pass 0: 13 cells to SLVT, worst slack 11.1 ps
    hold swaps, pass 3: 1 cells slower, worst slack 8.0 ps
    after swaps: hold 8.0 ps, 22 slew misses, 0 nets over 300 ps
    [ERROR DRT-1231] Pin u_write_fifo.g_slot\[6\].record\[67\]$_DFF_P_/SE does not have access point

The first attempt stopped there in its second pass, after 1 h 33 min. The rule ran the stage
again with that pin's net unrouted too, and the router converged in 8 passes (2,718, 2,296, 2,301,
114, 13, 5, 5, 0) in 3 h 44 min, on eight cores shared for an hour with a trial at six threads.
The final stage then read setup +11.0 ps at SS and hold +4.8 ps at FF, 48% utilization and
5,110 SLVT cells of 31,270, as in ``bank-route-11``. Its layout picture equals
``bank-route-11.png`` pixel for pixel.

Where the repair stage's routing time goes
==========================================

A detailed routing started from the same routed database with no change at all (fillers removed,
an empty incremental global route, then ``detailed_route``), in a session of its own, read
nearly the same faults after its first pass::

    [INFO DRT-0199]   Number of violations = 2281.
    Viol/Layer          M1     M2     M3
    Metal Spacing      380   1897      4
    [INFO DRT-0267] cpu time = 06:27:02, elapsed time = 01:06:34

So about 2,300 of the stage's 2,718 first-pass faults come from reading the routed database back
into the router and not from the 29 nets that the buffer round reroutes, and they take the stage
three passes and about two hours to mend. Their cause was not found in this run, and the repair
stage was not changed during the clean-checkout run.

=================================  ==============  ==============
Figure                             bank-route-11   bank-route-12
=================================  ==============  ==============
Setup after swaps, SS              +11.1 ps        +11.1 ps
Hold after swaps, FF               +8.0 ps         +8.0 ps
Buffer round                       16 cells        16 cells
Attempts of the repair stage       2 (by hand)     2 (make rule)
Final stage setup, hold            +11.0, +4.8 ps  +11.0, +4.8 ps
=================================  ==============  ==============

The bank's sign-off of this database, in the same make run, is ``bank-signoff-11``.
