==============
bank-signoff-7
==============

The recorded sign-off of the bank after ``make`` ran its repair, final, GDS and view stages again
(the repair script had changed for the top only), run as ``signoff run signoff/rsi_bank.toml -j 6
--record``. The database is the same as that of ``bank-signoff-6``, but the GDS was streamed
again, and the top's level check accepts only a bank GDS that a run of the bank has judged
(``top-signoff-7``). The bank signs off::

    SIGNOFF PASS rsi_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============  ===============  ===============
Figure          bank-signoff-6   bank-signoff-7
==============  ===============  ===============
Setup, SS func  +10.2 ps         +10.2 ps
Hold, FF func   +7.5 ps          +7.5 ps
Slew, worst     316.8 ps         316.8 ps (SS)
IR, VDD / VSS   0.384% / 0.365%  0.384% / 0.365%
Power           30.6 mW          30.6 mW
Mutants         86.7% / 80%      86.7% / 95%
Coverage        100% / 100%      100% / 100%
==============  ===============  ===============

The control mutants caught rose from 16 to 19 of 20 with the queue and scrub pressure stage that
now opens the bench's epoch run. Four bank mutants still survive.
