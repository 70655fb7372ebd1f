===========
top-route-6
===========

The top of ``top-route-5`` with two changes: the link registers on plain leaves of the register
tree are clocked near the mean arrival, and the scan outputs keep the whole period in function
mode.

Link registers
==============

In ``top-cts-6`` and ``top-route-5`` the sketch-link registers that are not behind a clock gate
(``ev_sketch``, ``write_pointer``, ``read_pointer``, ``sk_ready``) sat on a leaf at the west end of
the register tree, about 50 ps after the mean arrival from which the link budgets count, and
``sk_valid`` missed hold by 50 to 90 ps. The clock tree stage now finds every register on a
sketch-link or result-link path, and moves those on plain leaves that are more than 15 ps after
the mean to a buffer of their own, fed from the plain tree net that switches nearest the mean less
that buffer's delay. Registers behind a clock gate stay on their gate::

    clock: 6 link registers on clknet_leaf_148_core_clk_regs moved to link_clock_0 ...
    clock: 4 link registers on clknet_leaf_9_core_clk_regs moved to link_clock_3 ...
    clock: 356 link registers, 0 more than 30 ps after the mean of 623.5 ps

A first form of the step also moved registers behind the intake's entry gates onto ungated
buffers, which would have loaded them every cycle. It was stopped during the clock tree stage and
restricted to plain leaves before anything was routed.

Scan outputs
============

The scan outputs are sampled by the tester in shift mode only. Their function-mode output delay
was 200 ps, and the far banks' chain ends, which run down the middle channel since ``top-route-5``,
missed it by up to 258 ps. They now keep the whole period (output delay 0 in function mode, in the
SDC and in the sign-off configuration). Before repair at global routing the worst is
``g_bank[7]`` to ``scan_out[28]`` at -77.7 ps. After repair it is no longer among the misses.

Results
=======

==========================  ===========  ===========
Figure                      top-route-5  top-route-6
==========================  ===========  ===========
Hold after the tree (ps)    -50.3        -50.3
Setup after GRT repair      -195.9       -17.0
Hold after GRT repair       -61.6        -29.6
TNS after GRT repair (ns)   -1.118       -0.260
Overflow                    0            0
==========================  ===========  ===========

The worst hold after the tree is no longer on the sketch link but between the tracker's gated
registers and the intake's plain ones (``u_tracker/bucket[109]`` to ``u_intake/read_pointer``,
-50.3 ps at FF). After repair at global routing, the misses are:

- setup, ``sk_data[107]`` into ``u_intake/g_entry[0].stored[107]`` at -17.0 ps: the entry gate's
  registers are clocked about 50 ps before the mean at SS;
- hold, ``sk_valid`` into ``u_intake/ev_sketch`` at -29.6 ps at FF: at that corner
  ``ev_sketch`` is clocked 99 ps after the reference register of the input delay (a register behind
  a result-entry gate), although both stand near the mean at SS.

Both come from the same cause. Gated branches are built from buffer chains and a gate, with
short wires, and plain leaves from the register tree, whose long M5 wires scale less between
corners. Balanced at SS, they part by about 100 ps at FF. The link registers need the same
make-up of clock path as the registers that set the mean, or a balance made at both corners.
That was not done in this session.

Not run at this stage: timing in mode ``shift``.
