============
bank-route-4
============

Two global routes that find why the bank's setup fell apart after global routing. The first
routes the clock tree database of ``bank-route-3`` again and stops before repair; the second
routes the bank placed again with every clock gate copied for each group of its registers
(``split_clock_gates 40 8`` in placement), still in the outline sized for 52% utilization.

The first route took 14 min 58 s and read a worst slack of -1,053.6 ps before repair. Its worst path
ends at a queue way's clock gate enable, and shows three causes at once::

    17  122.7   58.3   30.1  213.9 ^ clkbuf_1_0__f_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
               828.3  279.6  493.6 ^ clkbuf_leaf_23_core_clk_regs/A (BUFx8_ASAP7_75t_L)
    ...
     1   74.4 1216.7  255.2 1360.9 ^ _41878_/Y (AO21x1_ASAP7_75t_R)
              2002.9  597.4 1958.3 ^ u_queue.g_entry[8].g_way[0].u_way_gate.u_icg/ENA (ICGx3_ASAP7_75t_R)
                     -220.7  904.7   library setup time

A clock wire of 280 ps, an enable wire of 597 ps, and the gate's setup time of 221 ps at that
slew. The 64 registers behind each of the 64 way gates are placed bit by bit beside their bit's
forwarding logic, so each gate's registers spread over the whole bank (x 6 to 132 um, y 1 to
82 um), and the placer put all 64 gates side by side at the bank's centre (x 59 to 86 um,
y 37 to 46 um). The congestion report lists the gated clock nets as the sources of every
overflowed edge there.

With the gates copied (97 gates became 624, groups of 8 to 20 registers within 40 um), global
routing took 4 min 23 s instead of 15 min, but the worst slack before repair stayed at
-1,015.2 ps. Its worst path starts at ``merge_forward[2]``, whose output net reaches four pins
within 65 um of each other and was routed through 601 guides, about 866 um of wire (93.5 fF,
822 ps of wire delay). The routing demand map (``scripts/route_demand.tcl`` and
``scripts/route_demand.py``, from the route guides) shows why:

.. image:: bank-route-4.png

Panels from left: M2, M3, M4, M5, M6, and the worst layer in each 2 um square. M2 and M3 are
full across the whole logic area, M4 in the band above the pins, while M5 and M6 stay mostly
empty and the north-east corner holds no logic at all. The global router met the demand of M2
and M3 with detours of ten times a net's span rather than with overflow.

Changes for the next run (``bank-route-5``):

- The core is sized for 46% utilization instead of 52% (141.3 x 123.1 um instead of
  132.6 x 114.5 um). 52% is the specification's limit, and the bank stays below it.
- Timing-driven placement spreads to a density of 0.42 instead of 0.52, so that the logic
  fills the northern corners.
- Global routing keeps 15% of M4 to M6 in reserve instead of 25%; they carry no pins and stayed
  three quarters empty. M2 and M3 keep 25% for pin access.
- The clock gate copies stay.
