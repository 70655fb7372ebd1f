=============
top-signoff-2
=============

The first full ``signoff run`` of a top that ``make`` built from synthesis to GDS: the routing of
``top-route-6``, the repair stage of commit 0e857b9 (threshold-voltage swaps only), the final
stage and GDS streaming with the bank's GDS of the same build merged. It was run with ``--record``.

::

    SIGNOFF FAIL rsi_index (not signed off): 21 passed; failed: macros, drc, lvs, sdc, record;
    open: slack, clocks, electrical, levels

``macros``, ``drc``, ``lvs`` and ``record`` failed only on their stale pending rows ("nothing fails
under the pending row"), so the abstract, the layout and the connectivity are clean. Those rows were
removed.

=============  ===========================================================================
Check          Result
=============  ===========================================================================
slack          setup -9.9 ps at SS in ``func`` on 48 of 12,325 endpoints, TNS -0.141 ns, from
               ``sk_valid`` through three hold buffers into ``u_intake/sk_ready``; hold -9.9 ps
               at FF on 12 endpoints, from ``u_result/res_data[1]`` into the scan input of
               ``u_result/res_valid``, in both modes
clocks         port registers up to 55.4 ps from the mean arrival at SS against 50 ps (32 of
               344, the result registers early); clock slew 86.9 ps at TT against 60 ps on one
               pin (``u_request_xbar/bank_lkp_tag[157]``)
electrical     slew over 320 ps on 19 pins at SS, worst 356.6 ps at ``place16825/Y``; 20 AHB-Lite
               inputs reach logic with no buffer between
sdc            the scan outputs' function-mode output delay of 0 is rejected, because the check
               wants a maximum above 0
levels         the bank's own run had not judged this bank GDS, which ``make top`` streamed
               again after a repair-stage fix; the bank's run on it (same figures as
               ``bank-signoff-3``) then gave OPEN, so ``levels`` stays open
drc            no marker beyond a stock block's classes, on 379 of 1,891 windows
lvs            traced clean, banks as their pins
ir             0.699% (4.89 mV), within the top's 2.5%
=============  ===========================================================================

Passed among others: lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure,
crossings, placement, grid, routing, power (16.9 mW), parasitics, corners, constrained, exceptions and
the throughput goal. Cells placed: 37,853, cell area 5,620.7 um2, wire length 659,710 um.

==================  ==============  ==============
Figure              top-signoff-1   top-signoff-2
==================  ==============  ==============
Database            scratch         ``make``
RTL                 before change   after change
Setup, SS func      -42.5 ps (65)   -9.9 ps (48)
TNS                 -1.225 ns       -0.141 ns
Hold, FF            -27.8 ps        -9.9 ps
DRC markers         280             0
LVS                 2 shorts        clean
IR                  0.71%           0.699%
Slew pins over      28              19
Clock slew, TT      90.8 ps         86.9 ps
==================  ==============  ==============

Both timing misses and the port-register skew come from one cause (``top-route-6``): the gated
branches of the register tree are built from buffer chains and clock gates with short wires, and
the plain leaves from long M5 wires. Balanced at SS, they part by about 100 ps at FF. The sketch-link
registers on plain leaves now sit near the mean at SS, but the hold repair on ``sk_valid`` that the
FF corner needs costs the SS setup. The flat timing of both levels (own script, on this run and
``bank-signoff-3``) gives the same picture::

    FAIL  flat func/slow  setup WNS -15.7 ps TNS -58.8 ps, hold WNS 17.6 ps, core_clk skew 132.9 ps
    FAIL  flat func/fast  setup WNS 178.5 ps, hold WNS -10.2 ps TNS -118.3 ps, core_clk skew 117.8 ps

The scan flush (37 chains, 1,782 cycles) and the four-state reset simulation pass on the routed
netlists of this build.
