=============
top-signoff-6
=============

The full sign-off (``--record``, twelve jobs) of ``top-route-10`` with the repair stage's buffer
round, on the bank of ``bank-signoff-6``. Only the slew limit fails::

    SIGNOFF FAIL rsi_index (not signed off): 28 passed; failed: electrical

The hold miss of ``top-signoff-5`` is mended by the round's three hold buffers, and the round's
repair buffers took the three slew misses of that run. The routed nets of those buffers came out
slower than the repair estimated, so four pins on the long scan-output nets of the east banks are
over 320 ps at SS::

    fail slew/func/SS: 4 pins over; worst scan_out_29__output/A 0.4957 ns (at most 0.32), scan_out_28__output/A 0.384 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst scan_out_29__output/A 0.4478 ns (at most 0.32)

The electrical row had been taken off the pending list before the run in the expectation that the
round would mend it, so the check failed outright and the row was put back with these figures.
The second repair round at placement, committed since, removes these long nets at their source.

================================  =============  =============
Figure                            top-signoff-5  top-signoff-6
================================  =============  =============
Verdict                           FAIL (stale    FAIL
                                  rows only)     (electrical)
Setup, SS                         +26.2 ps       +25.1 ps
Hold, worst                       -8.7 ps (SS)   +1.1 ps (FF)
Slew over 320 ps at SS            3 pins         4 pins
Port register skew, core_clk      n/a            42.0 ps (limit 50 ps)
IR, VDD / VSS                     within limit   1.605% / 2.201%
DRC beyond stock classes          0              0 (379 of 1,891 windows)
Mutants, all / control            93.3% / 95%    93.3% / 95%
Coverage, lines / branches        100% / 99.6%   100% / 99.6%
Power (workload, TT)              264.3 mW       264.3 mW
================================  =============  =============

The worst hold endpoint is ``g_bank[4].u_bank/rsp_entry[1]`` into
``u_return_xbar/spine_entry[1]`` at +1.1 ps against the bank's timing view.

Own checks
==========

=================  =======  ===============================================================
Check              Result   Figures
=================  =======  ===============================================================
scan flush         PASS     37 chains
four-state reset   PASS     no unknown control output after reset
layout targets     PASS     SLVT 17.0%, bank utilization 48.24%, channels 10.37 um
summed IR drop     PASS     worst 2.57% on VSS at ``g_bank[1]``
flat timing        FAIL     hold -6.9 ps at FF (TNS -14.7 ps), setup +10.2 ps at SS,
                            skew 94.2 ps at SS and 80.1 ps at FF (limit 100 ps)
=================  =======  ===============================================================

Flat timing reads the bank's own netlist and parasitics, and on the same path it reads hold 8.0 ps
worse than the bank's view: ``rsp_entry[1]`` of bank 4 into ``spine_entry[1]`` misses by 6.9 ps at
FF, with three more bank response paths at about -2 ps. The top repairs hold with a 4 ps margin,
which is not enough for this difference on the bank-to-spine paths.
