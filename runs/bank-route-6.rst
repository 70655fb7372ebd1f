============
bank-route-6
============

The bank with one free site on each side of every cell (placement, clock tree and routing
repair), timing-driven placement at 0.50 of the padded area (0.42 unpadded), and 40% of M2 and
M3 kept in reserve in global routing instead of 25%. The routing stages ran from a copy of the
committed route script that differs only in the paths of the files it sources. The run was still
in detailed routing when the session ended.

Clock tree stage, placement-stage estimates: median register 283.2 ps, 1,287 hold buffers, setup
+11.8 ps, hold +5.5 ps. Global routing took 29 s without overflow (M2 51.7%, M3 58.9%, M4 38.6%,
M5 30.4%, M6 18.8% of the derated tracks); more of the wire now runs on M4 and M5. Before
repair the worst slack was -46.2 ps (-306.8 ps in ``bank-route-5``), and after repair::

    [INFO RSZ-0032] Inserted 142 hold buffers.
    worst slack max 9.4
    worst slack min 6.6
    tns max 0.0

Detailed routing, against ``bank-route-5``:

=========  ======================  ======================
Iteration  bank-route-5            bank-route-6
=========  ======================  ======================
0          24,157 (40 min)         17,731 (35 min)
1          5,802 (59 min)          3,319 (56 min)
2          4,845 (54 min)          running
=========  ======================  ======================

After the second iteration the faults were still mostly M3 metal spacing (690) and M2
end-of-line keep-out (450). Not run: the rest of detailed routing, extraction, GDS, views,
sign-off.
