===========
top-place-5
===========

The top placed on the third form of the RTL change (commit ``7d02497``): the head register's data
select is ``head_free`` alone, and the head gate's enable carries the arriving sketch. Everything
else is as in ``top-place-4``.

Figures at SS in ``func``, ideal clocks::

    worst slack max -60.3
    tns max -5133.3
    sketch inputs: worst slack 57.6 ps, target 50 ps
    sk_ready: worst slack 209.6 ps, target 50 ps

The sketch link now meets its margin, but the stall does not. The worst paths start at a head
register, run through the tracker compare and the issue decision into ``head_free``, and end at the
data select of another head register after a buffer tree of fanout 50::

     66.4   66.4 v u_intake/head[10]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
    ...
    145.3  903.1 v u_intake/place12632/Y (BUFx12f_ASAP7_75t_SL)
     37.5  982.3 v u_intake/_2960_/Y (OA211x2_ASAP7_75t_SL)
            -60.3   slack (VIOLATED)

Start and end are clocked by the same gate, so the clock tree cannot give this path any time, unlike
the earlier forms whose selects sat behind a later clock than the launching head register. In
``top-place-4`` the same tree hung on ``head_load`` and its delay fell on ``sk_valid`` instead.
Whatever holds the head register on a select that contains ``issue`` puts the whole stall and a
128-bit fanout in one cycle.

The change that followed (commit ``39e7498``) replaces the head register and skid buffer by a
two-entry input buffer with a write and a read pointer. Each entry is written only on an accepted
sketch, and ``issue`` moves the read pointer alone, so the stall ends at a handful of registers. The
run was stopped at the clock tree.

=====================  ===========  ===========  ===========
Figure                 top-place-3  top-place-4  top-place-5
=====================  ===========  ===========  ===========
WNS at SS (ps)         -68.3        -0.1         -60.3
TNS at SS (ps)         -28,893.6    -0.1         -5,133.3
Sketch inputs (ps)     +31.9        +3.9         +57.6
``sk_ready`` (ps)      +193.3       +210.2       +209.6
=====================  ===========  ===========  ===========

Not run: clock tree, routing.
