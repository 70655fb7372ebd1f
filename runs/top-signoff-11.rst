==============
top-signoff-11
==============

The top's sign-off on the final database of ``top-route-15``, in the clean-checkout release clone
at commit ``2cdd54b``, run by hand as ``scripts/signoff.sh rsi_index`` with 7 threads. The top
signs off::

    PASS  electrical   13 of 13 items passed, 145 s
    PASS  slack        30 of 30 items passed, 147 s
    PASS  mutants      2 of 2 items passed, 1988 s
    PASS  drc          3 of 3 items passed, 3416 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rsi_index: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first run of the same step inside ``make -j2 signoff`` read the checkout's pending list, which
then still held the three rows of ``top-signoff-10``. Its electrical and slack checks failed only
on those rows (``nothing fails under the pending row ... remove the row``), so the rows were
removed and that run was stopped before its mutation and DRC checks. Its bench, coverage and the
other early checks had passed.

The sign-off ran on the testbench before the ``clear`` run's scrub race was extended to every
bank (commit ``70f40b4``), so its mutation check still lists the scrub-conflict survivor.

=====================  ======================  ======================
Figure                 top-signoff-10          top-signoff-11
=====================  ======================  ======================
Verdict                FAIL (hold, ports)      PASS
Setup, SS func         +17.6 ps                +17.6 ps
Hold, FF func          -3.8 ps                 +2.3 ps
Setup, SS shift        +391.2 ps               +391.2 ps
Hold, FF shift         -3.8 ps                 +2.3 ps
Port register skew     67.9 ps                 67.9 ps
IR, VDD / VSS          1.605% / 2.200%         1.605% / 2.200%
Power                  264.4 mW                264.4 mW
Mutants                96.7% / 90%             96.7% / 90%
Coverage               100% / 99.6%            100% / 99.6%
DRC, LVS               clean                   clean (DRC on 379 of 1,891 windows)
Placed cells           37,660                  37,690
=====================  ======================  ======================

The project's own checks on this database, run after it with ``scripts/signoff.sh flat layout ir
scan``: the layout targets pass (SLVT 16.6% of the whole design, bank utilization 48.30%,
channels 10.37 um) and the summed IR drop passes (2.56% at most, VSS at ``g_bank[1]``, 2.55 mV in
the bank and 15.40 mV in the top). Flat timing fails in all four sessions::

    FAIL  flat func/slow  setup WNS 11.1 ps TNS 0.0 ps, hold WNS 4.6 ps TNS 0.0 ps, core_clk skew 129.5 ps over 56988 clock pins (limit 100 ps)
    FAIL  flat func/fast  setup WNS 173.8 ps TNS 0.0 ps, hold WNS -2.4 ps TNS -5.0 ps, core_clk skew 101.5 ps over 56988 clock pins (limit 100 ps)
    core_clk arrival from 553.8 ps at u_request_xbar/lkp_tag_q[59]$_DFF_P_/CLK to 683.3 ps at u_rank/stage1_info[12]$_DFF_P_/CLK

The skew lies inside the top's own tree, between a request crossbar register and a ranker
register, and the hold miss runs from ``g_bank[4].u_bank/rsp_weight[6]`` into
``u_return_xbar/spine_weight[30]``, which the top's sign-off times against the bank's view and
passes. On the design before the change the same check read 83.9 ps and +3.1 ps
(``top-signoff-9``). A report of the early register's clock path on the final database shows it
clocked through ``clkbuf_leaf_8_core_clk_regs``, a leaf buffer of the register tree that hangs
from ``gate_clock_delay_4_0`` on the clock-gate branch instead of behind the register tree's delay
chain, 129.5 ps earlier than the latest register in the flat check. How the leaf came to that branch is not
yet found, nor the cause of the hold miss, and the miss stands in ``signoff/pending``. The
scan flush passes on all 37 chains (1,782 shift cycles). The revision of the changed design has no
sign-off yet.
