=========
top-cts-2
=========

The top placed again and taken through its clock tree, with routability-driven placement and bank
views written from the bank's clock tree stage of ``bank-route-2`` with placement-stage wire
estimates (insertion delay 347 ps at SS). These views stand in for the routed bank's, which did not
exist yet, so every bank path here is an estimate.

.. image:: top-cts-2.png

Placement (28,616 cells, 7,598 taps) gave a worst slack of -76.6 ps and a TNS of -1.48 ns at SS with
ideal clocks, against -19.0 ps in ``top-place-2``. The difference is the banks' real insertion
delay in the new views, which the ideal top clock does not match until the tree is built. The
sketch link kept its margin against the 650 ps budget: +174 ps at the inputs and +201 ps at
``sk_ready``.

The clock tree stage built the register trees, the H-tree to the bank pins and the delay line::

    clock: banks' registers 176.3 ps after the top's, delay line of 0 buffers
    clock: banks' registers -96.7 ps after the top's, delay line of 9 buffers

The first try assumed 20 ps a buffer, and the first buffer of the line drives the long wire to the
register roots, so nine buffers overshot by 97 ps, which uses almost the whole 100 ps skew budget
across the hierarchy. The line can now give back buffers as well as add them. After repair, at
placement-stage estimates::

    worst slack max -132.4
    worst slack min -100.4
    tns max -1687.2

The worst setup paths run from ``scan_en`` to scan enable pins: hold repair put buffers into the
``scan_en`` tree, because the flow times that tree at the function clock, and the tree then missed
setup at 1 GHz. ``scan_en`` switches only in shift mode, so the next run bounds its paths by one
10 ns scan clock period and keeps the shift paths' hold repair. The top's register tree is
also deep: the tree builder's own balancing buffers, six levels of tree and the delay line put the
median register at about 640 ps, which the next run must shorten before the delay line is set.

Not run: routing of the top, the routed bank views, extraction, static IR drop, mode ``shift``.
