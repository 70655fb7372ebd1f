===============
bank-signoff-11
===============

The bank's sign-off step of the clean-checkout ``make -j2 signoff`` on commit ``64ca348``, on the
database of ``bank-route-12``. It is the first bank sign-off with the shift-mode constraints of
commit ``0d7f2a7``, which time ``scan_en`` instead of holding it at 1. Every check passed except
the comparison with the recorded figures::

    PASS  slack        36 of 36 items passed, 140 s
    PASS  crossings    4 of 4 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 1334 s
    FAIL  record       13 of 15 items passed, 0 s
            fail exceptions: 1, recorded as 2 (within 0.02)
            fail timed_endpoints: 34995, recorded as 27938 (within 559)
    SIGNOFF FAIL rsi_bank (not signed off): 27 passed; failed: record

Both figures moved with the constraint change: the case analysis on ``scan_en`` is gone from the
shift mode, and its paths to the scan enable of every scan flip-flop and the test enable of every
clock gate are now timed (7,057 more endpoints). The figures were renewed with ``signoff run
signoff/rsi_bank.toml --only exceptions,constrained --record``, which passed both checks. The
full run was not repeated in this session, so the bank is not signed off on this database yet.

=====================  ===============  ===============
Figure                 bank-signoff-10  bank-signoff-11
=====================  ===============  ===============
Setup, SS func         +11.0 ps         +11.0 ps
Hold, FF func          +4.8 ps          +4.8 ps
Setup, SS shift        +7,622.0 ps      +6,117.6 ps
Hold, FF shift         +4.8 ps          +4.8 ps
Timed endpoints        27,938           34,995
IR drop, VDD           0.384%           0.384%
Mutants, all/control   100% / 100%      100% / 100%
Verdict                PASS             FAIL (record)
=====================  ===============  ===============

The shift-mode setup slack now belongs to ``scan_en``, which has 2 ns of the 10 ns scan period
outside the bank.
