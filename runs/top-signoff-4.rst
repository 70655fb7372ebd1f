=============
top-signoff-4
=============

The full ``signoff run`` with ``--record`` of the top of ``top-route-9``, with the bank of
``bank-signoff-4``::

    SIGNOFF FAIL rsi_index (not signed off): 22 passed; failed: equiv, rtl, structure, clocks;
    open: slack, electrical, levels

``clocks`` failed only on its pending row: the clock slew and the port-register skew pass, and the
row was removed. ``equiv``, ``rtl`` and ``structure`` fail on the 18 loops that the placement step
wrote through the scan-output buffers at far pins (``top-route-9``, section Scan Flush), which the
step no longer makes.

Results
=======

=============================  ======================  ==========================
Item                           top-signoff-3 (part)    top-signoff-4
=============================  ======================  ==========================
setup, func SS / TT / FF       +30.9 ps                +26.3 / +134.8 / +173.1 ps
hold, SS / TT / FF             n/a / n/a / -22.7 ps    -14.1 / -6.2 / -3.6 ps
hold endpoints over            123                     1
port-register skew             pass                    pass (40.7 ps at SS)
clock slew, TT                 74.7 ps on 5 pins       pass
slew over 320 ps, SS           11 pins                 2 pins
ports without a buffer         3                       none
IR, VDD / VSS                  0.773% / 0.697%         1.604% / 2.199%
power, workload at TT          not run                 264.0 mW
DRC beyond stock classes       not run                 0 (379 of 1,891 windows)
LVS, routing, placement        routing, placement      pass
bench, gatesim, coverage       not run                 pass (lines 100%, branches 99.6%)
mutants                        not run                 86.7%, control 95%
=============================  ======================  ==========================

The one hold miss runs from ``res_ready`` into ``u_result/taken``. The two slew misses are repair
buffers on far scan nets that global routing added (``wire19497/A`` 395.3 ps, ``wire19499/A``
341.5 ps). The power of this run counts the eight banks (about 30.6 mW each) where
``top-signoff-2`` read 16.9 mW for the top, and the top's drop rose with it; the cause of the
change in the power figure was not looked into. Both rails stay within the top's 2.5%.

Own checks
==========

========================  ==================================================================
Check                     Result on this run
========================  ==================================================================
layout targets            PASS: SLVT 16.8% of the whole design (bank 16.5%, top 18.8%), bank
                          utilization 48.22%, channels 10.37 um
summed IR drop            PASS: at most 17.96 mV (2.57%) on VSS at ``g_bank[1]``, 15.04 mV
                          (2.15%) on VDD at ``g_bank[5]``, limit 21.0 mV (3%)
four-state reset          PASS
scan flush                FAIL: 18 of 37 chains, ``netlist: loop`` (the scan-output buffers)
flat timing               FAIL: the check stops on 36 partially annotated drivers, the 18
                          looped nets, so no timing, skew or hold figure was read
========================  ==================================================================

Next: build the top again on the views of the bank of ``bank-signoff-5`` with the corrected
output buffers, then the flat timing and the scan flush, and the hold miss at ``res_ready``.
