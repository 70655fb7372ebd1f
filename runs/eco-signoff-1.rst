=============
eco-signoff-1
=============

The first full sign-off of the ECO revision, on the database of ``eco-7``, run as ``signoff run
signoff/rsi_index_eco.toml -j 10 --record``. The revision's timing and frozen checks pass, and
three checks fail::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst res_data[6] 0.3212 ns (at most 0.32)
    FAIL  sdc          20 of 21 items passed
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 33 more: [0, 0.1] ns against the mean clock arrival at SS (min at most 0, max at least 0.2)
    FAIL  routing      5 of 7 items passed
            fail rules/Lef58CutSpacingTable/V6: 1 in .../routing/violations.txt: res_valid at 602.608 300.752 um
            fail rules/Short/M6: 4 in .../routing/violations.txt: inst:g_bank[6].u_bank and res_data[41] at 593.872 290.192 um, ...
    PASS  frozen       4 of 4 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL rsi_index-eco (not signed off): 27 passed; failed: routing, electrical, sdc; not applicable: antenna, rebuilt, faults, record

The routing faults are those that detailed routing left in ``eco-7``. The slew miss is at the
output pin of a moved result net, whose driver was sized by the script's repair on placement
parasitics, which count a straight wire and no via resistance for the 130 um run from the spine
to the north edge. The constraint check failed on the revision's own configuration: its function
mode budget for the scan outputs was a stale copy of an earlier base entry, while both revisions
read the same constraints. With the base's entry, a run of that check alone (``--only sdc``)
passes 21 of 21.

===========================  ======================  ======================================
Figure                       Base (top-signoff-9)    Revision (eco-signoff-1)
===========================  ======================  ======================================
Sketch link budget           600 ps                  650 ps
Result link                  east edge, 450 ps       north edge, east half, 550 ps
Setup, SS func               +2.2 ps                 +2.3 ps
Hold, FF func                +3.1 ps                 +3.1 ps
Output setup, result link    not recorded            +118.2 ps (``res_valid``)
Port register skew           21.4 ps                 21.4 ps
Cells added, moved           n/a                     7, 18 (limit 1,121)
Clock tree, pins, outline    n/a                     unchanged but for the 66 result pins
Worst slew                   283.6 ps                321.2 ps (``res_data[6]``)
Router faults                0                       5 markers (4 faults)
DRC, LVS                     clean                   clean
IR, VDD / VSS                1.605% / 2.201%         1.605% / 2.201%
Power                        264.3 mW                264.3 mW
===========================  ======================  ======================================

The goal counts 25 cells added or moved, where the script counts 96 cells added or changed,
because sign-off does not count a cell that only changed its size or flavour in place.
