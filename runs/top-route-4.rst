===========
top-route-4
===========

The top of ``top-route-3`` built again from the floorplan with the south pins on every fourth free
M7 track within 60 um of the die centre, instead of on consecutive tracks within 24 um. Placement and
the clock tree changed with the pins::

    worst slack max -1.9         (clock tree, after repair)
    worst slack min -76.3
    tns max -1.9
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold misses are again the sketch-link inputs (``sk_valid`` into ``u_intake/sk_ready`` -76.3 ps,
``u_intake/ev_sketch`` -74.4 ps, ``u_intake/write_pointer`` -53.4 ps), as in ``top-cts-6``.

Global routing failed with five times the overflow of ``top-route-3``::

    M2             1051052        330823           31.48%             3 /  0 / 3635
    M3             1351526        229335           16.97%             0 /  3 / 2257
    M7              732306          1580            0.22%             0 /  2 / 176
    Total          6126696       1144479           18.68%            11 /  8 / 7712
    [ERROR GRT-0116] Global routing finished with congestion.

The 6,895 congested gcells now cover x = 200 to 400 um and y = 0 to 50 um, over the two middle south
banks, and the nets named are scan (6,474 mentions) and AHB-Lite pin nets. Most of the overflow sits
on M2 and M3, which the bank's abstract blocks there, so the router had no legal way out of those
gcells. Spreading the pins did not give the nets a way out. They must leave the pin sideways, or
climb over a bank to the spine on M7 alone, and over the banks M7 is the only open layer. The old
clock-tree abstract left a band of about 1 um along the bank edge, and that band carried the jogs in
``top-route-2``.

The pin spread was taken back. What to change next: give the south pins a way into the spine that
does not cross a fully blocked bank, either by placing them in the middle channel on M3, M5 and M7,
or by keeping a routing band free between the die's south edge and the south banks.

Not run: repair, detailed routing.
