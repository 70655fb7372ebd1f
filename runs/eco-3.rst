=====
eco-3
=====

Three tries of the revision's repair on a copy of the routed base of ``top-route-9``, each ending
before detailed routing. They found the cause of the GRT-0703 stop of ``eco-1`` and ``eco-2``.

==========================================  ===============================================
Try                                         Result
==========================================  ===============================================
pins moved with their wires kept, repair    repair ran to its end, 15 cells changed; the
on the base's extracted parasitics          moved nets still carried their old parasitics,
                                            so the repair saw the east pins' timing
pins moved, their nets routed globally,     stopped with RSZ-0074: the global router could
repair on global-route parasitics           not build trees from the detailed wires
pins moved with their wires kept, repair    repair ran to its end, 152 cells changed (68 of
on placement parasitics                     them hold buffers), 8 moved, within the 1,125
                                            cell limit
==========================================  ===============================================

The incremental global route reads every routed net from its wires, and the scripts of ``eco-1``
and ``eco-2`` destroyed the moved pins' wires before the repair, so the first net that the repair
asked about had no segment at its pin. The script now keeps those wires until the repair has
ended and then destroys the wires of every changed net, as the base's buffer round does
(``top-route-10``). It also repairs hold.

The third try shows the revision's real limit. On placement parasitics ``res_ready`` into the
enable of the result output gate misses the revision's 550 ps by 196.5 ps before the repair and by
72.6 ps after it::

    550.0 1147.9 ^ input external delay
     50.5 1198.4 ^ res_ready (in)
     31.9 1230.3 ^ u_result/wire22110/Y (BUFx16f_ASAP7_75t_SL)
     59.4 1289.6 ^ u_result/wire2572/Y (BUFx16f_ASAP7_75t_SL)
     ...
     15.7 1371.5 ^ u_result/u_out_gate/u_icg/ENA (ICGx3_ASAP7_75t_R)
    -74.9 1298.9   library setup time

The gate's clock pin switches 194 ps before the reference register from which the budget counts
(1,403.9 against 1,597.9 ps), and the gate's setup takes 74.9 ps, so about 150 ps remain for the
wire from the north edge and three gates. The clock tree is frozen in the revision, so the base
must give this gate a later clock, or the output register an enable that needs no clock gate.
Neither is done yet, and the revision has no routed database.
