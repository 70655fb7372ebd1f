================================
Fruiteater-RSI Integration Notes
================================

Fruiteater-RSI is delivered as one hard block, ``rsi_index``, built in ASAP7 on a 2:1 die whose
size is derived in the Fruiteater-RSI Specification, section Floorplan. It contains eight copies of the hardened bank ``rsi_bank`` and 32
``fakeram_256x64`` SRAMs, so the chip sees a single macro with its own power grid up to M9. Ports,
formats and registers are given in the Fruiteater-RSI Interface Specification. Two revisions are
delivered, the base and the ECO revision, which differ only in the result link's pins and the two
links' budgets.


Clocks
======

=============  ============  =================  ==============  ===============================
Clock          Pin           Function mode      Shift mode      Relation
=============  ============  =================  ==============  ===============================
``core_clk``   south centre  1.0 GHz            100 MHz         sketch and result links
``fab_clk``    south centre  400 MHz            100 MHz         AHB-Lite, asynchronous to core
=============  ============  =================  ==============  ===============================

The two clocks have no phase or frequency relation and the block needs none. Both are root clocks at
the boundary, with no divided or generated clock. The block's clock tree is balanced to its own
clock pins, so the chip clock must arrive at the sketcher's and the delta encoder's registers within
the link budgets below. Setup uncertainty is 30 ps and hold uncertainty 8 ps for both clocks in both
modes.


Resets
======

``core_rst_n`` and ``fab_rst_n`` are asynchronous, active low, and synchronized inside the block.
Each must be held low for at least 50 ns, which is 50 ``core_clk`` or 20 ``fab_clk`` cycles. They
can be asserted and released in any order and at any time, alone or together, and both clocks must
run during the reset.

After ``core_rst_n`` rises, the banks clear for about 260 core cycles and the core fetches the
configuration, and only then does ``sk_ready`` rise. The sketcher can hold ``sk_valid`` high
throughout. The AHB slave leaves reset at the third ``fab_clk`` rising edge after ``fab_rst_n``
rises, and the master must start no transfer before that edge. ``ahb_hreadyout`` is high and
``ahb_hresp`` OKAY throughout the reset. The pin forces both through one gate each, without a
``fab_clk`` edge, and this path is bounded so that it leaves the AHB output budget outside (1.4 ns
inside the block). A register write made before a fabric reset is lost, so ``CONFIG`` must be
written again after one. The behaviour of each reset alone is given in the Fruiteater-RSI Interface
Specification, section Resets.


Pins and Budgets
================

==============  ===========================  ===========================  ==========
Interface       Base revision                ECO revision                 Clock
==============  ===========================  ===========================  ==========
``sk_``         west edge, at the spine      unchanged                    core_clk
``res_``        east edge, at the spine      north edge, east half        core_clk
``ahb_``        south edge, centre           unchanged                    fab_clk
clocks, resets  south edge, centre           unchanged
``scan_``       south edge, and north edge   unchanged                    both
                west half
==============  ===========================  ===========================  ==========

Port budgets are the external delays that the block is closed against, for input and output alike,
with ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output. They count from the mean
clock arrival at the top's own registers, as the sign-off command measures it. Counted over every
register of the hierarchy, banks included, the mean lies about 15 ps later at SS. The ECO revision
closes its sketch-link inputs against both references, with 0.0 ps to spare against the second.

=============  ===========  ==========  ============================================
Interface      Base         ECO         Time left inside the block (period - delay
                                        - 30 ps), base and ECO
=============  ===========  ==========  ============================================
``sk_``        600 ps       650 ps      370 ps and 320 ps
``res_``       450 ps       550 ps      520 ps and 420 ps
``ahb_``       1.1 ns       1.1 ns      1.37 ns
=============  ===========  ==========  ============================================

The sketch link's first input flip-flops and its ``sk_ready`` flip-flop sit within a few microns of
the west pins. The chip must deliver ``sk_data`` and ``sk_valid`` to the pins, and take ``sk_ready``
from its pin, within its share of the period. In function mode the scan pins are held idle
(``scan_en`` and ``scan_mode`` at 0). The scan inputs then keep a fifth of the period outside, and
the scan outputs, which the tester samples in shift mode only, keep a tenth (100 ps on ``core_clk``,
250 ps on ``fab_clk``), because the far banks' chain ends reach the south pins along the spine and
down the middle channel. Every output pin is constrained to at most 320 ps of transition. In shift
mode every scan pin has 2 ns outside at the 100 MHz scan clock. This includes ``scan_en``, which
is timed to every scan flip-flop and clock gate of both clocks, so it can switch between shift and
capture in any scan clock cycle.


Scan
====

The block uses full scan with muxed-D scan flip-flops, 37 chains and a shift clock of 100 MHz on
both clock pins.

=========  ============================================  =============
Chain      Registers                                     Clock
=========  ============================================  =============
0 to 31    bank b, its chain c on ``scan_in[4b + c]``    ``core_clk``
32 to 35   spine logic                                   ``core_clk``
36         AHB-Lite slave and fabric registers           ``fab_clk``
=========  ============================================  =============

``scan_en`` is the shift enable and the clock gates' test enable. ``scan_mode`` must be held at 1 for
the whole test. It routes both reset pins straight past their synchronizers, so the tester controls
the resets. Each chain runs from ``scan_in[n]`` to ``scan_out[n]`` within one clock domain. The chain
lengths are in the flow's scan report.


Hand-off Views
==============

Each revision is handed off with these views, all of ``rsi_index``:

==========  ===============================================================
View        Content
==========  ===============================================================
GDS         full layout with both bank levels and the SRAM abstracts merged
LEF         abstract with pins, obstructions and the M9 power straps
Liberty     timing model at the slow, typical and fast corners
netlist     Verilog of the routed design, banks as instances
SPEF        parasitics of the top level at each extraction corner
SDC         constraints of the ``func`` and ``shift`` modes
==========  ===============================================================

``make views`` builds them from a clean checkout through both levels into ``build/handoff``, with
the bank's own views beside them, and the ECO revision's views, constraints and script into
``build/handoff/eco``. The revision's port budgets are in its own SDC file, read after the function
mode SDC. The SRAM views are typical-only, so Liberty timing and every power figure that includes an
SRAM are estimates.


Tests
=====

=======================================  ===================================================
Command                                  What it runs
=======================================  ===================================================
``make test``                            function at both levels (lock, bench, mutants,
                                         coverage), bank placement, early checks and the
                                         floorplan check, as on every landing
``make model``                           the Murphi models of the bank and tracker protocol,
                                         outside CI (about six minutes)
``make -j2 signoff``                     both levels and the revision from a clean checkout
                                         to GDS, then the sign-off command at each level and
                                         the project's own checks on both revisions (takes
                                         hours), with a summary of every step
``make own-checks-faults``,              each own check on a deliberately bad input, where
``make scan-flush-bad``,                 it must fail
``make four-state-bad``
``make views``                           the hand-off views of both levels in
                                         ``build/handoff``
``python3 model/test_rsi_model.py``      the reference model's self-test
=======================================  ===================================================

The reference model reads sketch words in hexadecimal, one per line, and prints the result words
(``python3 model/rsi_model.py sketches.hex``). A line ``clear`` empties the index, and
``--vote-min`` sets ``VOTE_MIN``.


Open Items
==========

The design before the change of the reset and scan-enable behaviour was built by ``make`` to GDS
at both levels and in both revisions, and each gave SIGNOFF PASS (``bank-signoff-9``,
``top-signoff-9``, ``eco-signoff-4``). The current design is not signed off. This section gives
what remains.

==========  ==================================================================================
Level       Open
==========  ==================================================================================
bank        Signed off from a clean checkout (``bank-signoff-12``). Detailed routing takes about
            four hours, so the build must start early in a working session.
top         Signed off from a clean checkout (``top-signoff-11``), after a last stage on the
            routed database repaired hold with only the FF views loaded and buffered the ports
            that met logic (``top-route-15``). Flat timing of the hierarchy fails on skew (129.5 ps
            at SS inside the top, against 100 ps) and on hold at FF (-2.4 ps from bank 4 into
            the return crossbar), a miss whose cause is not yet found. Each detailed routing of the top from a
            stored database sweeps the whole die for every pass, about 20 minutes each, even for
            one net, and can take a net's wire away without counting a fault.
revision    Built to GDS on the current design (``eco-13``). The result gates now get their own
            copy of the enable logic, and setup repair ends at +12.5 ps at placement
            parasitics. Its sign-off fails hold at SS by 2.8 ps on one scan input of the
            result buffer (setup +5.0 ps at SS), a corner that the last stage, loading only the
            FF views, does not time. The last stage should time both corners with the
            extraction read before the constraints.
==========  ==================================================================================
