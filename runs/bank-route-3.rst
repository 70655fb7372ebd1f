============
bank-route-3
============

The bank again from placement, with ``scan_en`` held during global placement and bounded by one
10 ns scan clock period afterwards, and with the scan chains keeping their last flip-flop beside
the output pin. The run was still in repair after global routing when the session ended, so only
the figures below exist.

Placement and the clock tree improved. Timing-driven placement no longer saw the unbuffered
``scan_en`` net (worst slack +0.1 ns during placement instead of -1.0 ns), and the clock tree stage
ended at placement-stage estimates with::

    clock: median register arrival 278.8 ps
    [INFO RSZ-0032] Inserted 1576 hold buffers.
    worst slack max 12.4
    worst slack min 6.3

Global routing needed its extra rip-up iterations again and took 14 minutes 12 seconds before it
ended without overflow (42.8% of the resources). The first setup figure on routed parasitics was
worse than in ``bank-route-2``::

    [INFO RSZ-0094] Found 2494 endpoints with setup violations.
           0* | ... | -1061.666 | -43626.1 | -373568.6 | 2494 | u_queue.g_entry\[6\].g_way\[...

So the detours around the congested band between the SRAM stacks and the pin edge, not
``scan_en``, decide the bank's routed timing. Spreading by target density and routability
inflation (+0.14% of cell area in ``bank-route-2``) is not enough. Work for the next run: read the
congestion map of this run with the paths, and place the queue's row images against the
routing demand of their forwarding and compare logic rather than against the pin edge.

Not run: repair after global routing to its end, detailed routing, extraction, GDS, sign-off.
