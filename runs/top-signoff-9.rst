=============
top-signoff-9
=============

The full sign-off of ``top-route-12``, after ``bank-signoff-9`` had judged the bank's GDS, run as
``signoff run signoff/rsi_index.toml -j 8 --record``. The top signs off::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS rsi_index: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst slew is now 283.6 ps at SS (``u_request_xbar/_1636_/A``) and 278.1 ps at FF, against
329.7 ps at FF on ``top-signoff-8``. The pending row of the slew miss was removed before the run. A
first run on the database before the open net was routed again stopped on that net in the
parasitics, routing and LVS checks, and was ended early (``top-route-12``).

==================  =========================  =========================
Figure              top-signoff-8              top-signoff-9
==================  =========================  =========================
Verdict             OPEN (slew)                PASS
Setup, SS func      +2.8 ps                    +2.2 ps
Hold, FF func       +2.3 ps                    +3.1 ps
Worst slew          329.7 ps (FF)              283.6 ps (SS)
Port register skew  21.8 ps                    21.4 ps
IR, VDD / VSS       1.605% / 2.201%            1.605% / 2.201%
Power               264.2 mW                   264.3 mW
Mutants             93.3% / 95%                93.3% / 95%
Coverage            100% / 99.6%               100% / 99.6%
DRC, LVS            clean                      clean
Cells, all levels   not recorded               218,678
==================  =========================  =========================

The project's own checks on this build: flat timing of the whole hierarchy passes in both modes
(setup +2.2 ps at SS, hold +3.1 ps at FF, skew 83.9 ps at SS and 59.8 ps at FF), the scan flush
passes on all 37 chains, the four-state reset
simulation passes, the layout targets pass (SLVT 16.9% of the whole design, bank utilization
48.24%, channels 10.37 um) and the summed IR drop passes at 2.57% at most (VSS at ``g_bank[1]``,
2.56 mV in the bank and 15.41 mV in the top). The scan flush and the layout targets read the
database before the open net was routed again, whose cells and netlist are the same.
