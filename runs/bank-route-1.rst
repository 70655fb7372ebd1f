============
bank-route-1
============

The first bank run past placement: clock tree, then global route with repair. It was stopped
during hold repair after global route and decided the placement change of ``bank-route-2``.

The clock tree stage gave, at placement-stage wire estimates, a register clock spread of 130 to
303 ps, a worst setup slack of +9.7 ps and a worst hold slack of +6.4 ps after 1,485 hold buffers.
Ordering each scan chain by clock leaf had cut the hold buffers from 5,755 (chains in placement
order) to 1,485. Global routing then needed 46 extra rip-up iterations before it ended without
overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          1711317        683276           39.93%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 478005 um

With the routed wires the timing fell apart. Before repair the worst setup slack was -507 ps
(-634 ps in a separate session), hold -181 ps on 5,209 endpoints, and the register clock spread
grew to 141 to 440 ps::

    46.2  602.4  251.5  581.0 ^ u_queue.g_entry[2].g_way[2].stored_row[60]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          223.1   74.2  292.4 ^ u_queue.g_entry[2].stored_bucket[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

A row-image register drove 46 fF, about 250 um of wire, and a leaf clock wire took 74 ps. Both are
detours around the congestion that the extra iterations cleared, not long direct connections: the
placement packed the queue's row images and their compare logic to the placer's 60% target
density, and the placement-stage estimate did not see the detours. Setup repair reached -63 ps,
and hold repair of the 5,209 endpoints had not finished after 30 minutes, so the run was stopped.

Fix for the next run: global placement with routability-driven inflation and a target density of
52%, close to the bank's utilization, so that the row images spread over the bank.

=====================  =============  ====================
Figure                 clock tree     global route, before
                                      repair
=====================  =============  ====================
WNS at SS (ps)         +9.7           -507
Hold WNS (ps)          +6.4           -181
Register clock (ps)    130 to 303     141 to 440
Overflow               not run        0 after 46 iterations
=====================  =============  ====================

Not run: detailed routing, final timing, shift mode.
