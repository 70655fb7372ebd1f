===========
top-place-4
===========

The top placed on the second form of the RTL change (commit ``4639794``): the skid, issue and
slot registers load whenever their gate is open, and ``head_load`` selects the head register's
data. Everything else is as in ``top-place-3``.

Figures at SS in ``func``, ideal clocks::

    worst slack max -0.1
    tns max -0.1
    sketch inputs: worst slack 3.9 ps, target 50 ps
    sk_ready: worst slack 210.2 ps, target 50 ps

The stall paths now meet with ideal clocks. The sketch link does not: its worst input path runs
from ``sk_valid`` through a buffer tree (``BUFx6f``, ``BUFx24``) to ``u_intake/head_valid``::

    650.0  650.0 ^ input external delay
     27.0  685.3 ^ u_intake/_3029_/Y (AO21x1_ASAP7_75t_SL)
     43.7  759.3 ^ u_intake/place13808/Y (BUFx24_ASAP7_75t_L)
     46.5  918.4 ^ u_intake/head_valid$_SDFF_PN0_/D (SDFHx2_ASAP7_75t_L)
            3.9   slack (MET)

``head_load`` contains the accepted handshake and selected all 128 head bits, so ``sk_valid`` drove
that tree. The gate already carries the arriving sketch, so the select needs only ``head_free``
(commit ``7d02497``), and ``top-place-5`` shows what that gave. The run was stopped at the clock tree.

=====================  ===========  ===========
Figure                 top-place-3  top-place-4
=====================  ===========  ===========
WNS at SS (ps)         -68.3        -0.1
TNS at SS (ps)         -28,893.6    -0.1
Sketch inputs (ps)     +31.9        +3.9
``sk_ready`` (ps)      +193.3       +210.2
=====================  ===========  ===========

Not run: clock tree, routing.
