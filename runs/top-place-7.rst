===========
top-place-7
===========

The top placed with the intake check reading the head through its own copy of the read pointer
(commit ``d1068c7``). Everything else is as in ``top-place-6``.

Figures at SS in ``func``, ideal clocks, after the placement stage's repair::

    worst slack max -42.7
    tns max -968.2
    sketch inputs: worst slack 17.8 ps, target 50 ps
    sk_ready: worst slack 185.9 ps, target 50 ps

The worst path runs from ``u_intake/check_pointer`` to ``u_intake/epoch[7]``::

     48.2   48.2 v u_intake/check_pointer$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_SL)
     42.6  114.0 v u_intake/place15292/Y (BUFx12f_ASAP7_75t_SL)
     51.2  200.5 ^ u_intake/_3005_/Y (AOI21x1_ASAP7_75t_SL)
     61.2  318.4 ^ u_tracker/place13171/Y (BUFx2_ASAP7_75t_SL)
     39.2  357.6 ^ u_tracker/_4589_/Y (XNOR2x2_ASAP7_75t_R)
    ...
     18.6  984.6 ^ u_intake/_4832_/Y (AND2x2_ASAP7_75t_SL)
            -42.7   slack (VIOLATED)

The copy took a third off the TNS, but the first comparator still switches at 358 ps: each selected
bucket bit drives 48 comparators, so the select sits in front of a second buffer tree. The change
that followed compares both entries' buckets in the tracker and selects the head's result after the
compare, so that the entry registers drive the comparators directly as the head register did in
``top-place-5`` (first comparator at 276 ps). The run was stopped during the clock tree.

The sketch link's worst input ends at ``u_intake/ev_sketch``, the accept counter's event
flip-flop, which global placement had left far from the pins (a 97.5 ps repeater on the way)::

    650.0  650.0 ^ input external delay
     97.5  865.3 ^ place13390/Y (BUFx6f_ASAP7_75t_L)
     41.0  906.3 ^ u_intake/ev_sketch$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
            17.8   slack (MET)

The floorplan now places it at the west pins with the other sketch-link registers.

=====================  ===========  ===========
Figure                 top-place-6  top-place-7
=====================  ===========  ===========
WNS at SS (ps)         -78.3        -42.7
TNS at SS (ps)         -4,233.3     -968.2
Sketch inputs (ps)     +21.2        +17.8
``sk_ready`` (ps)      +207.2       +185.9
First comparator       363 ps       358 ps
=====================  ===========  ===========

Not run: clock tree, routing.
