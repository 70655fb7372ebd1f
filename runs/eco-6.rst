=====
eco-6
=====

Trials of the ECO script on a copy of ``top-route-11``, run to the end of incremental global routing
and then through detailed routing in a session of its own, to find why ``eco-5`` ran the moved
result nets over the bank below M7.

Cause
=====

The moved nets' global routes in ``eco-5`` never reached their new pins. The guides that the
database kept for ``res_data[17]`` after global routing ran from its driver to the east die edge,
where the pin stood in the base::

    M3 601350 156750 601920 169860
    M4 601350 156750 604800 157320

The incremental router starts from the routes stored with every net and routes again only the nets
that change once it has started. The script moved the pins and removed their wires before the start,
so these nets kept the base's routes, and detailed routing, with no guide to the pin, found its own
way over the bank on M2 to M6. Three variants of the script settled it:

========================================  ===================================================
Variant                                   Guides of ``res_data[17]`` after global routing
========================================  ===================================================
guides cleared before the start           none, the net is not routed again
driver pins reconnected after the start   the base's, to the east edge
pins moved after the start                M7 from the pin straight down to the spine, then M6
                                          and M4 east to the driver
========================================  ===================================================

The script now moves the pins after the router has started, and still removes the moved nets'
wires before it (``eco-4``). The global router reports congestion at the end of the round
(GRT-0115), which it did not when the moved nets kept their old routes.

Detailed routing
================

On the guides of the third variant, detailed routing at six threads gave::

    [INFO DRT-0199]   Number of violations = 696.     (first pass, 24 min)
    [INFO DRT-0199]   Number of violations = 523.     (second pass, 30 min)
    [INFO DRT-0199]   Number of violations = 516.

The first pass left six faults on M6 and none on V6, against 43,337 faults in all and about 600 on
M6 and V6 over the bank in ``eco-5``. Most of the rest were metal spacing on M1 and M2. The trial
was stopped after the third pass to free the machine for the revision on the new base, so
convergence was not shown here.
