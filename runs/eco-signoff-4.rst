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

The flat margin on ``sk_valid`` into the intake's entry 0 clock gates rounds to 0.0 ps. Scan flush,
four-state reset, layout targets and summed IR drop were not run on the revision; the sign-off's own
IR check gives the same worst rail as the base, and the revision changes no register or scan
connection that the scan flush reads, but neither was shown by a run.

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
