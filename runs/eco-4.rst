=====
eco-4
=====

Trials of the revision's script after the base change of ``top-route-11``, first on a copy of the
routed base of ``top-route-10`` and then on ``top-route-11`` itself, each ending after incremental
global routing unless stated otherwise. They found why the moved result nets could not be routed
and removed a new GRT-0703 stop.

Enable path
===========

With the result output registers hung straight on eight copies of their gate (``top-route-11``),
the clock tree database read ``res_ready`` into the gates' enable at -208.7 ps before repair and
-12.6 ps after it, on placement parasitics with the revision's 550 ps. The base's four hold
buffers on ``res_ready`` then cost about 30 ps, and the script now removes them before repair::

    550.0 1157.2 ^ input external delay
    107.5 1264.7 ^ res_ready (in)
     30.3 1295.0 ^ u_result/hold20645/Y (BUFx12f_ASAP7_75t_SL)
     ...
      3.2 1404.2 ^ u_result/u_out_gate/u_icg/ENA (ICGx3_ASAP7_75t_R)
    -65.9 1391.6   library setup time
          -12.6   slack (VIOLATED)

A figure of +17.3 ps after their removal, quoted in the commit that removed them, came from a
trial whose removal command took every buffer of the design out (RSZ-0026, 8,316 buffers) and is
void. The script removes them by connecting each buffer's loads to its input net. The first try
stopped in repair with ODB-0370,
because the base keeps its clock cells out of repair and the repair had to buffer the enable net
of the eight gates. The gates now leave that set for the revision's repair. ICG cells are not in
the repair's cell list, so they keep their size and place.

Routing the moved nets
======================

On the copy of ``top-route-10`` the script ran through global routing and into detailed routing,
which read 18,292 faults after its first pass (shorts on M2 to M6 in the main). The global guides
of the 67 moved nets had 3,828 boxes on M2 to M6 over the banks: ``res_data[0]`` ran west along
the north edge over ``g_bank[6]`` to the channel at x = 460 um, down the channel and back east
along the spine. Two causes stood behind it:

- The base's M7 blockage over the north-east banks, which keeps them free of top signals, was
  still in place.
- With the blockage removed the guides did not change. The global router's grid showed all 9 M7
  tracks of every gcell over every bank as used, and removing the bank abstract's obstructions
  changed no layer's resources, so the router blocks every layer over a block's outline. With
  the bank master typed as a core cell while the grid was built, the M7 resources grew from
  945,386 to 4,447,797 and M1 to M6 stayed blocked by the obstructions.

The script now removes the blockages and types the bank as a core cell only while the router
builds its grid. The guides over the banks on M2 to M6 then fell to 208 boxes in 37 nets, where
the nets jogged on M6 to a neighbouring gcell column. With the pins on every fourth free track
and at least 0.8 um from the M7 straps, 9 boxes in 3 nets remained, and the first pass of detailed
routing read 1,247 faults (that trial was stopped after it).

GRT-0703 on the new base
========================

On ``top-route-11`` the repair stopped again with GRT-0703 at the first move of setup repair. The
pins had moved with their old wires kept, as in ``eco-3``, and the move that stopped was a buffer
removal, which joins two nets under an old wire that misses the joined pins. The script now moves
the pins and removes the moved nets' wires before the global router starts, and setup repair keeps
its buffers (``-skip_buffer_removal``). The repair then ran through::

    revision: 4 buffers removed from res_ready
    revision: 2 M7 blockages removed
    [INFO RSZ-0040] Inserted 3 buffers.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    revision: 96 of 37336 cells added or changed, 18 of them moved (limit 3%: 1120)

Setup repair ended at -1.2 ps on placement parasitics, at the sketch link's enable gates in the
intake. After the new cells were legalized the same estimate read -16.2 ps on the enable path::

    550.0 1161.5 ^ input external delay
     99.2 1260.7 ^ res_ready (in)
     35.6 1296.2 ^ u_result/wire22028/Y (BUFx16f_ASAP7_75t_SL)
     23.4 1319.7 v u_result/_2433_/Y (NOR2x2_ASAP7_75t_SL)
     37.9 1357.6 v u_result/_2434_/Y (AO21x2_ASAP7_75t_SL)
     18.5 1376.1 ^ u_result/_2435_/Y (INVx5_ASAP7_75t_SL)
     20.6 1396.7 ^ u_result/u_out_gate/u_icg_split6/ENA (ICGx3_ASAP7_75t_R)
    -77.2 1380.5   library setup time
          -16.2   slack (VIOLATED)

The gate's clock pin switches at 487.6 ps against the reference register's 611.5 ps (early and
late arrival at SS). Of these 124 ps, 71 ps are OCV on the clock path, since the gate's late
arrival is 558.9 ps. The
first 99.2 ps are the input's own wire of about 125 um over the bank, which placement estimates
with the default wire RC, not the M7 of the route. No guide of a moved net lay on M2 to M6 over a
bank.

=====================================  ===========  ===========
Figure                                 eco-3        eco-4
=====================================  ===========  ===========
Enable of the result output gate,      -72.6 ps     -16.2 ps
placement estimate after repair
Cells added or changed                 152          96
Guide boxes on M2 to M6 over banks     not read     0
=====================================  ===========  ===========

The routed revision built by ``make eco`` on this script is ``eco-5``.
