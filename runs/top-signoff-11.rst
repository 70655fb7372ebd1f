==============
top-signoff-11
==============

The top's sign-off on the final database of ``top-route-15``, in the clean-checkout release clone
at commit ``2cdd54b``, run by hand as ``scripts/signoff.sh rsi_index`` with 7 threads. The top
signs off::

    PASS  electrical   13 of 13 items passed, 145 s
    PASS  slack        30 of 30 items passed, 147 s
    PASS  mutants      2 of 2 items passed, 1988 s
    PASS  drc          3 of 3 items passed, 3416 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rsi_index: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first run of the same step inside ``make -j2 signoff`` read the checkout's pending list, which
then still held the three rows of ``top-signoff-10``. Its electrical and slack checks failed only
on those rows (``nothing fails under the pending row ... remove the row``), so the rows were
removed and that run was stopped before its mutation and DRC checks. Its bench, coverage and the
other early checks had passed.

The sign-off ran on the testbench before the ``clear`` run's scrub race was extended to every
bank (commit ``70f40b4``), so its mutation check still lists the scrub-conflict survivor.

=====================  ======================  ======================
Figure                 top-signoff-10          top-signoff-11
=====================  ======================  ======================
Verdict                FAIL (hold, ports)      PASS
Setup, SS func         +17.6 ps                +17.6 ps
Hold, FF func          -3.8 ps                 +2.3 ps
Setup, SS shift        +391.2 ps               +391.2 ps
Hold, FF shift         -3.8 ps                 +2.3 ps
Port register skew     67.9 ps                 67.9 ps
IR, VDD / VSS          1.605% / 2.200%         1.605% / 2.200%
Power                  264.4 mW                264.4 mW
Mutants                96.7% / 90%             96.7% / 90%
Coverage               100% / 99.6%            100% / 99.6%
DRC, LVS               clean                   clean (DRC on 379 of 1,891 windows)
Placed cells           37,660                  37,690
=====================  ======================  ======================

The project's own checks on this database (flat timing, layout targets, summed IR drop and the
scan flush) were started after the run and are recorded with the ECO revision's results. The
revision of the changed design has no sign-off yet.
