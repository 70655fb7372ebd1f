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

Detailed routing and repair
===========================

Detailed routing converged in 25 iterations and 1 h 30 min at 8 threads::

    13,914 -> 2,276 -> 1,623 -> 33 -> 16 -> 13 -> 13 -> 4 -> ... -> 3 -> 5 -> 3 -> 0

The repair stage (threshold-voltage swaps only, as on the bank since ``bank-signoff-3``) read the
extracted parasitics with setup at -20.7 ps, hold at -19.9 ps and a TNS of -452.3 ps::

    setup swaps, pass 0: 775 cells to SLVT, worst slack 0.9 ps
    setup swaps, pass 1: 27 cells to SLVT, worst slack 5.2 ps
    slew swaps: 40 cells to SLVT
    hold swaps, pass 0: 950 cells slower, worst slack -22.5 ps
    hold swaps, pass 2: 1 cells slower, worst slack -5.1 ps

The stage's own summary after the hold swaps then read -1,491.2 ps of setup, but the same database
read in a fresh session with the same parasitics has -4.8 ps (``sk_valid`` into
``u_intake/sk_ready``), so the in-session figure is not used. Sign-off of this database is
``top-signoff-2``. Its first form stopped on two cases that the bank never met: a port among a
path's pins and a cell with two outputs.

Not run at this stage: timing in mode ``shift``.
