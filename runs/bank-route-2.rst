============
bank-route-2
============

The bank placed again at 52% target density with routability-driven inflation, after the detours
of ``bank-route-1``, then taken through its clock tree, global route with repair, and the start of
detailed routing. Detailed routing was stopped in its second iteration, so this run has no routed
database, GDS or sign-off figures.

.. image:: bank-route-2.png

The picture is the global-route congestion map. The logic still gathers towards the pin edge in the
south, where every port of the bank is, and the two northern corners beside the SRAM stacks stay
nearly empty. The densest area is the band between the SRAM stacks and the pins.

Global routing now needed 2 minutes 36 seconds instead of 9 minutes 37, again ended without
overflow, and used 42.8% of the resources with 494,974 um of wire. The clock tree stage was clean at
placement-stage estimates (setup +10.0 ps, hold +8.0 ps after repair). After global routing the
timing was far off again::

    [INFO RSZ-0094] Found 2710 endpoints with setup violations.
         0* | ... | -449.977 | ...
      final | ... | -313.304 | ... |     90 | scan_out[2]
    [INFO RSZ-0046] Found 1742 endpoints with hold violations.
         0 | ... | -568.043 | -210619.031 | u_queue.g_entry[4].g_way[2].stored_row[29]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -327.1
    worst slack min -484.5

Three causes are read from the paths:

- ``scan_en`` was timed at the function clock in the flow. Hold repair at the clock tree stage had
  put buffers into its tree, and after global routing its path to the scan enable pins took 1.5 ns
  (``hold7388`` alone 111 ps). It is static in function mode and sign-off times it only in shift
  mode, so the flow now bounds its paths by one 10 ns scan clock period and keeps the shift
  paths' hold repair.
- Reordering the chains by clock leaf moved the last flip-flop of chain 2 away from its
  ``scan_out`` pin (-313 ps against the 550 ps output budget). The reorder now keeps the last
  flip-flop of the placement order at the end of the chain.
- Shift paths between flip-flops on far-apart leaves lost up to 568 ps of hold after routing,
  which repair could not mend. These are left for the next run to read again once ``scan_en`` no
  longer distorts the repair.

Detailed routing ran 25 minutes for its first iteration and ended it with 21,349 violations. It
was stopped because timing was far from met, which is the condition for starting it.

=======================  ============  ============
Figure                   bank-route-1  bank-route-2
=======================  ============  ============
Global routing time      9 min 37 s    2 min 36 s
Wire length (um)         478,005       494,974
Setup before repair      -507 ps       -450 ps
Setup after repair       -63 ps        -327 ps
Hold after repair        not reached   -485 ps
=======================  ============  ============

Not run: final extraction, GDS, views, sign-off, mode ``shift``.
