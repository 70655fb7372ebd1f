======
eco-12
======

The revision script of the clean-checkout ``make -j2 signoff`` (release clone at commit
``ec7aa23``), on the final database of ``top-route-14``, the first revision of the design after
commit ``0d7f2a7``. It routed clean, and was stopped after its open-net stage, before its final
stage, because its base changed: the top's new last stage (``top-route-15``) now comes before the
final database on which the revision is built.

The script's own lines::

    revision: 2 buffers removed from res_ready
    revision: 2 M7 blockages removed
    revision: 5 intake enable cells added, 5 old drivers removed
    revision: 112 of 37660 cells added or changed, 11 of them moved (limit 3%: 1129)

On placement parasitics the moved result pins gave -160.7 ps from ``res_ready`` into the result
output clock gates before repair. Setup repair, with the sketch link's inputs held to 15 ps more
than their budget, ended 22.7 ps short on the result paths, with 11 endpoints still missing::

    final |  0 | 29 | 6 | 1 | 2 | +0.0% | -22.675 | ... | 11 | u_result/u_out_gate/u_icg_split5/
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path runs from the pin through ``NOR2x1``, ``AO21x1`` and ``INVx2`` of ``u_result`` to
the enable of the eight output gates, whose clock arrives through six delay buffers of the frozen
tree. Before repair the pin's wire alone took 149.1 ps on placement parasitics, and the gates'
setup time was 86.0 ps. In ``eco-11``, on the design before the change, the same repair ended at
-3.0 ps on ``sk_valid`` instead, and the result paths passed. Hold repair added 25 buffers and
ended at +4.9 ps.

Detailed routing converged in 6 passes and 1 hour 7 minutes (815, 536, 532, 2, 2, 0), and the
open-net stage found no open net. No final timing, sign-off or own check was run on this
revision.

=================================  ===============  ===============
Figure                             eco-11           eco-12
=================================  ===============  ===============
Cells added or changed (moved)     174 (28)         112 (11)
Setup after repair, placement      -3.0 ps          -22.7 ps
Worst repaired path                ``sk_valid``     ``res_ready``
Detailed routing                   7 passes, 0      6 passes, 0
=================================  ===============  ===============

Fix
===

The cells that drive the result gates' enable stand about 60 um west of the eight gates, at the
east end of the spine. The revision script now gives each half of the gates its own copy, next to
it, of the cells between ``res_ready`` and the enable (an inverter, an ``AO21`` and a ``NOR2``
here, found by tracing the enable back to ``res_ready``). A copy of the script that stopped after
setup repair, run outside the flow on the same base, read::

    revision: 6 result enable cells added
           -76.7   slack (VIOLATED)
        final |  0 |  5 |  0 |  0 |  0 | +0.0% |   12.495 | ... |  0 | u_intake/g_entry\[1\].stored\[122\]$_DFF_P_/D

So the result paths start 84 ps better, and setup repair ends with no miss at placement
parasitics, the worst endpoint now a sketch-link input at +12.5 ps.
