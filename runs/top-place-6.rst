===========
top-place-6
===========

The top placed on the two-entry input buffer (commit ``39e7498``): each entry is written only on an
accepted sketch, and ``issue`` moves the read pointer. Everything else is as in ``top-place-5``.

Figures at SS in ``func``, ideal clocks, after the placement stage's repair::

    worst slack max -78.3
    tns max -4233.3
    sketch inputs: worst slack 21.2 ps, target 50 ps
    sk_ready: worst slack 207.2 ps, target 50 ps

The stall now ends at a few dozen registers (credits, epoch, tracker count), but it starts later::

     41.7   41.7 v u_intake/read_pointer$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_SL)
     22.1   63.8 v u_intake/place15238/Y (BUFx12f_ASAP7_75t_SL)
     69.7  133.5 v u_intake/place15237/Y (BUFx12f_ASAP7_75t_SL)
    ...
     23.8  187.7 ^ u_intake/_2908_/Y (AO21x1_ASAP7_75t_SL)
    ...
     46.7  363.4 ^ u_tracker/_5285_/Y (XNOR2x2_ASAP7_75t_R)
    ...
     18.9 1019.5 ^ u_intake/_3424_/Y (AND2x2_ASAP7_75t_SL)
            -78.3   slack (VIOLATED)

The read pointer selects all 256 entry bits, and its buffer tree and the read select put the first
compare gate at 363 ps, against 276 ps from the head register of ``top-place-5``. Only 34 of those
bits (the valid bit and each feature's bank, bucket and advance bits) feed the intake check.

The change that followed gives the check its own copy of the read pointer, which selects only those
bits. The run was stopped at the clock tree.

=====================  ===========  ===========
Figure                 top-place-5  top-place-6
=====================  ===========  ===========
WNS at SS (ps)         -60.3        -78.3
TNS at SS (ps)         -5,133.3     -4,233.3
Sketch inputs (ps)     +57.6        +21.2
``sk_ready`` (ps)      +209.6       +207.2
First compare gate     276 ps       363 ps
=====================  ===========  ===========

Not run: clock tree, routing.
