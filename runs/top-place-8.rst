===========
top-place-8
===========

The top placed on the final form of the intake change (commit ``0e95651``): the tracker compares
the buckets of both input-buffer entries and selects the head's result after the compare, and the
accept counter's event flip-flop ``u_intake/ev_sketch`` is placed at the west pins with the other
sketch-link registers. Synthesis gave 31,489 cells (27,397 in ``top-synth-1``), most of the growth
being the second set of 144 bucket comparators.

Figures at SS in ``func``, ideal clocks, after the placement stage's repair::

    worst slack max 3.6
    tns max 0.0
    sketch inputs: worst slack 84.8 ps, target 50 ps
    sk_ready: worst slack 201.3 ps, target 50 ps

This is the first top placement in which every path meets with ideal clocks and the sketch link keeps
its 50 ps margin at the revision's 650 ps budget. Each stall path now ends at an ordinary flip-flop
(credits, epoch, pointers, tracker count), so the clock tree can no longer take time from it through
an early clock-gate clock, which is what cost the routed top 42.5 ps in ``top-signoff-1``.

=====================  ===========  ===========  ===========
Figure                 top-place-2  top-place-7  top-place-8
=====================  ===========  ===========  ===========
WNS at SS (ps)         -19.0        -42.7        +3.6
TNS at SS (ps)         -35.1        -968.2       0
Sketch inputs (ps)     +221.8       +17.8        +84.8
``sk_ready`` (ps)      +249.8       +185.9       +201.3
Cells after synthesis  27,401       n/a          31,489
=====================  ===========  ===========  ===========

Not run in this record: the clock tree and routing, which follow in the same build.
