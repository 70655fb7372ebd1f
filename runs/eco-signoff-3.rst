=============
eco-signoff-3
=============

The full sign-off of the ECO revision on the database of ``eco-10``, run as ``signoff run
signoff/rsi_index_eco.toml -j 12 --record`` after the stale pending rows were removed. The revision
gives SIGNOFF PASS::

    PASS  electrical   13 of 13 items passed, 94 s
    PASS  slack        30 of 30 items passed, 98 s
    PASS  frozen       4 of 4 items passed, 130 s
    PASS  routing      6 of 6 items passed, 478 s
    PASS  lvs          7 of 7 items passed, 616 s
    PASS  drc          3 of 3 items passed, 1753 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rsi_index-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's flat timing of this run, with the revision's constraints, fails in one of its four
sessions::

    FAIL  flat func/slow  setup WNS -3.1 ps TNS -8.7 ps, hold WNS 8.5 ps TNS 0.0 ps, core_clk skew 83.9 ps over 56987 clock pins (limit 100 ps)
    PASS  flat func/fast  setup WNS 128.6 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps, core_clk skew 60.0 ps over 56987 clock pins (limit 100 ps)
    PASS  flat shift/slow  setup WNS 384.5 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps, core_clk skew 83.9 ps over 56987 clock pins (limit 100 ps)
    PASS  flat shift/fast  setup WNS 649.8 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps, core_clk skew 60.0 ps over 56987 clock pins (limit 100 ps)
    flat timing: 1 of 4 sessions failed

The misses are the sketch-link inputs of ``eco-signoff-2``: the flat mean clock arrival counts the
banks' registers and lies 15 ps later than the top's own, so inputs that keep 12 ps at the top
alone miss flat. The revision is therefore not signed off, and ``signoff/pending`` lists the miss.
A further run of the script would repair every sketch-link input, not only ``sk_valid``, against
15 ps more than its budget. The other own checks (scan flush, four-state reset, layout targets and
summed IR drop) were run on the base and not on the revision.

===========================  ======================  ======================================
Figure                       Base (top-signoff-9)    Revision (eco-signoff-3)
===========================  ======================  ======================================
Sketch link budget           600 ps                  650 ps
Result link                  east edge, 450 ps       north edge, east half, 550 ps
Setup, SS func (TT, FF)      +2.2 ps                 +2.4 ps (+96.6, +135.9)
Hold, FF func (SS, TT)       +3.1 ps                 +3.1 ps (+8.5, +7.0)
Setup, SS shift              +384.5 ps               +384.5 ps
Flat setup, SS func          +2.2 ps (at 600 ps)     -3.1 ps (not met)
Port register skew           21.4 ps                 21.4 ps
Cells added, moved           n/a                     14, 20 (limit 1,121); 6 removed, 97 resized
Clock tree, pins, outline    n/a                     unchanged but for the 66 result pins
Router faults                0                       0
DRC, LVS                     clean                   clean
IR, worst rail               2.201%                  2.201%
Power                        264.3 mW                264.3 mW
===========================  ======================  ======================================
