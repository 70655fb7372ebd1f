==============
bank-signoff-3
==============

The first complete ``signoff run`` of a bank that ``make`` built from synthesis to GDS: the
converged routing of ``bank-route-9``, the repair stage of commit 31020a5, the final stage, GDS
streaming and the views. It was run with ``--record``, so ``runs/signoff.csv`` holds its figures.

::

    SIGNOFF FAIL rsi_bank (not signed off): 24 passed; failed: record; open: ir, slack, electrical

``record`` failed only on its stale pending row, which was then removed.

Repair stage
============

The repair stage of ``bank-route-9`` added 144 hold buffers and resized 12 cells, and its detailed
routing stood at 2,887 faults in its second iteration when the session ended. The stage now swaps
threshold voltages only. The three flavours of an ASAP7 cell share one layout (the pin and
obstruction rectangles of the LVT, RVT and SLVT copies are identical), so no wire moves and no
routing is needed. Setup and slew misses take SLVT on the failing path, hold misses a slower
flavour where the setup slack at the cell's output stays above 5 ps::

    setup swaps, pass 0: 62 cells to SLVT, worst slack -8.4 ps
    setup swaps, pass 1: 4 cells to SLVT, worst slack -4.8 ps
    slew swaps: 3 cells to SLVT
    hold swaps, pass 0: 266 cells slower, worst slack 0.8 ps
    hold swaps, pass 7: 1 cells slower, worst slack 8.0 ps

The stage takes about a minute.

=================  ==============  ==============
Figure             bank-signoff-2  bank-signoff-3
=================  ==============  ==============
Setup, SS func     -27.2 ps (6)    -4.8 ps (1)
TNS                -0.077 ns       -0.005 ns
Hold, worst        +1.3 ps         +7.1 ps (FF)
Slew over 320 ps   15 pins         4 pins (SS)
Worst slew         328.9 ps        321.4 ps
IR, VDD            0.545%          0.545%
SLVT share         16.4%           16.6%
Routing, DRC, LVS  clean           clean
=================  ==============  ==============

What is left:

- ``slack``: ``upd_entry_q[1]`` to ``u_update.follow_hit``, -4.8 ps. Every cell on the path is
  SLVT already.
- ``electrical``: slew 321.4 ps at ``_44929_/A2`` and three more pins, all on the net of
  ``place2572``, a long net of 18 loads. Its driver is SLVT already.
- ``ir``: 3.81 mV (0.545%) at ``clkbuf_leaf_139_core_clk`` beside the middle SRAM stack. It needs
  a change to the grid, and with it a new detailed routing of about four hours.

Sizing would close the first two. A trial upsized five cells (three AND5 gates and one buffer on
the path to SLVT sizes x2 and x4, and the slow net's driver from BUFx6f to BUFx16f): in the flow's
timing that gave +9.5 ps setup and no slew miss, and legalization moved nothing by more than
0.3 um. Its detailed routing on the routed bank, with only the 20 nets on those cells stripped,
ended its first pass with 2,635 faults and was stopped in its second. A detailed routing of the
unchanged database, read back the same way, also reported faults in its first pass (2,283 metal
spacing faults on M1 and M2, with the wire length unchanged at 439,131 um), while the sign-off of
that database finds the routing clean. So the router's faults come from reading a routed database
back, not from the change, and until that is understood the repair stage changes no layout.

The function checks (bench, coverage, mutants at 86.7%, gate-level simulation, equivalence)
passed on the same run. The DRC deck ran on 39 of 195 windows.
