=============
bank-route-10
=============

The first ``make -j2 signoff`` from a clean clone (commit ``db49356``, later fast-forwarded to
``186402e``, which changed no file that a flow stage reads) with an empty build folder and the flow
pinned at 8 threads. The bank was synthesized, placed, given its clock tree and routed without
fault, and the run then stopped in the bank's repair stage, so no later stage of either level was
reached in it.

The floorplan and power-grid databases equal those of ``bank-route-9`` byte for byte. Placement
differs in the last step only, where detailed placement mirrors cells::

    bank-route-9   [INFO DPL-0022] HPWL after           302266.2 u
    bank-route-10  [INFO DPL-0022] HPWL after           302266.4 u

So the flow does not repeat exactly at a fixed thread count, and this bank is a new database rather
than a copy of the signed-off one. Global routing had no overflow and the repair there left setup
at +8.9 ps and hold at +6.4 ps (``bank-route-9``: -0.1 ps and +7.8 ps). Detailed routing converged
to 0 faults in 3 h 30 min::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 23:32:08, elapsed time = 03:30:29, memory = 14986.08 (MB), peak = 18007.44 (MB)

On the extracted database the repair stage found setup at -20.9 ps and hold at +1.4 ps. Threshold
swaps brought them to +11.1 ps and +8.0 ps, but 22 pins stayed above the 320 ps slew limit (worst
356.0 ps on ``_44929_/A2``), where ``bank-route-9`` had none. The buffer round added 16 buffers on
12 nets and routed 28 nets again. The detailed router started at 2,693 faults over the whole bank,
reached 2,296 after its first pass, and stopped in the second::

    [ERROR DRT-1231] Pin u_write_fifo.g_slot\[6\].record\[67\]$_DFF_P_/SE does not have access point
    Error: route_eco.tcl, 382 DRT-1231

The pin belongs to a net that the round did not touch. The repair stage now reads such pins from
the router's messages, connects their nets again, destroys their wires and routes once more, up to
three attempts. Its parsing and reconnection were tried on the pin above in a session of their own,
but no routing run has used it yet. Resumed, the run keeps every stage before the repair stage.

The repair stage prints a worst setup slack of -1155.9 ps after the swaps. A probe that ran the
stage up to the swaps and then reported the worst paths found +11.1 ps (``u_update.last_way[2]``
into a clock gate of queue entry 12), so the printed figure is not taken as a miss. Why the two
commands disagree after the swaps was not found. No layout picture was written, since
the run ended before the final stage.

=====================  =================  ==================
Figure                 bank-route-9       bank-route-10
=====================  =================  ==================
HPWL after placement   302,266.2 um       302,266.4 um
Global route, setup    -0.1 ps            +8.9 ps
Global route, hold     +7.8 ps            +6.4 ps
Detailed route         0 faults           0 faults, 3 h 30 min
Repair, after swaps    +10.2 / +7.0 ps    +11.1 / +8.0 ps
Slew misses            0                  22
Repair stage           no buffer round    stopped, DRT-1231
=====================  =================  ==================
