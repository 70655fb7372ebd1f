==============
bank-signoff-9
==============

The bank signed off once more, as ``signoff run signoff/rsi_bank.toml -j 6 --record``, after
``make`` had run its final and view stages again for a change to the final stage that serves only
the top (the database it reads). The views again have the checksums of ``bank-signoff-7``, and the
GDS was streamed again, so the top's level check needed this run::

    SIGNOFF PASS rsi_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals that of ``bank-signoff-8``: setup +10.2 ps at SS, hold +7.5 ps at FF, IR
0.384% on VDD and 0.365% on VSS, power 30.6 mW, mutants 86.7% and 95%, coverage 100% and 100%.
