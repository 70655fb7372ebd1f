===========
top-place-2
===========

The top placed again after the tracker change of ``top-place-1``: the tracker's compare reads the
registered busy bits, so the update unit's release no longer runs through the stall decision in the
same cycle. Floorplan, grid, bank views and settings are those of ``top-place-1``; the netlist was
synthesized again from the changed RTL (27,401 cells).

.. image:: top-place-2.png

Figures at SS in ``func``, ideal clocks, placement-stage wire estimates::

    worst slack max -19.0
    tns max -35.1
    sketch inputs: worst slack 221.8 ps, target 50 ps
    sk_ready: worst slack 249.8 ps, target 50 ps

The worst path now runs from the head register ``u_intake/head`` through the tracker compare and
the issue decision into ``u_intake/sk_ready`` (21 cells). This is the one-cycle check of every
feature in flight that the architecture fixes, so it is left for repair after the clock tree.

=====================  ===========  ===========
Figure                 top-place-1  top-place-2
=====================  ===========  ===========
WNS at SS (ps)         -75.4        -19.0
TNS at SS (ps)         -1,514.9     -35.1
Sketch inputs (ps)     +225.0       +221.8
``sk_ready`` (ps)      +250.0       +249.8
Workload rate          1.60         1.64
=====================  ===========  ===========

Not run: clock tree, routing, hold, IR drop, mode ``shift`` at the top.
