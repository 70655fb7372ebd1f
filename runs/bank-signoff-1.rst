==============
bank-signoff-1
==============

The first full ``signoff run`` of the bank, on a database that is not the committed flow's: the
global route of ``bank-route-8`` (M5 straps every 10.8 um) detailed-routed for two iterations only
(``-droute_end_iter 1``), then the committed final stage, GDS streaming and view scripts, all in a
scratch folder. The configuration was a copy of ``signoff/rsi_bank.toml`` whose ``[files]`` point
there. The run was made to see every check other than routing on a complete bank, and to give the
top its first routed bank views. The repair stage was not run on it.

Detailed routing ended with 2,852 violations. Sign-off::

    SIGNOFF FAIL rsi_bank (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, record

=============  ===========================================================================
Check          Result
=============  ===========================================================================
slack          setup -2.9 ps at SS in ``func`` (2 of 13,771 endpoints, at a queue way
               gate's enable); hold +1.5 ps at FF; every other corner and mode passes
routing        2,023 router violations left, among them cut shorts on V2 to V5
lvs            165 shorts, from the unfinished routing
drc            100 markers beyond a stock block's classes (M4 bends and spacing, V4 and V5
               spacing), where the routing is unfinished
ir             1.00% on VDD and 1.08% on VSS against the bank's 0.5%, worst beside the middle
               SRAM stack (90.8, 122.9 um and 91.2, 77.8 um)
record         no row in ``runs/signoff.csv`` (the run was not recorded)
=============  ===========================================================================

Passed: lock, design, bench, coverage, mutants (86.7% and 80%), gatesim, size, equiv, rtl,
structure, crossings, placement, grid, macros, parasitics, electrical, corners, clocks, constrained,
sdc, exceptions, power (30.6 mW in total, 23.6 mW of it in the four SRAMs). Figures: utilization
48.2%, clock skew 42.4 ps, clock arrival 267 ps at SS, SLVT 16.4% of the cells (from the final
stage's count).

The drop has a clear cause. The middle SRAM stack spans x = 71.7 to 88.4 um, and with M5 straps
every 10.8 um the core straps at 77.1 and 87.9 um stop below it, so the cells between its halo and
the next full strap at 98.7 um are fed from one side over 8 um of rail. The M5 straps go back to
5.4 um, where a strap stands at about 93 um. The setup miss is 2.9 ps on a path of the clock-gate
copies, within what the repair stage is for.

Not run: the repair stage, the committed detailed routing to convergence.
