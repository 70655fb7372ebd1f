=============
top-signoff-5
=============

The full sign-off (``--record``, six jobs) of ``top-route-10`` before the repair stage's buffer
round, the first top on the bank that signs off (``bank-signoff-6``)::

    SIGNOFF FAIL rsi_index (not signed off): 23 passed; failed: equiv, rtl, structure, levels; open: slack, electrical

``equiv``, ``rtl``, ``structure`` and ``levels`` failed only on their pending rows ("nothing fails
under the pending row"), so the scan-output loops of ``top-signoff-4`` are gone and the bank
level passes. Two checks stay open:

- hold, -8.7 ps at SS and -1.6 ps at TT on one endpoint, ``res_ready`` into ``u_result/taken``,
  in both modes, because the result-link registers are clocked late against the reference
  register;
- slew over 320 ps on three pins at SS, worst ``scan_out_28__output/A`` 522.0 ps.

Setup is +26.2 ps at SS, DRC has no marker beyond the stock classes (on 379 of 1,891 windows),
LVS, routing, IR drop, power, clocks and every function check pass. Three mutants survive, the
three that the bench's own list explains.

Own checks
==========

=================  =======  ===============================================================
Check              Result   Figures
=================  =======  ===============================================================
scan flush         PASS     37 chains, 1,782 shift cycles
four-state reset   PASS     no unknown control output after reset
layout targets     PASS     SLVT 17.0%, bank utilization 48.24%, channels 10.37 um
summed IR drop     PASS     worst 2.57% on VSS at ``g_bank[1]`` (bank 2.56 mV, top 15.41 mV)
flat timing        FAIL     setup +10.2 ps at SS, hold -5.0 ps at SS and -6.3 ps at FF,
                            skew 92.9 ps at SS and 79.4 ps at FF (limit 100 ps)
=================  =======  ===============================================================

Flat timing now runs to its end, and the hierarchy's skew is within 100 ps for the first time
(171.5 ps on ``top-signoff-3``).
