======
eco-13
======

The revision of the changed design, built by ``make eco`` in the clean-checkout release clone on
the final database of ``top-route-15``, with the result gate enable copies of ``eco-12``'s fix and
the new last stage. The revision's stage stamp in that build was written by hand with the new
script's checksum and its old date, because the running make had checksummed the script before
the change was pulled into the build, and the stage ran with the new script.

The script's own lines::

    revision: 3 buffers removed from res_ready
    revision: 5 intake enable cells added, 5 old drivers removed
    revision: 6 result enable cells added
        final |  0 |  6 |  0 |  0 |  0 | +0.0% |   12.495 | ... |  0 | u_intake/g_entry\[1\].stored\[122\]$_DFF_P_/D
    revision: 91 of 37690 cells added or changed, 12 of them moved (limit 3%: 1130)

Detailed routing converged in 5 passes (643, 438, 437, 3, 0), and no net was open. The last stage
found hold at FF +0.3 ps on ``sk_data[109]`` into intake entry 0 and added 7 hold buffers to reach
its 2 ps margin, then routed 14 nets again in 4 passes (384, 371, 371, 0). So the revision adds
or changes 98 of the top's 37,690 cells. The final stage then read::

    worst slack max -11.6
    worst slack min -2.8
    tns max -44.7

The worst setup path is ``sk_data[109]`` into ``u_intake/g_entry[1].stored[109]`` at the revision's
650 ps, through six hold buffers in a row. The last stage loads only the FF views, so it cannot see
that its hold buffers take setup slack at SS, where the revision's sketch link has little. The
final stage reads the constraints before the extraction, so both of its figures rest on another
reference register than sign-off's. The revision's sign-off, still running when this was written, had judged its timing::

    FAIL  slack        28 of 30 items passed, 133 s
            fail hold/func/SS: -0.002818 ns (at least 0), u_request_xbar/bank_lkp_valid[7]$_SDFF_PN0_/QN to u_result/g_entry[11].stored[27]$_DFF_P_/SI; 1 of 12318 endpoints miss, by 0.002818 ns in all
            fail hold/shift/SS: -0.002818 ns (at least 0), u_request_xbar/bank_lkp_valid[7]$_SDFF_PN0_/QN to u_result/g_entry[11].stored[27]$_DFF_P_/SI; 1 of 18166 endpoints miss, by 0.002818 ns in all

Its worst setup at SS is +5.0 ps and its worst hold at FF +0.9 ps, so the final stage's -11.6 ps
is not sign-off's figure. The miss is hold at the slow corner on one scan input, which the last
stage, loading only the FF views, does not time. It ended in 2,629 s with::

    FAIL  record       16 of 17 items passed, 0 s
            fail revision_cells: 41, recorded as 42 (within 0.84)
    SIGNOFF FAIL rsi_index-eco (not signed off): 29 passed; failed: slack, record; not applicable: antenna, rebuilt, faults

Every other check passed, the frozen clock tree, pins and outline, mutants and DRC included. The
record's count of added or moved cells comes from the design before the change and is to be
renewed. Both misses stand in ``signoff/pending``.

.. image:: eco-final-13.png

=================================  ===============  ===============
Figure                             eco-12           eco-13
=================================  ===============  ===============
Setup after repair, placement      -22.7 ps         +12.5 ps
Cells added or changed (moved)     112 (11)         98 (12)
Detailed routing                   6 passes, 0      5 and 4 passes, 0
Final stage setup / hold           not reached      -11.6 / -2.8 ps
Sign-off setup SS / hold SS        not run          +5.0 / -2.8 ps
=================================  ===============  ===============
