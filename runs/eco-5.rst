=====
eco-5
=====

The revision built by ``make eco`` on ``top-route-11`` with the script of ``eco-4``. The repair and
the incremental global routing ran as in the last trial of ``eco-4`` (96 cells added or changed, 18
of them moved, no guide of a moved net below M7 over a bank). Detailed routing did not converge
and was stopped after 33 iterations, so the revision still has no routed database::

    43337. 2324. 1320. 741. 729. 728. 724. 723. 722. 721. 718. 717 ... 715. 712. 712. 712. 712.

The first pass left many faults on M7 (end-of-line and spacing, about 6,000), which the second
pass mended. From the fifth pass on the count stayed near 720, nearly all on M6 and V6::

    Viol/Layer          M2     M3     M4     M5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    190      0
    Metal Spacing        0      2      0      0      0      0      1
    Short               16     28     26     26    415      0     17

The trial on the copy of ``top-route-10`` (``eco-4``) started at 1,247 faults, so the new base, or
the moved nets' wires being taken out before the router started, adds a fault pattern of its own.
The moved nets leave M7 in the first gcell row below the north-east bank (y = 176.1 to 177.3 um),
where the bank's M5 signal pins and their wires also crowd.

A second detailed routing of the same global routing, stopped after five passes (729 faults) so
that the router wrote its report, shows where they stand. 726 of them lie over ``g_bank[6]``
mostly between x = 580 and 600 um, from the bank's top edge down to its bottom edge: 535 shorts, 422 of
them on M6, most against the bank's obstruction, and 191 V6 cut-spacing faults against the supply vias
that land the M7 straps on the bank's M6 straps. 727 name a moved ``res_data`` net, 15 of these nets
with 39 to 71 faults each. So the detailed router drops the moved nets to M6 over the bank
although no global guide of theirs lies below M7 there. The wire of ``res_data[17]`` after those five passes shows
two patterns::

    + ROUTED M3 ( 587313 301932 ) ( * 301941 )
      NEW M4 ( 587292 301932 ) ( 587313 * )
      NEW M5 ( 587292 301904 ) ( * 301932 )
      NEW M6 ( 587280 301904 ) ( 587292 * )
      NEW M7 ( 587280 301904 ) ( * 302116 0 )
      ...
      NEW M7 ( 601808 184400 ) ( * 195024 )
      NEW M6 ( 601808 195024 ) ( 601872 * )
      NEW M7 ( 601872 195024 ) ( * 200784 )
      NEW M6 ( 601808 200784 ) ( 601872 * )

At its pin the router stacks vias from M7 down to M3 over the bank, and on the way down the bank
it changes between two neighbouring M7 tracks (x = 601.808 and 601.872 um) every 5 to 11 um
through short M6 jogs. Both put shapes below M7 over the bank. Why the pin access goes down, and
what blocks each track in turn, has not been found. The pin is a 0.032 x 0.32 um M7 rectangle at
the die edge, and the net runs 14 um east of its pin, so the pin order along the edge does not
follow the registers' order either.
