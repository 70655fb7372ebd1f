============
bank-route-5
============

The bank with the changes found in ``bank-route-4``: core sized for 46% utilization
(141.3 x 123.1 um), timing-driven placement at a density of 0.42, 15% reserve on M4 to M6 in
global routing, and the clock gates copied for groups of registers within 40 um (97 gates
became 637). Taken through global routing with repair and into detailed routing.

Placement and the clock tree, at placement-stage estimates::

    clock: median register arrival 286.4 ps
    [INFO RSZ-0032] Inserted 1039 hold buffers.
    worst slack max -1.1
    worst slack min 6.8

Global routing took 1 min 26 s (15 min in ``bank-route-4``) and ended without overflow, with
M2 at 50.9%, M3 at 55.6% and M4 to M6 at 34, 21 and 16% of their tracks. The worst slack before
repair was -306.8 ps (-1,015 ps before), on a single-fanout compare net routed across the bank;
repair on the global-route parasitics then closed both setup and hold::

    worst slack max -306.8        (before repair)
    [INFO RSZ-0032] Inserted 389 hold buffers.
    worst slack max 10.5
    worst slack min 7.2
    tns max 0.0

.. image:: bank-route-5.png

The routing demand map of the global route (same panels as in ``bank-route-4``) shows the logic
spread over the whole core; M2 and M3 still carry most of the demand, M4 to M6 little.

Detailed routing is slow on this demand, and was stopped after its third iteration because it
had stopped converging:

=========  ========  ==========
Iteration  Time      Violations
=========  ========  ==========
0          40 min    24,157
1          59 min    5,802
2          54 min    4,845
=========  ========  ==========

The faults after the second iteration were mostly on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      149    172      0   1355      0    295      0     76      0      9
    Short                0    269     14    362      2    110      0     16      0      0
    eolKeepOut           0    960      0    433      0    404      0     81      0      0

M3 carries 171,000 um of the 452,000 um of wire and M2 98,000 um; M5 and M6 together carry 86,000 um.
After the third iteration the same kinds stood at about four fifths of those counts (M3 metal
spacing 1,112, M2 end-of-line keep-out 771). For the next run (``bank-route-6``): keep more of
M2 and M3 in reserve in global routing, so that the router moves long connections up to M4 to
M6, and pad the cells by a site on each side as the top does, which gives the pins room on M1
and M2.

Not run: the rest of detailed routing, extraction, GDS, views, sign-off.
