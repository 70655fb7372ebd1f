============
bank-route-7
============

The placement and clock tree of ``bank-route-6``, routed again with fill and decap cells placed
after detailed routing instead of before it, as in the stock flow. Global routing repeated
``bank-route-6`` exactly (before repair -46.2 ps, after repair setup +9.4 ps, hold +6.6 ps,
TNS 0), which again shows that the stages repeat at a fixed thread count.

The first iteration of detailed routing ended with the same count as before::

    [INFO DRT-0199]   Number of violations = 17737.
    [INFO DRT-0267] cpu time = 04:44:49, elapsed time = 00:37:59

    Viol/Layer     M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl       0      0      0      0      0    421      0    520      0     42      0
    EOL             0      0    546      0    171      0    203      0     63      0      2
    Metal Spacing 283      0    346      0   1861      0   1320      0    652      0     53
    Recheck         5      0   1677      0   1172      0    500      0    187      0     17
    Short           0      1   1038     43    397     14    768     57    375     10     45
    eolKeepOut      0      0   2883      0    723      0   1012      0    324      0      6

The fill cells were not the cause (17,737 against 17,731). The run was stopped after the first
iteration. The faults spread over M2 (6,490, most of them end-of-line keep-out and rechecks), M3
(4,324) and M4 (3,803), with 941 cut-spacing faults on V3 and V4. M3 and M4 and their cuts are the
layers that the bank's supply grid crosses with a V2 to V4 stack from every M5 strap to every rail.
With M5 straps every 5.4 um (VDD and VSS side by side) that is a column of stacks every 2.7 um
across the whole bank, about 12,000 stacks (the platform's stock grid has the same pitch). The
rails' own drop between straps is in the microvolts at the bank's current, so the next run
(``bank-route-8``) tries M5 straps every 10.8 um and keeps the M6 straps, which are the bank's
supply pins, as they are. This addresses the M3, M4 and cut faults only if they stand beside the
stacks, which this run could not show: detailed routing now also writes its fault report after every
iteration, so that the faults can be located while it runs.

Not run: the rest of detailed routing, extraction, GDS, views, sign-off.
