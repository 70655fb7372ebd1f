==============
bank-signoff-2
==============

A partial ``signoff run`` of the bank on the converged routing of ``bank-route-9``. The routed
database that ``make`` built was taken through the committed final stage and GDS streaming in a
scratch folder, without the repair stage, which had not finished. The configuration was a copy of
``signoff/rsi_bank.toml`` whose files point there, and the run was limited to the layout, timing
and electrical checks (the function checks had passed on the same RTL). It was made to see the
layout checks on a completely routed bank for the first time.

::

    SIGNOFF FAIL rsi_bank (not signed off): 7 passed; failed: routing, drc, lvs, electrical;
    open: ir, slack; not applicable: antenna

Routing, DRC and LVS failed only on their stale pending rows ("nothing fails under the pending row:
remove the row"), so the converged routing is clean in all three. The rows were removed.

=============  ===========================================================================
Check          Result
=============  ===========================================================================
routing        0 router violations, no opens or shorts (passes but for its pending row)
drc            no marker beyond a stock block's, on the 39 of 195 windows that the deck ran
lvs            traced clean (passes but for its pending row)
slack          setup -27.2 ps at SS in ``func`` on 6 of 13,771 endpoints (from
               ``upd_entry_q`` into ``u_update.decide_hit``), TNS -0.077 ns; hold +1.3 ps
ir             VDD 0.545% against 0.5%, 3.81 mV at ``clkbuf_leaf_139_core_clk`` (77.8, 35.9 um)
               beside the middle SRAM stack; VSS within the limit
electrical     slew over 320 ps on 15 pins at SS, worst 328.9 ps at ``_44929_/A2``
=============  ===========================================================================

Passed: placement, grid, macros, parasitics, corners, clocks, power (30.6 mW). Figures: cell area
5,507.9 um2, wire length 439,130 um.

==========  ==============  ==============
Figure      bank-signoff-1  bank-signoff-2
==========  ==============  ==============
Routing     2,023 faults    0
LVS         165 shorts      clean
DRC         100 markers     0
IR, VDD     1.00%           0.545%
IR, VSS     1.08%           within 0.5%
Setup       -2.9 ps         -27.2 ps
Hold        +1.5 ps         +1.3 ps
==========  ==============  ==============

The M5 straps at 5.4 um (against 10.8 um in ``bank-signoff-1``) halved the drop, and the last 0.045%
sits beside the middle SRAM stack where the core straps stop at its halo. The setup miss is what
the repair stage exists for; the paths are in the update unit's decision stage.

Not run: lock, design, bench, coverage, mutants, gatesim, equiv, structure, crossings and the other
project checks (on this RTL they ran in the function checks), the repair stage, the record check.
