=============
eco-signoff-4
=============

The full sign-off of the ECO revision on the database of ``eco-11``, run as ``signoff run
signoff/rsi_index_eco.toml -j 14 --record``. The revision gives SIGNOFF PASS, and the project's flat
timing with the revision's constraints passes in every session::

    PASS  frozen       4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS rsi_index-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

    PASS  flat func/slow  setup WNS 0.0 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps, core_clk skew 83.9 ps over 56987 clock pins (limit 100 ps)
    PASS  flat func/fast  setup WNS 129.3 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps, core_clk skew 59.8 ps over 56987 clock pins (limit 100 ps)
    PASS  flat shift/slow  setup WNS 384.5 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps, core_clk skew 83.9 ps over 56987 clock pins (limit 100 ps)
    PASS  flat shift/fast  setup WNS 649.8 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps, core_clk skew 59.8 ps over 56987 clock pins (limit 100 ps)
    flat timing: all passed

The flat margin on ``sk_valid`` into the intake's entry 0 clock gates rounds to 0.0 ps.

The other own checks were run on the revision afterwards, on the database of ``eco-11`` and the
voltage files of this run, with the options that ``make signoff`` now gives them::

    PASS  SLVT share 16.9% of the whole design (48501 of 286514 cells, 8 banks and the top), limit 35%
    PASS  rsi_bank utilization 48.24% (cells 5512.2, taps 69.5, SRAMs 2809.0 of 17392.4 um2 core), limit 52%
    PASS  channels between banks 10.37 to 10.37 um over 6 channels in 2 rows (widest g_bank[0].u_bank to g_bank[2].u_bank), limit 12 um
    PASS  VSS g_bank[1]: bank 2.56 mV + top 15.41 mV = 17.96 mV (2.57%), limit 21.0 mV (3%)
    ir sum: all passed
    SCAN FLUSH PASS: 37 chains

The top alone has 6,781 SLVT cells of 37,378 (18.1%). The summed IR drop is within 0.01 mV of the
base's at every bank. The four-state reset simulation runs on the RTL,
which the revision does not change, so the base's run serves both.

===========================  ======================  ======================================
Figure                       Base (top-signoff-9)    Revision (eco-signoff-4)
===========================  ======================  ======================================
Sketch link budget           600 ps                  650 ps
Result link                  east edge, 450 ps       north edge, east half, 550 ps
Setup, SS func (TT, FF)      +2.2 ps                 +2.4 ps (+97.6, +137.1)
Hold, FF func (SS, TT)       +3.1 ps                 +3.1 ps (+8.5, +7.0)
Setup, SS shift              +384.5 ps               +384.5 ps
Flat setup, SS func          +2.2 ps (at 600 ps)     0.0 ps
Port register skew           21.4 ps                 21.4 ps
Cells added, moved           n/a                     14, 28 (limit 1,121); 6 removed, 160 resized
Router faults                0                       0
DRC, LVS                     clean                   clean
IR, worst rail               2.201%                  2.201%
Power                        264.3 mW                264.3 mW
===========================  ======================  ======================================
