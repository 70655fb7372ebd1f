=====
eco-1
=====

The first run of the ECO revision's script (``make eco``) on the routed base of ``top-route-6``.
The script moved the 66 result-link pins to M7 tracks on the north edge's east half and destroyed
their wires, then stopped inside the setup repair::

    [INFO RSZ-0034] Found 68 slew violations.
    [INFO RSZ-0039] Resized 64 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
    [INFO RSZ-0094] Found 24 endpoints with setup violations.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

With incremental global routing open, the repair asked for the global route of a moved pin's net,
whose wire the script had destroyed and which had no route yet. A second try without buffering and
cloning (``-skip_buffering -skip_gate_cloning``) stopped with the same error at the same point, so
the moves that remain (buffer removal, sizing, threshold swaps, pin swaps) ask for it too. The
script must route the moved nets globally before its repair.

Before the repair, on placement parasitics, the revision's worst path is ``res_ready`` into the
enable of the result output gate, -198.2 ps against the revision's 550 ps::

    550.0 1096.5 ^ input external delay
     97.2 1193.7 ^ res_ready (in)
     77.3 1271.0 ^ u_result/hold22496/Y (BUFx2_ASAP7_75t_R)
     49.1 1320.1 ^ u_result/hold22990/Y (BUFx2_ASAP7_75t_R)
     ...
     17.8 1497.3 ^ u_result/u_out_gate/u_icg_split2/ENA (ICGx3_ASAP7_75t_R)
    -91.6 1299.1   library setup time

Three things add up: the base's hold buffers on ``res_ready`` (126 ps), the clock gate's setup
time (91.6 ps), and the gate's clock pin at 420.8 ps, 125.7 ps before the reference register from
which the budget counts (546.5 ps). The hold buffers can go once the pin is 125 um from the register, and the gate needs a later
clock. Neither was tried in this session, so the revision has no database, and its
sign-off did not run.
