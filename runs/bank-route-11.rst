=============
bank-route-11
=============

The clean-checkout ``make -j2 signoff`` of ``bank-route-10``, resumed in the same clone at commit
``56a562c``. Every stage up to detailed routing was kept, and the repair stage ran again with the
retry of that commit, which reroutes the nets of pins without access points in the same session.
The stage repeated ``bank-route-10`` exactly up to the router's stop: the same threshold swaps
(setup +11.1 ps, hold +8.0 ps), the same 22 slew misses and 16 buffers, the same faults (2,693
after the first pass, 2,296 after the second) and the same pin::

    [ERROR DRT-1231] Pin u_write_fifo.g_slot\[6\].record\[67\]$_DFF_P_/SE does not have access point
    attempt 1: net4627 routed again for u_write_fifo.g_slot\[6\].record\[67\]$_DFF_P_/SE

The flop stands at x = 27.9 um, and the 16 buffers at x = 122 to 138 um, so the pin lost its access
point far from every change. The second attempt continued from the wires that the stopped router
had left, and its first pass ended at 20,091 faults::

    [INFO DRT-0199]   Number of violations = 20091.
    [INFO DRT-0199]   Number of violations = 5724.
    [INFO DRT-0199]   Number of violations = 4900.

That is a full detailed routing (``bank-route-9`` started at 17,737) at about an hour a pass, so
the attempt was stopped after its third pass. The slew misses were also checked on the extracted
database before any swap: the same pins read up to 365.4 ps against the 320 ps limit, so the
buffer round answers real misses.

Fix
===

The repair stage no longer continues a stopped router. It writes the pins that DRT-1231 names to
``5_3_eco_access_pins.txt`` and fails, and the make rule runs the stage again from the routed
database, up to three times. Each run connects the recorded pins' nets again, which gives them new
guides, and destroys their wires together with those of the buffer round's nets.

The second run of that rule was made ahead of the release run, in a folder of its own, by the
committed script on the release run's routed database and parasitics, with the pin above recorded
as the first run records it (that run stops at the same place every time, as ``bank-route-10`` and
this run show). Its swaps and buffers equal the first run's, 29 nets were routed again, and the
router converged without a stop::

    access: net4627 routed again for u_write_fifo.g_slot\[6\].record\[67\]$_DFF_P_/SE
    buffer round: 16 cells added or changed, 29 nets routed again
    [INFO DRT-0199]   Number of violations = 2718.
    [INFO DRT-0199]   Number of violations = 2296.
    [INFO DRT-0199]   Number of violations = 2301.
    [INFO DRT-0199]   Number of violations = 114.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:16:32, elapsed time = 03:03:09, memory = 16281.88 (MB), peak = 18969.39 (MB)

As in ``bank-route-9``, the pass where the router changes its rip-up settings (the fourth) took
the count from about 2,300 to 114. The run shared the machine with the stopped attempt for its
first two hours, on seven cores for eight threads, so the time is an upper bound. Its database was
copied into the release run's build folder, whose stamp for the stage was rewritten for the
committed script, and the release run went on from the bank's final stage.

The release run's final stage then extracted the bank once per corner and read::

    worst slack max 11.0
    worst slack min 4.8
    tns max 0.0
    cells by threshold voltage: L 11775 SL 5110 R 14385
    Design area 8400 um^2 48% utilization.

Hold at the fast corner is 4.8 ps above the 8 ps uncertainty, where ``bank-signoff-9`` read 7.5 ps
on the earlier bank. Its GDS, LEF and timing views were written in the same run, and the bank's
sign-off run and the top's clock tree started beside each other.

What is still open: the incremental routing walks the whole bank, so 29 changed nets cost three
hours. Why its first pass finds about 2,700 faults for 29 changed nets was not found. The printed setup figure after the swaps (-1155.9 ps, against +11.1 ps from
``report_checks``) is also unexplained, as in ``bank-route-10``.

=========================  ===================  ===================  ===================
Figure                     bank-route-10        in-session retry     restarted stage
=========================  ===================  ===================  ===================
Faults after first pass    2,693                20,091               2,718
Faults after second pass   2,296                5,724                2,296
Faults after third pass    stopped, DRT-1231    4,900, stopped       2,301
Last pass                  n/a                  n/a                  0 (eighth)
Detailed routing           n/a                  n/a                  3 h 03 min
=========================  ===================  ===================  ===================

.. image:: bank-route-11.png
   :width: 600
