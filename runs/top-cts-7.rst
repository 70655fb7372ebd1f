=========
top-cts-7
=========

A trial of the top's clock tree and global routing on the design after commit ``0d7f2a7``, in a
folder of its own, from the placed top of the clean-checkout run (``top_place.tcl`` on commit
``64ca348``: WNS -0.9 ps, sketch inputs +16.3 ps at the revision's 650 ps with ideal clocks). It
was run while the bank's repair stage was still routing, to see the sketch link and the shift-mode
timing of the changed design before the top's own stages reach them. The clock tree was built
twice, on the bank's early views and on views written from the bank's routed database before its
repair stage (insertion 260.5 ps at SS), and global routing followed the first. Neither database
is the one that ``make`` builds, because the bank's final views differ.

Both trees gave the same figures, so the top's balance does not depend on the bank view beyond the
insertion that the delay line absorbs::

    clock: 360 link registers, 0 more than 30 ps after the mean of 669.4 ps, mean now 669.3 ps
    [INFO RSZ-0032] Inserted 1764 hold buffers.
    worst slack max -33.1
    worst slack min 1.7
    tns max -226.4

The worst setup paths are the sketch link at the flow's 650 ps: ``sk_valid`` into
``u_intake/write_pointer`` (-33.1 ps), which hold repair had given five buffers, and ``sk_valid``
into the entry clock gates (-19.2 ps). After global routing and its repair the gates' enables are
the worst paths (-43.2 ps, TNS -512.4 ps, hold +8.0 ps, no overflow). Their logic is three cells
(86 ps at SS), and the gates are clocked 209 ps before the mean arrival that the budget counts
from, with 68 ps of setup time, so the enable has about 50 ps at 650 ps. The base's budget is
600 ps, and the revision's script gives each half column of these gates an AND3 of its own.

Timing of the tree database one corner at a time, as sign-off does (FF alone, placement
parasitics, parasitics estimated before the constraints are read)::

    func   worst hold +1.0 ps (sk_valid to u_intake/entry_valid[0])
    shift  worst hold +1.0 ps (the same path), scan_en to u_core_reset_sync/u_sync/first_stage SE +9.1 ps
    shift  worst setup +679.9 ps (the crossing bound into u_config_core/snap_value)

The flow's own two-corner session reads +1.7 ps. A first single-corner reading, with the
constraints read before the parasitics were estimated, chose a different register as the
reference of the port budgets and read -18.2 ps. The clock-tree stage reads the constraints
after its parasitics are estimated, so that reading was an error of the trial. The global-route
stage reads them before, and on the routed trial database the register that it chose lies 4.0 ps
later at SS than the one chosen with parasitics (late arrivals 706.3 and 702.3 ps), which makes its
sketch-link setup 4 ps pessimistic. No flow change followed from this run.

=====================  =================  =================
Figure                 tree, early views  global route
=====================  =================  =================
WNS at 650 ps, SS      -33.1 ps           -43.2 ps
TNS at SS              -226.4 ps          -512.4 ps
Worst hold             +1.7 ps            +8.0 ps
Hold buffers           1,761              208 more
Overflow               not run            0
=====================  =================  =================

Not run: detailed routing, extraction and sign-off of this trial.
