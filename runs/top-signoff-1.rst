=============
top-signoff-1
=============

The first full ``signoff run`` of the top, on a database built outside ``make``: the routed top of
``top-route-2`` taken through the committed final stage and GDS streaming in a scratch folder,
without the repair stage (``top-repair-1``), with the views, GDS and abstract of the bank of
``bank-signoff-1``. The configuration was a copy of ``signoff/rsi_index.toml`` whose files point
there. The final stage's own extraction read setup +54.7 ps and hold -68.8 ps, with register
clock arrivals from 74.6 to 426.5 ps (median 341.7 ps) and 19.1% SLVT cells.

Sign-off::

    SIGNOFF FAIL rsi_index (not signed off): 20 passed; failed: structure, crossings, macros, drc,
    lvs, slack, clocks, electrical, levels, record

=============  ===========================================================================
Check          Result
=============  ===========================================================================
slack          setup -42.5 ps at SS in ``func``, 65 of 12,316 endpoints, TNS -1.225 ns,
               from ``u_intake/head`` to the tracker slot gates' enables; hold -8.5 ps at
               SS, -20.9 ps at TT and -27.8 ps at FF, from ``sk_valid`` to
               ``u_intake/skid_valid``, in both modes
structure      39 AHB-Lite inputs that the slave does not read were not listed
crossings      the configuration, clear and snapshot handshakes were not listed
macros         the bank's obstructions differ from the abstract that the top was laid out
               with (the clock-tree view blocked up to 142.3 x 124.2 um, the routed one up
               to 142.6 x 124.6 um)
lvs            2 shorts, where top nets run in that band inside two banks' outlines
drc            280 markers beyond a stock block's: M4 bends (56) and spacing (146), V4 (68)
               and V5 (8) spacing, M5 spacing (2); the bank's GDS from its unfinished routing
               is merged eight times, and the markers were not sorted by level
electrical     slew over 320 ps on 28 pins at SS, worst 394 ps at ``place14005/Y``
clocks         clock slew 90.8 ps at TT against 60 ps on 5 of 5,668 register clock pins
               (``u_config_core/found_count``)
levels         the bank's own sign-off did not pass on this GDS
record         no row in ``runs/signoff.csv`` (the run was not recorded)
=============  ===========================================================================

Passed among others: lock, design, bench, coverage, mutants, gatesim, equiv, rtl, placement, grid,
routing, power, corners, and ir (0.62% on VDD and 0.71% on VSS against the top's 2.5%).

Fixes that followed. The structure and crossing entries were added to the configuration, and a
run of those two checks on the same database then passed (7 of 7 and 6 of 6 items). The bank's
abstract now blocks its whole outline, so that the clock-tree and routed views agree; this also
keeps top wires out of the band that gave the LVS shorts. The setup misses are the stall's
clock-gate enables described in ``top-route-2``: global-route parasitics read them at -67.5 ps,
the flow's extraction on the clock-tree views at +4.7 ps, and sign-off at -42.5 ps. They need the
RTL change described there, which was not made. The hold miss on ``sk_valid`` is a sketch-link
input into a register clocked well after the mean arrival from which the input budget counts.

.. image:: top-final-1.png
   :width: 600

Not run: the repair stage, the ECO revision.
