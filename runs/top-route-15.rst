============
top-route-15
============

The top's new last stage (``flow/scripts/fast_repair.tcl``) in the clean-checkout
``make -j2 signoff`` (release clone at commit ``acc24b8``), on the reconnected database of
``top-route-14``, followed by the final and GDS stages. The stage reads the FF views alone, the
extraction of the open-net check and then the constraints, as sign-off does, buffers every port
that meets logic and repairs hold to 2 ps.

Its first two runs were stopped. The first read the constraints before the extraction, took a
reference register 20 ps earlier than sign-off's and found 291 hold misses down to -23.3 ps. The
second left out the repair stage's 10% fast count of the bank arcs and found 258 misses with the
same worst slack, so the count was not the cause. With the extraction read first, the stage reads sign-off's
figure exactly::

    worst slack min -3.8
    port buffer: ahb_hreadyout
    port buffer: ahb_hresp
    port buffer: scan_mode
    3 port buffers
    [INFO RSZ-0046] Found 28 endpoints with hold violations.
        final |       0 |      27 |            0 |    +0.0% |   2.291 |   0.000 | u_rank/stage1_key[62]$_DFF_P_/D
    fast repair: 30 cells added or changed, 60 nets routed again

``scan_mode`` meets the two reset synchronizers' bypass gates directly. Sign-off did not report
it, but it falls under the same rule. Detailed routing converged in 6 passes and 51 minutes at 8
threads (545, 529, 529, 2, 2, 0), left no net without its wire, and the stage ended at 15:31.
The final stage then read::

    worst slack max 17.6
    worst slack min 2.3
    tns max 0.0

The final stage reads the constraints before the extraction, so its hold figure rests on another
reference register than sign-off's.

.. image:: top-final-9.png

=====================  ============================  ============================
Figure                 top-route-14                  top-route-15
=====================  ============================  ============================
Hold at FF, sign-off   -3.8 ps (``top-signoff-10``)  +2.3 ps (``top-signoff-11``)
Hold, final stage      +0.4 ps                       +2.3 ps
Setup, final stage     +17.6 ps                      +17.6 ps
Port buffers           none                          3
Cells added            none                          30 (27 hold, 3 port buffers)
Router faults          0                             0
=====================  ============================  ============================
