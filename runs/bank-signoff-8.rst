==============
bank-signoff-8
==============

The recorded sign-off of the bank after ``make`` ran its repair, final and view stages again and
streamed its GDS again, run as ``signoff run signoff/rsi_bank.toml -j 4 --record``. The repair
script had changed for the top only (nets over 300 ps split), and the bank's repair, final
database and views came out as before: the three Liberty views and the abstract have the same
checksums as those of ``bank-signoff-7``, so the top's clock tree and later stages kept their
inputs. The GDS is new, and the top's level check accepts only a bank GDS that a run of the bank
has judged. The bank signs off::

    SIGNOFF PASS rsi_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============  ===============  ===============
Figure          bank-signoff-7   bank-signoff-8
==============  ===============  ===============
Setup, SS func  +10.2 ps         +10.2 ps
Hold, FF func   +7.5 ps          +7.5 ps
IR, VDD / VSS   0.384% / 0.365%  0.384% / 0.365%
Power           30.6 mW          30.6 mW
Mutants         86.7% / 95%      86.7% / 95%
Coverage        100% / 100%      100% / 100%
==============  ===============  ===============
