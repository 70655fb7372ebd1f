==========
top-cts-6
==========

The clock tree of ``top-place-8``, on the early views of this session's bank build (the bank's
clock-tree database; its whole outline is blocked in the abstract).

::

    clock: banks' registers 0.5 ps after the top's with 3 delay buffers, bank insertion 335.1 ps
    clock: top register median 605.8 ps
    [INFO RSZ-0046] Found 897 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -19.7
    worst slack min -89.5
    tns max -320.5

The stall paths, which missed by 25 to 67 ps at this stage before the RTL change, no longer show
among the worst paths. The misses are now at the sketch link. Its input delay counts from the mean
register arrival (497 ps at the hold corner, taken at a tracker slot register), but the sketch-link
registers at the west pins are clocked up to 159 ps later (``u_intake/ev_sketch`` at 656 ps), behind
the entry gates and the delay buffers that the gate moves put in front of them. Hold repair started
at -154.2 ps and a TNS of -37.7 ns, inserted chains of up to eight buffers on the sketch-link inputs
and stopped at -90.9 ps, and the setup of the same inputs then missed by 19.7 ps at the revision's
650 ps budget::

    650.0 1223.0 v input external delay
     35.3 1261.3 v hold21569/Y (BUFx2_ASAP7_75t_R)
    ...
      0.1 1489.0 v u_intake/g_entry[1].stored[121]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The sketch-link registers need a clock near the mean arrival: their gates should be driven from the
trunk near the tree's median rather than through the gate-move delay buffers, or the input budget
should count from the arrival at those registers. Neither was done in this session.

=====================  ===========  ===========
Figure                 top-cts-5    top-cts-6
=====================  ===========  ===========
WNS at SS (ps)         -25.3        -19.7
TNS at SS (ps)         -196         -320.5
Worst hold (ps)        -36.8        -89.5
Top register median    n/a          605.8 ps
=====================  ===========  ===========

Not run: timing in mode ``shift`` at this stage.
