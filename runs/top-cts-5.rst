=========
top-cts-5
=========

The top placed and taken through its clock tree on bank views from the clock tree stage of
``bank-route-6`` (insertion 335.1 ps at SS), with the delay line corrected a second time after
the clock gates are moved. Every sink of the line's end, the register tree and the gates' own
buffer chains, moves with it, so the second correction shifts all top registers together.

Placement at ideal clocks: worst slack -8.2 ps, TNS -45.2 ps, sketch link +91.1 ps at the inputs
and +206.7 ps at ``sk_ready`` against the 650 ps budget.

Clock tree::

    clock: banks' registers 0.7 ps after the top's with 6 delay buffers, bank insertion 335.1 ps
    clock: 168 clock gates clocked later, median register 624.6 ps before and 657.6 ps after
    clock: banks' registers -32.4 ps after the top's, delay line of 6 buffers
    clock: banks' registers 1.7 ps after the top's with 4 delay buffers
    [INFO RSZ-0032] Inserted 57 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -25.3
    worst slack min -36.8
    tns max -195.9

=========================  =========  =========
Clock tree stage           top-cts-4  top-cts-5
=========================  =========  =========
Banks after top median     -35.9 ps   +1.7 ps
Worst setup slack          -35.8 ps   -25.3 ps
TNS                        -0.452 ns  -0.196 ns
Worst hold slack           -64.3 ps   -36.8 ps
=========================  =========  =========

The worst setup path still ends at a clock-gate enable of the intake (``u_head_gate``), launched
by a head register behind a gate clocked 537 ps and captured at a gate clocked 388 ps, through the
tracker's compare. The worst hold paths are scan shift paths (``QN`` to ``SI``) from a register on
an early leaf of the register tree (292 ps at FF) to one behind a tracker slot gate (396 ps).
Hold repair stopped after 57 buffers with RSZ-0064; global routing and the repair stage on the
routed database repair these paths again.

Run next: global and detailed routing of the top on these views (``top-route-2``).
