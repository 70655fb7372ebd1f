============
bank-route-9
============

The bank built by ``make`` from a clean build folder, from synthesis through detailed routing, with
the committed scripts of ``bank-route-6`` and ``bank-route-7`` (M5 straps every 5.4 um, padded
placement, fill after routing). Every stage up to global routing repeated those runs exactly::

    worst slack max -46.2        (global routing, before repair)
    tns max -284.3
    [INFO RSZ-0032] Inserted 142 hold buffers.
    worst slack max 9.4          (after repair)
    worst slack min 6.6
    Total          1929755        760736           39.42%             0 /  0 /  0

Detailed routing ran at eight threads on eight cores of its own and converged, for the first time
on this bank, in nine iterations and 3 h 56 min::

    [INFO DRT-0199]   Number of violations = 17737.
    [INFO DRT-0267] cpu time = 05:12:25, elapsed time = 00:41:41
    [INFO DRT-0199]   Number of violations = 3385.
    [INFO DRT-0267] cpu time = 08:42:14, elapsed time = 01:08:49
    [INFO DRT-0199]   Number of violations = 2548.
    [INFO DRT-0267] cpu time = 07:31:18, elapsed time = 00:59:37
    [INFO DRT-0199]   Number of violations = 171.
    ...
    [INFO DRT-0199]   Number of violations = 0.

After the third iteration the faults were mostly M3 spacing and end-of-line keep-out on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     74      0    102      0      7      0
    EOL                  0     75      0     33      0     51      0     10      0      0
    Metal Spacing      103     90      0    504      0    187      0     71      0      5
    Recheck              1    158      0    128      0     15      0      0      0      0
    Short                0     63      1    116      1     63      0      8      0      0
    eolKeepOut           0    297      0    129      0    214      0     42      0      0

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
Iteration  0       1       2       3       4       5       6       7       8
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
Faults     17,737  3,385   2,548   171     24      8       4       4       0
Minutes    42      69      60      34      9       6       4       3       9
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======

The earlier runs were stopped after one or two iterations (``bank-route-7``, ``bank-route-8``,
``bank-signoff-1``), when the count still fell by a quarter an iteration and each iteration took an
hour. The fourth iteration, where the router changes its rip-up settings, took the count from 2,548
to 171, and the rest took half an hour. The bank therefore routes clean with the committed scripts,
but only when detailed routing starts within the first hour of a working session: synthesis,
placement, the clock tree and global routing take about 45 minutes, detailed routing four hours.

The repair stage then ran on the routed bank (extraction in a session of its own, as rewritten after
``top-repair-1``)::

    worst slack max -27.2        (extracted, before repair)
    worst slack min -2.0
    tns max -76.6
    [INFO RSZ-0051] Resized 12 instances: 6 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 144 hold buffers.
    repair: 160 cells added or changed
    repair: wires of 1 unchanged nets put back
    [INFO DRT-0199]   Number of violations = 3064.
        Completing 30% with 2887 violations.

Its detailed routing walked the whole bank and ended its first iteration with 3,064 faults, most
likely where the new buffers' pins lie under existing wires, and had not finished when the session
ended. The recipe had been tried on a stock design of 441 nets only. A routed database that needs
no new cells (hold fixed at global routing with enough margin for the extraction's difference)
would avoid this.

What would shorten it: fewer faults in the first iterations. The persistent classes are M3 spacing
and end-of-line rules beside the cell pins, in the region of 40 to 74% cell density per 10 um bin
around the middle SRAM stack, while the north-east corner holds no cells. Spreading the logic into
that corner, and keeping more M3 tracks free for pin access in global routing, both attack that.

Total wire length 439,131 um, 481,605 vias.

.. image:: bank-route-9.png
   :width: 600

The routed bank without its supply nets: ways 0 and 1 at the west edge, ways 2 and 3 in the middle,
the pins along the south edge, and the empty north-east corner.

Not run: the final stage, GDS, views and sign-off of this bank, which wait for the repair stage.
