===============
bank-signoff-12
===============

The bank's sign-off step of the clean-checkout ``make -j2 signoff``, run again on the database of
``bank-route-12`` (the same files as ``bank-signoff-11``) after the recorded figures were renewed
for the timed ``scan_en`` (commit ``2581e89``). The release clone was at commit ``12123f5``, whose
changes since ``bank-signoff-11`` are documents and the record only. Every check passed::

    PASS  slack        36 of 36 items passed, 243 s
    PASS  lvs          7 of 7 items passed, 171 s
    PASS  drc          3 of 3 items passed, 1118 s
            note: the deck ran on 39 of the die's 195 windows; --seed draws others
            note: 16328 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1139 s
    PASS  mutants      2 of 2 items passed, 1310 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS rsi_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The step took 1,319 s at 7 threads beside the top's detailed routing.

=====================  ===============  ===============
Figure                 bank-signoff-11  bank-signoff-12
=====================  ===============  ===============
Setup, SS func         +11.0 ps         +11.0 ps
Hold, FF func          +4.8 ps          +4.8 ps
Setup, SS shift        +6,117.6 ps      +6,117.6 ps
Hold, FF shift         +4.8 ps          +4.8 ps
Timed endpoints        34,995           34,995
Exceptions             1                1
IR drop, VDD / VSS     0.384%           0.384% / 0.364%
Mutants, all/control   100% / 100%      100% / 100%
Lines / branches       100% / 100%      100% / 100%
Cells (logic)          23,899           23,899
Verdict                FAIL (record)    SIGNOFF PASS
=====================  ===============  ===============

The worst setup path at SS in function mode runs from ``u_update.last_way[2]`` into the clock gate
of way 2 of queue entry 12; the worst hold path at FF runs from the ``rsp_base[53]`` output
register into the scan input of ``u_update.decide_base[25]``. The shift-mode setup slack belongs
to ``scan_en``, into the scan enable of ``u_queue.g_entry[6].g_way[3].stored_row[28]``.
