============
top-repair-1
============

The repair stage on extracted parasitics, run twice into a scratch folder on the routed top of
``top-route-2`` with the bank views from the clock tree stage (the routed bank's views did not
exist). The stage extracts the routed database with the platform's rules, repairs setup and hold,
legalizes only the new and changed cells, routes the nets of those cells again and runs detailed
routing.

On extracted parasitics before repair::

    worst slack max 4.7
    worst slack min -68.8
    tns max 0.0

Setup closes: the clock-gate enable paths that missed by 67.5 ps on global-route parasitics meet
with 4.7 ps to spare. Hold repair found 1,227 endpoints under its 4 ps margin and brought the
worst hold slack from -68.8 ps to -42.1 ps and its total from -9,370 ps to -163 ps, with 272 cells
added or changed (worst endpoint: ``u_result/g_entry[3].stored[1]``, a shift path). Hold repair
alone took about 20 minutes.

The first try stopped in global routing of the 542 repaired nets::

    [ERROR GRT-0116] Global routing finished with congestion.

The second let global routing end with overflow, and detailed routing then started from::

    Completing 10% with 149586 violations.

against 12,008 after the first iteration of the whole top. Global routing of the routed database
also reported 13 nets whose wires the guides do not cover (GRT-0304). The count suggests that the
incremental routing sent far more than the 542 repaired nets to detailed routing again, on top of
the wires that were kept. The run was stopped. The committed repair stage therefore does not yet
work on the top, and ``make`` runs it before the final stage. The next step is to route the repaired
nets without incremental global routing: keep the guides, destroy the wires of the repaired nets
only, and give detailed routing guides for the new nets.

Not run: the rest of detailed routing, the final stage on this database.
