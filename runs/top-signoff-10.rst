==============
top-signoff-10
==============

The top's sign-off step of the clean-checkout ``make -j2 signoff`` (release clone at commit
``ec7aa23``, with the top's record renewed as in commit ``4705be2``), on the final database of
``top-route-14``. It is the first top sign-off of the design after commit ``0d7f2a7``. Two checks
failed::

    FAIL  electrical   12 of 13 items passed, 444 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: ahb_hreadyout, ahb_hresp
    FAIL  slack        28 of 30 items passed, 447 s
            fail hold/func/FF: -0.003817 ns (at least 0), sk_data[109] to u_intake/g_entry[0].stored[109]$_DFF_P_/D; 5 of 12318 endpoints miss, by 0.006445 ns in all
            fail hold/shift/FF: -0.003817 ns (at least 0), sk_data[109] to u_intake/g_entry[0].stored[109]$_DFF_P_/D; 5 of 18166 endpoints miss, by 0.006445 ns in all
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL rsi_index (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, the renewed record included.

Port buffers
============

The fabric reset pin now forces ``ahb_hreadyout`` high and ``ahb_hresp`` to OKAY, so synthesis
drives both ports from gates (``NAND2x1_ASAP7_75t_R`` and ``AND2x2_ASAP7_75t_R`` of
``u_ahb_regs``). Before the change, flip-flops drove them. The placement stage buffers the AHB-Lite
inputs, the resets and ``sk_valid``, and only those outputs whose drivers are far from the pin.

Hold at FF
==========

The five misses are sketch-link inputs into the intake entries and ``res_ready``, all against the
reference register that ``at_mean_arrival`` chose at FF (``u_rank/stage1_info[6]/CLK``, 378.5 ps).
The final stage read hold +0.4 ps on the same database. A session that reads the FF views alone,
the extraction and then the constraints, as sign-off does, reads the same five misses and the
same -3.8 ps. Read with the constraints before the extraction, the same session took a reference
register 20 ps earlier (``u_tracker/bucket[429]/CLK``, 359.0 ps) and read 258 misses down to
-23.3 ps. The choice of the reference register thus follows the parasitics that are loaded when
the constraints are read. The repair and final stages read the constraints before the
extraction, so their reference differs from sign-off's.

Fix
===

A last stage on the routed database of each revision (``flow/scripts/fast_repair.tcl``) reads
the FF views, the extraction and then the constraints, buffers every port that meets logic and
repairs hold to 2 ps. On this database it added 3 port buffers (``ahb_hreadyout``,
``ahb_hresp`` and ``scan_mode``) and 27 hold buffers for 28 endpoints, and routed 60 nets again
(``top-route-15``). The repair and final stages were not changed.

=====================  ======================  ======================
Figure                 top-signoff-9           top-signoff-10
=====================  ======================  ======================
Verdict                PASS                    FAIL (hold, ports)
Setup, SS func         +2.2 ps                 +17.6 ps
Hold, FF func          +3.1 ps                 -3.8 ps
Setup, SS shift        not recorded            +391.2 ps
Timed endpoints        24,930                  30,784
Port register skew     21.4 ps                 67.9 ps
IR, VDD / VSS          1.605% / 2.201%         1.605% / 2.200%
Power                  264.3 mW                264.4 mW
Mutants                93.3% / 95%             96.7% / 90%
Coverage               100% / 99.6%            100% / 99.6%
DRC, LVS               clean                   clean (DRC on 379 of 1,891 windows)
Cells, all levels      218,678                 218,321
=====================  ======================  ======================

The mutation check's three survivors are listed by the run: two are the known ones of the bank's
update and write FIFO, and the third, ``'bucket[e] == scrub_bucket'`` stuck at 0 in bank 7's
``scrub_conflict``, is new with this design's draw of mutants. The bank-level testbench did not
kill it either. The ``clear`` run now races the scrubber in every bank and from each queue entry of
bank 7, and kills it (96.7% and 95% by ``signoff --only mutants`` on commit ``8a06fc2``). The project's own checks were
started on this build and then stopped for the fix, except the layout targets, which passed.
