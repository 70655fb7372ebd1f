============
bank-place-1
============

The first placement of ``rsi_bank`` at full size, ``QUEUE_DEPTH`` 16, from ``make bank-place``
with 8 threads. Synthesis (``bank-synth-1``) gave 26,573 standard cells and 6,418 flip-flops, of
which the signoff size check counts 23,507 logic cells with buffers and ties aside, against the
planned 24,000. The depth therefore stays at 16, since 15 or 17 move the count by about 1,100.

The outline was derived from the synthesized area: (1.24 x 4,078 um2 + 2,809 um2) / 0.52 for the
core, with the bank 18 um wider than tall so that the die comes out 2:1. That gives a core of
132.6 x 114.5 um and a die of 134.8 x 116.6 um. The SRAMs stand in two stacks at the west edge
and the middle, turned MY so that their pins face east into the logic.

.. image:: bank-place-1.png

Figures after placement, with an ideal clock, at SS in ``func``::

    worst slack max 9.2
    tns max 0.0
    worst slack min -0.4

The worst path runs from ``upd_entry_q`` through the entry select of update stage one into
``u_update.decide_hit`` (13 logic levels, two of them placement buffers on the entry-select
fan-out of 33 and 21). Utilization (cells, taps and SRAMs over the core) is 49.1%, and the SLVT
share 19.1%.

========================  ==============  ==============
Figure                    bank-synth-1    bank-place-1
========================  ==============  ==============
Standard cells            26,573          26,201
Cell area (um2)           4,078           4,550
SLVT share                25.7%           19.1%
WNS / TNS at SS           not timed       +9.2 ps / 0
========================  ==============  ==============

Not run: clock tree, routing, extraction, the fast corner and mode ``shift``. The hold figure is
before the tree and means little. The two sparse bands in front of the SRAM pin edges are kept
free during global placement for the hold buffers that the SRAM inputs will need.
