=========
top-cts-3
=========

The top placed and taken through its clock tree on bank views written from the clock tree stage
of the bank with copied clock gates (``bank-route-4``, insertion delay 330.0 ps at SS with
placement-stage wire estimates). The top's own gates were copied for groups of registers over
60 um (25 of 36 gates split, 45 copies). The outline was still that of the 52% bank, and the
``scan_en`` bound of one scan period was in place.

Placement ended at a worst slack of -35.7 ps and a TNS of -0.19 ns at SS with ideal clocks. The
sketch link kept +174.8 ps at its inputs and +196.5 ps at ``sk_ready`` against the 650 ps budget.

The delay line now gives back buffers, and settled in three corrections::

    clock: banks' registers 155.0 ps after the top's, delay line of 0 buffers
    clock: banks' registers -96.1 ps after the top's, delay line of 8 buffers
    clock: banks' registers -44.7 ps after the top's, delay line of 5 buffers
    clock: banks' registers 6.5 ps after the top's, delay line of 2 buffers

After repair, at placement-stage estimates::

    worst slack max -113.1
    worst slack min -93.5
    tns max -323.0

Both misses come from the clock gates. The worst setup path ends at the enable of the intake's
head gate, whose clock pin the tree reaches at 301 ps while the tracker register that launches
the enable is clocked at 603 ps::

     69.7  602.4 ^ clkbuf_leaf_51_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
      0.7  603.1 ^ u_tracker/busy[26]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    ...
     19.3 1301.6 ^ u_intake/u_head_gate/u_icg/CLK (ICGx3_ASAP7_75t_R)

The worst hold path is a shift path from a register behind a tracker slot gate, clocked at
251.6 ps at FF, into an ungated register clocked at 404.2 ps. The tree builder put seven delay
buffers ahead of the ungated registers' tree and balanced the gated branches against it only
roughly (setup skew 428.5 ps in ``report_clock_skew``), and hold repair could not make up 150 ps
on a scan path.

Changes for the next run (``top-cts-4``): a gate is also split when it clocks more than 20
registers, so that each copy drives one cluster of its own; after the tree is built, each gate
whose registers arrive more than 10 ps ahead of the median is driven by a buffer of its own
from the tree net that puts its registers at the median, which also clocks the gate as late
as that.

Not run: routing, extraction, the routed bank views.
