==============
bank-reroute-1
==============

Detailed routing of the routed bank read back, with no change to its cells or wires. A repair that
resizes cells or adds hold buffers after routing needs the detailed router to route the changed
nets again and leave the rest, so the router must first accept the converged routing of
``bank-route-9`` as it stands. The database was the repair stage's output (``5_3_eco.odb``), run
with the flow's routing layers, one iteration, 6 threads.

Result
======

===============================================  =================  =====================
Input                                            Faults at 10%      Faults after the pass
===============================================  =================  =====================
as routed, with fill and decap cells             2,283              not run to the end
fill and decap cells removed (67,588 cells)      0                  2,283
===============================================  =================  =====================

The pass without fill took 1 h 48 min. Every fault is a Metal Spacing fault on M1 or M2 between a
clock net and a supply rail, for example::

    violation type: Metal Spacing
        srcs: net:VDD net:clknet_0_u_queue.g_entry\[3\].key_clk
        bbox = (10.0570, 25.1190) - (10.1750, 25.1460) on Layer M2

The nets are those of the queue's key clock gates and the first level of the tree below them. The
fill cells only made the router meet the same faults earlier in its pass, so they are not the cause,
against the guess of the last record. Sign-off reads this routing as clean (``bank-signoff-3``:
DRC within a stock block's classes, LVS clean), and the first routing converged to 0 faults on the
same shapes.

Next
====

The cause was not found. The gate output pins and the rails beside them should be compared between
the router's own view after ``bank-route-9`` and the database read back (pin access is computed
again on reading). Until then the repair stage changes no cell footprint, and the bank's last setup
miss (-4.8 ps on one endpoint) and four slew pins stay open.
