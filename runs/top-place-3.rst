===========
top-place-3
===========

The top placed on the first form of the RTL change after the freeze (commit ``cae7266``). The
intake's head, skid and issue gates and the tracker's slot gates opened on early terms, and
``issue`` (``alloc`` in the tracker) held their registers on the data inputs. The bank views are
those of the clock-tree stage of this session's bank build, which repeats ``bank-route-6``.

Figures at SS in ``func``, ideal clocks, placement-stage wire estimates::

    worst slack max -68.3
    tns max -28893.6
    sketch inputs: worst slack 31.9 ps, target 50 ps
    sk_ready: worst slack 193.3 ps, target 50 ps

The worst path runs from ``u_intake/head[65]`` through the tracker compare and the issue decision
into the data input of ``u_intake/skid[14]``, with a buffer tree of fanout 15 and 16 at its end:
``issue`` now selected about 900 register inputs (head, skid, the issue stage and the 16 tracker
slots), and the buffering cost more than the later register clock gained. With ideal clocks the
gain does not show at all, but the TNS of -28.9 ns over about a thousand endpoints would not have
been recovered after the clock tree either.

The change that followed (commit ``4639794``) lets the skid, issue and slot registers load whenever
their gate is open, since nothing reads them before an accept, an issue or an allocation; only the
head register keeps a select. The run was stopped at the clock tree.

=====================  ===========  ===========
Figure                 top-place-2  top-place-3
=====================  ===========  ===========
WNS at SS (ps)         -19.0        -68.3
TNS at SS (ps)         -35.1        -28,893.6
Sketch inputs (ps)     +221.8       +31.9
``sk_ready`` (ps)      +249.8       +193.3
=====================  ===========  ===========

Not run: clock tree, routing.
