==============
bank-signoff-6
==============

The recorded sign-off of the bank of ``bank-signoff-5``, run with the project's own configuration
(``signoff run signoff/rsi_bank.toml -j 4 --record``) on the database that ``make bank`` left in
the build folder. The bank's timing views and abstract were written again from this database
first. The bank signs off::

    SIGNOFF PASS rsi_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures match ``bank-signoff-5`` and now stand in ``runs/signoff.csv``.

=================  ==============  ==============
Figure             bank-signoff-4  bank-signoff-6
=================  ==============  ==============
Verdict            OPEN (IR)       PASS
Setup, SS func     +6.6 ps         +10.2 ps
Hold, worst        +7.1 ps (FF)    +7.5 ps (FF)
Slew over 320 ps   none            none (worst 316.8 ps)
IR, VDD / VSS      0.545% / ok     0.384% / 0.365%
Power              30.6 mW         30.6 mW
Mutants            86.7% / 80%     86.7% / 80%
Coverage           100% / 100%     100% / 100%
=================  ==============  ==============

The worst setup path runs from the write FIFO's head pointer to the write data of way 0
(``u_write_fifo.head[3]`` to ``wd_in[17]``), and the worst hold endpoint is a scan input in the
queue. DRC ran 258 rules and reports no class beyond a stock block's. The antenna check does not
apply because the kit has no antenna rules. Four bank mutants and four control mutants survive
(listed in the run's mutation table) and have no test of their own yet.
