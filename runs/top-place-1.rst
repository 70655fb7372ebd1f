===========
top-place-1
===========

The first placement of ``rsi_index`` with the eight banks as macros, from ``make top-place`` with 8
threads. The banks are read through views written from the placed bank (``bank-place-1``), so the
bank timing at the top is an estimate until the bank is routed. Synthesis (``top-synth-1``) gave
27,397 standard cells and 5,668 flip-flops against the planned 15,000 cells.

The die is 570.24 x 285.12 um. Banks sit in R0 north of the spine and MX south of it, bank b in
column b/2, north for even b. Channels are 10.368 um, a multiple of the 0.432 um that keeps the
banks on the site grid and their pins on M5 tracks. The spine is 51.84 um, which holds the 855
wires that cross the middle channel on M4 and M6 with half the tracks left to the spine's own
logic (49.95 um needed).

.. image:: top-place-1.png

Figures at SS in ``func``, ideal clocks, placement-stage wire estimates::

    worst slack max -75.4
    tns max -1514.9
    sketch inputs: worst slack 225.0 ps, target 50 ps
    sk_ready: worst slack 250.0 ps, target 50 ps

The worst path runs from ``u_rank/out_info`` through the update unit's release into the tracker
compare, the issue decision and the D pin of ``u_intake/sk_ready``: about 25 logic levels and
250 um of wire from the centre to the west end. The release bypass let a waiting sketch issue in
the same cycle as the update that freed it. The next path, head register to tracker compare to
issue, was about -70 ps.

Fix: the tracker's compare now reads the registered busy bits, so a waiting sketch issues one
cycle later. The bench still passes all twelve runs, and the workload rate moves from 1.60 to 1.64
cycles per sketch. The effect on placed timing is recorded in the next run.

Not run: clock tree, routing, hold, IR drop, mode ``shift`` (``scan_en`` is held at 0 during
placement, so shift paths are not repaired at the top yet).
