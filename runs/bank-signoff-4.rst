==============
bank-signoff-4
==============

A full ``signoff run`` with ``--record`` of the bank that ``make`` built, on the converged routing
of ``bank-route-9``, after a change to the repair stage. Only IR drop is open::

    SIGNOFF FAIL rsi_bank (not signed off): 24 passed; failed: slack, electrical; open: ir

``slack`` and ``electrical`` failed only on their pending rows, which now have nothing under them
and were removed.

Repair stage
============

In ``bank-signoff-3`` the last setup miss (-4.8 ps) and the last slew miss (321.4 ps) sat on paths
and nets whose cells were SLVT already, so threshold swaps on the path could do no more. The loads
of those nets that are not on a failing path now take a slower flavour where their own slack
allows it, because a slower flavour has a lighter input (INVx2 A: 1.19 fF in SLVT, 1.15 fF in LVT,
1.11 fF in RVT at SS). A slew miss whose driver is SLVT also gets an SLVT driver one stage back,
which sharpens the edge at the slow net's driver. Cells stay in their place, so no wire moves::

    setup swaps, pass 2: 3 cells to SLVT, worst slack -4.8 ps
    slew swaps: 3 cells to SLVT
    setup side loads, pass 0: 44 cells lighter, worst slack 7.6 ps
    slew side loads and input drivers: 6 cells swapped
    hold swaps, pass 7: 0 cells slower, worst slack 8.0 ps

=================  ==============  ==============
Figure             bank-signoff-3  bank-signoff-4
=================  ==============  ==============
Setup, SS func     -4.8 ps (1)     +6.6 ps
Setup, TT / FF     n/a             +157.9 / +229.8 ps
Hold, worst        +7.1 ps (FF)    +7.1 ps (FF)
Slew over 320 ps   4 pins          none
IR, VDD            0.545%          0.545%
Power              30.6 mW         30.6 mW
Mutants            86.7% / 80%     86.7% / 80%
Routing, DRC, LVS  clean           clean
=================  ==============  ==============

The worst setup path now runs from ``u_write_fifo.head[3]`` into the write data of way 0's SRAM.
DRC ran on 39 of the die's 195 windows with no marker beyond the stock block's classes.

What is left
============

``ir``: 3.81 mV (0.545%) at ``clkbuf_leaf_139_core_clk`` in the row below the middle SRAM stack.
The row's top rail lies 0.5 um beyond the end of the core grid's M5 straps, which the SRAM grid's
2 um halo stopped short of the macro, so the row was fed only along its rails from the straps
beside the stack, 27 um apart. The grid now keeps its halo on the pin edges only. On the clock
tree database of a new build with that grid, the flow's own static analysis (typical corner,
default activity, fed at the M6 pins) reads 4.83 mV at worst against 8.57 mV on the database of
this run, and the old worst point is gone. The bank with that grid is not yet routed, so this run
is of the earlier grid.
