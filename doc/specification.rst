============================
Fruiteater-RSI Specification
============================

Fruiteater-RSI is the resemblance-sketch candidate index of the deduplicating storage controller.
For every chunk the upstream sketcher sends one sketch of three 32-bit super-features, and the index
answers the delta encoder with the best delta base among the chunks it already holds. It then records
the chunk, either by raising the weight of the base it found or by inserting the chunk as a new base.

The design is one top level, ``rsi_index``, and eight copies of one hardened partition, ``rsi_bank``.
The top holds the spine logic: sketch intake and tracker, request and return crossbars, vote counter
and ranker, update unit, result buffer and the AHB-Lite configuration block. Each bank holds one
eighth of the index in four single-port SRAMs. The design is built in ASAP7 for a 1.0 GHz core clock
at the slow corner (SS, 0.63 V, 100 C, 5% OCV) and also holds at the fast corner.

Ports, registers, formats and the outcome of colliding requests are given in the Fruiteater-RSI
Interface Specification. Integration is described in the Fruiteater-RSI Integration Notes.


Data Organisation
=================

A sketch carries three 32-bit features, the 28-bit chunk ID and four stream bits (``ADVANCE``,
``LOOKUP_ONLY``, ``FORCE_INSERT`` and ``USER``). Its layout and that of the result word are given
in the Fruiteater-RSI Interface Specification, section Formats.

Each feature selects a bank, a bucket in that bank and a tag to compare.

=========  ==========  ========================================
Bits       Field       Use
=========  ==========  ========================================
2:0        bank        one of eight banks
10:3       bucket      one of 256 rows in the bank
31:11      tag         21 bits compared against each way
=========  ==========  ========================================

A bank has 256 buckets of four ways, one ``fakeram_256x64`` SRAM per way, so the index holds
8 x 256 x 4 = 8,192 entries. A way is one 64-bit SRAM word.

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
63         valid       the way holds an entry
62:42      tag         feature tag
41:14      base        base ID (the chunk ID of the chunk that inserted it)
13:6       epoch       epoch of the sketch that inserted it
5:0        weight      reference count, 1 on insert, saturating at 63
=========  ==========  ====================================================

The current epoch is an 8-bit counter that ``ADVANCE`` raises by one, modulo 256. The epoch of a
sketch is the current epoch after its own advance. The age of a way seen by a sketch is the number of
advances since the way was inserted. The hardware computes it as (sketch epoch - way epoch) mod 256,
which is the true age because no valid way reaches age 256 (see Scrubber and Epoch Hold). A way is
LIVE for a sketch when it is valid and its age is below 128. A way that has reached age 128 is not
LIVE for any later sketch, including after the epoch counter wraps.


Sequential Semantics
====================

The index behaves as if it processed sketches one at a time, wholly, in the order it accepted them.
This is the normative rule. Every result and every index state follows from the acceptance order,
the sketches and ``VOTE_MIN``, and none depends on timing, on stalls, on the pipeline or on the
scrubber. The reference model (``model/rsi_model.py``) implements this section.

For each sketch S, in acceptance order:

#. If ``ADVANCE`` is set, the current epoch is incremented. S takes the current epoch.
#. Feature *i* is a duplicate when an earlier feature *j* < *i* of S has the same 32 bits.
   Duplicates take no further part.
#. Every LIVE way of the row (bank\ :sub:`i`, bucket\ :sub:`i`) whose tag equals tag\ :sub:`i`
   is a candidate (*i*, *w*) with its base, epoch and weight, for each non-duplicate feature *i*
   and way *w*. A sketch has at most twelve candidates.
#. The votes of a base are the number of non-duplicate features that have at least one candidate
   with that base (0 to 3).
#. The best candidate is the one with the most votes for its base, then the lowest age, then the
   highest weight, then the lowest feature number *i*, then the lowest way number *w*.
#. The sketch has found a base when a best candidate exists, its votes reach
   max(``VOTE_MIN``, 1) and ``FORCE_INSERT`` is clear.
#. The result carries the chunk ID and the four stream bits of S, and these fields:

   * ``FOUND``: S has found a base.
   * ``BASE``: the base of the best candidate when found, else 0.
   * ``VOTES``: the votes of the best candidate's base, or 0 when there is no candidate.
   * ``INSERTED``: not found and ``LOOKUP_ONLY`` clear.

#. The index is updated, unless ``LOOKUP_ONLY`` is set:

   * Found: every non-duplicate feature with a candidate of the best base bumps its row. The lowest
     way that is LIVE and holds tag\ :sub:`i` and the best base gets weight min(weight + 1, 63).
   * Not found: each non-duplicate feature, in the order 0, 1, 2, inserts into its row. The victim
     is the lowest way that is not LIVE, else the way with the largest age, then the lowest weight,
     then the lowest way number. The victim becomes {valid 1, tag\ :sub:`i`, base = chunk ID,
     epoch = epoch of S, weight 1}. A later insert of the same sketch sees the earlier ones, so two
     features in one row take two ways, and the second can evict the first when all four ways were
     inserted in the current epoch.
   * Every other feature (duplicate, not voting for the best base, or in a lookup-only sketch)
     changes nothing.

``VOTE_MIN`` is the 2-bit field of the ``CONFIG`` register, reset value 1. The value 0 acts as 1.
After a reset or a clear every way is invalid and the current epoch is 0.


Units and Pipeline
==================

==================  ===============  ================================================================
Unit                Level            Function
==================  ===============  ================================================================
Sketch intake       top, west end    input register and skid buffer at the pins, intake check, issue
Tracker             top, west end    16 slots of three bank and bucket fields, one per sketch in flight
Request crossbar    top, spine       three lookup lanes and three update lanes to the eight banks
Bank                ``rsi_bank`` x8  request queue with row images, four SRAM ways, tag compare,
                                     victim choice, same-bucket forwarding, scrubber, clear
Return crossbar     top, spine       three response lanes, AND-OR of the eight response ports
Collector           top, centre      twelve candidates of one sketch, duplicate features removed
Ranker              top, centre      all-pairs base compare, votes, best candidate (3 stages)
Update unit         top, centre      insert, bump or release for every feature, on its own lane
Result buffer       top, east end    result FIFO and output register at the result pins
Configuration       top, south       AHB-Lite slave on ``fab_clk``, registers, clock crossings
==================  ===============  ================================================================

Lane *i* carries feature *i* for lookups, responses and updates. The intake issues one sketch at a
time. Features in distinct banks are looked up in the same cycle. Two or three features in one bank
are looked up in consecutive cycles, in feature order, so a bank receives at most one lookup per
cycle. Each feature's update leaves the update unit a fixed number of cycles after its lookup left the
intake, on the same lane, and the update path to each bank has the same number of register stages as
the lookup path. A bank therefore receives at most one lookup and one update per cycle. Queue
entries, tracker slots and result FIFO places are reserved at issue, so no stage behind the intake
stalls.

Latency is counted from the edge that accepts a sketch (E0) to the edge after which ``res_valid``
first shows its result.

==========  ==================================================  ======
Edge        Register stage                                       Cycles
==========  ==================================================  ======
E0          input register at the west pins (accepting edge)     0
E1          issue, after the intake check in cycle E0 to E1       1
E2, E3      request crossbar repeaters                            2
E4          bank input register                                   1
E5          SRAM read                                             1
E6          bank response register                                1
E7, E8      return crossbar                                       2
E9          collector                                             1
E10 to E12  vote count and ranking                                3
E13         result FIFO                                           1
E14         output register at the east pins                      1
Total                                                             14
==========  ==================================================  ======

The latency limit of 16 cycles comes from the delta encoder's chunk buffer. It applies to a sketch
that meets neither a stall nor a bank conflict, as given in the Fruiteater-RSI Interface
Specification, section Links. A second feature in one bank adds one cycle and a third adds two.
Updates leave the ranker at E12 and use the request crossbar lanes.

The intake check runs in one cycle on the sketch at the head of the intake. The sketch is issued when
all of the following hold, and otherwise it waits (a stall):

====  ==========================================================================================
Rule  Condition
====  ==========================================================================================
a     no feature shares bank and bucket (11 bits) with a feature in flight (16 slots x 3), where
      a feature is in flight from its issue until the update unit issues its update
b     every bank has at least as many queue credits as the sketch has features in it
c     a tracker slot is free
d     the result FIFO has room
e     epoch hold, for ``ADVANCE`` only: advancing to N needs (N - ``scr_pass_epoch``) mod 256
      <= 128 for every bank
f     no clear and no configuration change is waiting
g     the configuration has been loaded since the last reset
====  ==========================================================================================

A bank conflict is a stall by rule a or b, or two or three features of one sketch in one bank.

Throughput
----------

The throughput limit of 2.0 cycles per sketch (Fruiteater-RSI Interface Specification, section
Links) is met with margin. The issue cost follows from the bank draw. Three features
fall in three banks with probability 42/64, in two with 21/64 and in one with 1/64, so issue takes
(42 + 2 x 21 + 3 x 1)/64 = 1.36 cycles per sketch. About 25 features are in flight over the
12-cycle tracker window, so a sketch meets rule a with a probability of about
3 x 25/2048 = 3.7% and then waits about half the window, which adds about 0.2 cycles. The
expected rate is therefore about 1.4 to 1.6 cycles per sketch. Each bank sees about 0.25 lookups and
at most as many SRAM writes per cycle, so its SRAM port is at most about half busy. A queue entry is
held about 13 cycles from lookup to write, so a bank uses about 3 of its 16 entries on average.


Bank
====

A lookup at the bank pins in cycle c allocates a queue entry and reads the bucket from all four
ways. The response leaves the pins in cycle c + 3 (``BANK_LATENCY``) with the hit mask and the base,
epoch and weight of every way. The hit mask marks the ways that are LIVE with respect to the sketch's
epoch (``lkp_epoch``) and hold its tag. The entry keeps the bucket, the tag and a row image of the
four ways until its update arrives. The bank obeys these ordering rules:

* The response reflects every update that was at the pins in cycle c or earlier and none after it.
  An update and a lookup in the same cycle are taken update first.
* Every modification of a bucket is applied at once to the row image of every live entry of that
  bucket, including entries whose SRAM read is still in flight, where it is merged over the
  returning data. A new lookup takes the ways from a live same-bucket entry in place of SRAM data
  where that entry holds them.
* A release frees its entry at once. An insert chooses its victim on the entry's current row image
  by the rule of Sequential Semantics, with ages taken against ``upd_epoch``, writes it into every
  same-bucket image and queues an SRAM write of that way. A bump finds the lowest way LIVE with
  respect to ``upd_epoch`` that holds the entry's tag and ``upd_base``, raises its weight in every
  same-bucket image and queues the write. A bump that finds no such way acts as a release.
* The SRAM port serves the lookup read first, then queued writes, oldest first and one per cycle,
  then the scrubber. A queued write frees its entry when it is written.
* At most two entries are freed per cycle (one release and one write). ``crd_count`` reports the
  number in the same cycle.

The tracker keeps a later sketch's lookup of a bucket from reaching the bank before the earlier
sketch's update of that bucket. The forwarding therefore serves two features of one sketch in one
bucket, an update and a lookup that meet in the same cycle, and entries that still wait for their
SRAM write when a new lookup of their bucket arrives.


Scrubber and Epoch Hold
=======================

Each bank has a scrubber that uses the SRAM cycles left idle by lookups and writes. It reads rows 0
to 255 in order and clears every valid way whose age against ``scr_epoch`` is 128 or more. The top
drives ``scr_epoch`` with the epoch of the oldest sketch in flight, or with the current epoch when
no sketch is in flight. The clear of a row is dropped, and the row read again, when the bucket has a
live queue entry at read time or gets one before the clear is written. A pass is complete when all
256 rows have been scrubbed, and the bank then shows on ``scr_pass_epoch`` the ``scr_epoch`` it
sampled when that pass began. A clear counts as a completed pass.

The intake holds a sketch with ``ADVANCE`` that would take the epoch to N until every bank shows
(N - ``scr_pass_epoch``) mod 256 <= 128.

No age wraps. The reference epoch is non-decreasing, because sketches leave flight in acceptance
order. A pass that began at P reads every row against a reference of P or later, so after the pass
no way inserted before the row was read has an epoch below P - 127. Ways inserted later carry the
epoch of a sketch in flight at or after the start, which is P or later. The next advance to N needs
N <= P + 128, so every valid way is at most 255 advances old for every sketch, and the 8-bit
difference gives its true age.

Scrubbing never changes a result. A cleared way was at least 128 advances old against the oldest
sketch in flight. Every sketch that can still read or update its row is that sketch or a later one,
so for all of them the way was already not LIVE. Candidates, bumps and victim choice treat a way that
is not LIVE exactly as an invalid one. The drop-and-retry rule keeps a scrub clear from landing on a
way that an insert or bump has written after the scrubber read the row.

At full load about half of the SRAM cycles are idle, so a pass takes about 512 cycles. The hold
stays inactive while the epoch advances fewer than 128 times per pass, that is, less often than about
once every four cycles.


Clear
=====

After the bank reset is released, and on every ``clr_req`` pulse, a bank writes all four ways
invalid in each of its 256 rows, all ways in parallel, in 256 cycles. ``clr_busy`` is high for the
duration, and the top issues no lookup or update while any bank is busy. The intake raises
``sk_ready`` for the first time after a reset only when the clear has finished and the configuration
has been fetched.

A clear by register (``CONTROL.CLEAR``) stops issue as soon as the core takes it. Sketches already
accepted wait. When no sketch is in flight the top pulses ``clr_req`` to all banks, resets the current
epoch to 0, and resumes issue when every ``clr_busy`` has fallen. The waiting sketches are then
processed against the empty index.


Clocks, Resets and Modes
========================

============  ============  ======================  ===========  ==============================
Clock         Port          Function mode           Shift mode   Domain
============  ============  ======================  ===========  ==============================
core clock    ``core_clk``  1.0 ns                  10 ns        index logic and every bank
fabric clock  ``fab_clk``   2.5 ns, asynchronous    10 ns        AHB-Lite slave and registers
============  ============  ======================  ===========  ==============================

The modes are ``func`` and ``shift``. Setup uncertainty is 30 ps and hold uncertainty 8 ps in both.
Skew across the hierarchy is limited to 100 ps.

Both resets (``core_rst_n``, ``fab_rst_n``) are asynchronous and active low at the pins. Each is
synchronized into its own domain by two flip-flops, for assertion as well as release, so a link
output changes only at a ``core_clk`` edge. Every other flip-flop has a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous one. The core reset reaches the banks through a pipelined
reset tree along the spine, and each bank registers it once more inside. Within four ``core_clk``
edges after ``core_rst_n`` falls, ``sk_ready`` and ``res_valid`` are low. Configuration crosses from
``fab_clk`` to ``core_clk`` through a request and acknowledge handshake with held data, and the
snapshot registers return through a second handshake. Each handshake is also cleared by the other
domain's synchronized reset, so a reset of one domain alone leaves neither side waiting. The effect
of each reset alone and the minimum reset length are given in the Fruiteater-RSI Interface
Specification, section Resets.

Full scan uses muxed-D scan flip-flops. ``scan_en`` is the shift enable and the test enable of every
clock gate. ``scan_mode`` is static in test and bypasses both reset synchronizers. Clock gates are
ASAP7 ICG cells instantiated through the wrapper ``rsi_clock_gate``, with the synchronous reset ORed
into the enable so that gated registers reset. Synthesis infers no clock gates.

There are 37 chains, each within one clock domain: four in each bank, four for the top's
``core_clk`` registers and one for its ``fab_clk`` registers. The top RTL wires the bank chains
straight to ``scan_in`` and ``scan_out``, and the flow stitches the top's chains. The chain order on
the pins is given in the Fruiteater-RSI Integration Notes, section Scan.


Floorplan
=========

The die is a 2:1 rectangle. Four banks stand in a row north of a horizontal spine and four south of
it. The north row is placed in R0 and the south row in MX, so that every bank's pin edge faces the
spine. Neighbouring banks are separated by 10 um channels (limit 12 um). Data flows west to east
along the spine: intake at the west end, request repeaters at the column boundaries, collector,
ranker and update unit at the centre, result buffer at the east end. The configuration block sits at
the south centre.

The bank outline is sized for 52% utilization after routing, where utilization counts standard
cells, taps and macros over the core area. Scan, hold buffers at the SRAM pins, the clock tree and
repair add 8 to 24% to the synthesized cell area, and the outline allows for the upper figure. A
bank w wide and h high keeps the die 2:1 with a 51 um spine and 10 um channels when
4w + 30 um = 2 (2h + 51 um), that is, w = h + 18 um.

====================================  ==============================  ==============================
Quantity                              Plan                            First synthesis
====================================  ==============================  ==============================
synthesized cell area A               24,000 x 0.135 um2 = 3,240 um2  28,290 cells, 4,268 um2
cells and taps after routing          1.24 A = 4,018 um2              1.24 A = 5,292 um2
SRAMs, 4 x 16.72 um x 42.0 um         2,809 um2                       2,809 um2
core area at 52%                      6,827 um2 / 0.52 = 13,128 um2   8,101 um2 / 0.52 = 15,579 um2
bank outline, w = h + 18 um           124 um x 106 um                 about 135 um x 117 um
die, 4w + 30 um by 2h + 51 um         526 um x 263 um                 about 570 um x 285 um
====================================  ==============================  ==============================

The plan's outline corresponds to an average synthesized cell of 0.135 um2. The first synthesis of
the bank (``QUEUE_DEPTH`` = 16, before scan insertion) averages 0.151 um2 over 18% more cells, so the
floorplan takes its outline from the measured area. The spine height of 51 um makes the die 2:1. The
crossbars need about 900 horizontal wires across the centre of the spine, and M2, M4 and M6 offer
1,417 + 1,063 + 797 = 3,277 tracks in 51 um (pitches 36, 48 and 64 nm), of which about 3,000 are
usable.

Inside a bank the four SRAMs stand in two stacks of two, with their pins facing the logic, and the
queue and response registers lie near the spine edge. A halo of about 2 um and room for hold buffers
is kept at every SRAM pin edge. The SRAM stacks of neighbouring banks do not meet across a channel,
because four SRAMs in one 50 um bump cell would break the top's share of the IR budget.

Every bank signal pin is on the spine-facing edge on M5, with the clock pin at its middle. Every
bank input goes straight to a flip-flop and every output comes straight from one. Banks route on M2
to M6 and the top on M2 to M7. The top crosses banks only on M7, which runs north and south, so the
AHB, clock, reset and scan pins on the north and south edges reach the spine over the banks.

=================  =============================================  ================================
Interface          Base revision                                  ECO revision
=================  =============================================  ================================
sketch link        west edge, at the spine                        unchanged
result link        east edge, at the spine                        north edge, east half
AHB-Lite           south edge, centre                             unchanged
clocks, resets     south edge, centre                             unchanged
scan               south edge, and north edge west half           unchanged
=================  =============================================  ================================

The first flip-flop of every sketch-link input and the flip-flop that drives ``sk_ready`` are placed
within a few microns of the west pins. The north edge's east half carries no pin in the base, and M7
over the north-east banks carries no top signal, so the ECO can use both.


Power Grid
==========

Each bank has M1 and M2 follow-pin rails, M5 and M6 straps and a macro grid to the SRAM supply pins.
It exposes VDD and VSS as M6 straps. The top adds the same rails and straps in the spine and the
channels, M7 straps over the whole die that land on the banks' M6 straps, and M8 and M9 as the main
mesh. The top is fed from a bump array of 50 um pitch per rail. Each bump is modelled as the M9 strap
points under a 16 um pad rather than as one point.

The static IR drop limit is 3% of the supply per rail, with every SRAM counted at 3 mW. Because the
drops of the two levels add, the budget is split as 0.5% inside a bank, measured from its M6 pins,
and 2.5% for the top, measured from the bumps to each bank's pins and to the top's own cells. The
bank carries only its own current over at most half its height, while the top carries the current
of all 32 SRAMs and eight banks from the bump array. The worst bank drop is added to the top's worst
drop at that bank's pins, and the sum must stay within 3%.


Clock Tree
==========

``core_clk`` enters at the south centre, in the channel between the two middle south banks, and is
buffered up to the centre of the spine. A balanced trunk runs east and west along the spine and taps
the eight bank clock pins and the top's register groups. Each bank's tree is built first and its
insertion delay is read from its timing views. The top's leaves are delayed to match, so that the skew
across the hierarchy stays within 100 ps at every corner. SRAM clock pins join their bank's register
tree. ``fab_clk`` has a small tree of its own at the south centre.


ECO Revision
============

After the base is signed off, the delta encoder moves north. The result link moves to the north
edge's east half with a 550 ps budget, and the sketch link tightens to 650 ps. The change is a script
on the routed top database, with any RTL or test change kept as a patch. It keeps the clock tree and
the bank databases, adds no pipeline stage, leaves every other pin in place and adds or moves at
most 3% of the top's cells (about 450 of about 15,000).

To make this possible, the base places the result output registers at the north-east corner of the
spine, within reach of both pin positions, and closes the sketch-link paths against the tighter
budget, which leaves them 50 ps of slack in the base. New buffers are spread by diffusion-based
placement migration, so the placement keeps its order (Prabhakar, Sreenivasa Murthy and Soundara
Rajan, Placement Migration Based On Diffusion Process For Future VLSI Design, sections II to IV).
Both revisions are delivered and signed off.


Sizes and Budgets
=================

=============================  ======================================  =============================
Item                           Plan                                    First synthesis
=============================  ======================================  =============================
cells per bank                 about 24,000 (``QUEUE_DEPTH`` = 16)     28,290 (6,428 flip-flops),
                                                                       4,268 um2, before scan
cells at the top               about 15,000                            to be measured
placed cells, whole design     about 207,000 (39,000 unique)           to be measured
SLVT share of a bank's cells   at most 35%                             36.1%
SRAMs                          32 ``fakeram_256x64``                   32
``QUEUE_DEPTH``                16 (accepted 8 to 24)                   16
tracker slots                  16                                      16
result FIFO                    8 entries                               8
=============================  ======================================  =============================

The SRAM views are typical-only, so every timing and power figure that involves an SRAM is an
estimate. SLVT cells are limited to 35% of the cells. RVT and LVT are used first and SLVT only where
slack needs it.

Port budgets are external delays on the clock of the interface. The time left inside is the period
less the external delay and the 30 ps setup uncertainty.

=============  ==========  ==============  ===================  =============  ===================
Interface      Clock       Base delay      Left inside (base)   ECO delay      Left inside (ECO)
=============  ==========  ==============  ===================  =============  ===================
sketch link    core_clk    600 ps          370 ps               650 ps         320 ps
result link    core_clk    450 ps          520 ps               550 ps         420 ps
AHB-Lite       fab_clk     1.1 ns          1.37 ns              1.1 ns         1.37 ns
=============  ==========  ==============  ===================  =============  ===================

The sketch link's large external delay comes from the sketcher's last reduction, which sits across
the die. The 320 ps that remain after the ECO cover the wire from the pins to the first flip-flop and
from the ``sk_ready`` flip-flop to its pin.


Protocol Models
===============

The tracker and the bank's ordering rules are model-checked in Murphi at the smallest size at which
requests collide, and ``make model`` runs the models outside CI.

The message model (``model/murphi/rsi_messages.m``) treats the intake and tracker, the crossbars, one
bank with its queue and row images, the ranker and the update unit as processes that exchange
lookup, response and update messages. The request crossbar keeps lookups in issue order, and an
update may pass earlier lookups but never an earlier update. It runs three sketches of two lanes over
two buckets, two tags and two ways, with four queue entries, two tracker slots, an age limit of 2 and
a weight limit of 2, so that ageing, saturation and eviction all occur. It checks every result
against the sequential reference, that credits are conserved, that the index equals the reference
whenever the pipeline is idle, and that no state deadlocks. A switch selects the rejected tracker
that stalls only on equal features. The model leaves out the scrubber, the clear, resets and the
configuration path, and keeps epochs small enough that they cannot wrap.

The pipeline model (``model/murphi/rsi_bank_pipeline.m``) steps one bank cycle by cycle with all its
tables: the queue entries and row images, the SRAM port with the write queue, the scrubber and the
clear. The top's side is free to choose in every cycle any lookup, update, clear request or
``scr_epoch`` that the top could send, with only the stalls and bypasses stated here. It runs two
buckets, two ways, two tags and two bases, three queue entries, two lanes, four epochs with an age
limit of 2, a weight limit of 2 and one clear request. It checks that credits are conserved, that the
queue entries match the top's requests, that the index equals the sequential reference whenever the
queue is empty, and that from any state the bank drains within 16 cycles once the top stops issuing,
so that the epoch can advance again. Switches select the rejected scrubber without the drop-and-retry
rule and a ``scr_epoch`` that does not travel with the updates. Writing the model fixed one rule that
the top must keep: ``scr_epoch`` passes a sketch at a bank only together with that sketch's updates,
so the request crossbar carries it on the update path. The model leaves out the ranking, the other
banks, the tracker and the resets, which the message model and the testbench cover.


Design Decisions That Differ From the Plan
==========================================

The following decisions differ from the Fruiteater-RSI architecture plan. Each was taken to fix a
failing case found in review (see the Fruiteater-RSI Design Review Record).

====  ============================================  ===================================================
No.   Decision                                      Reason
====  ============================================  ===================================================
1     The tracker stalls on equal bank and bucket   With full-feature equality only, a sketch sharing a
      (11 bits), not on equal 32-bit features.      bucket with a sketch in flight could hit a way that
                                                    the earlier sketch's insert evicts, so results
                                                    depended on timing. With bucket equality every
                                                    result equals the sequential one, and each
                                                    comparator is 11 bits instead of 32.
2     The bank lookup carries the sketch's epoch    The bank cannot tell LIVE ways from aged ones
      (``lkp_epoch``). The scrubber takes           without the sketch's epoch, and the intake cannot
      ``scr_epoch`` and reports                     apply the epoch hold without knowing when each
      ``scr_pass_epoch``.                           bank's pass began.
3     The update carries no way, slot or lane.      The bank chooses the insert victim and the bump
                                                    way on its current row image, so a choice made on
                                                    an older view cannot land on a replaced way.
4     ``crd_count`` is a 2-bit count.               A release and a write completion can free two
                                                    entries in one cycle, and a 1-bit return lost one.
5     The scrub threshold is taken against the      A pass that began long before the epoch stood 128
      oldest sketch in flight. The hold needs a     lower left old ways in its early rows, and a scrub
      pass that began at N - 128 or later. A scrub  against the current epoch could clear a way that a
      clear is dropped and retried when its bucket  sketch in flight still counts as LIVE. A clear
      gets a live queue entry.                      landing after an insert erased it.
6     A register clear stops issue from its         The plan's condition (``sk_ready`` low, tracker
      acceptance, and waiting sketches are          empty) need not occur under steady traffic, and a
      processed after it.                           sketch taken just before the clear reached banks
                                                    that were clearing.
7     Reset assertion is synchronized as well as    An asynchronously asserted reset changed
      release.                                      ``sk_ready`` and ``res_valid`` between clock edges
                                                    while the neighbours were still running.
8     The pipeline takes 14 cycles, not 12.         Every bank input and output is a flip-flop, which
                                                    makes the bank three cycles at its pins, and the
                                                    collector has its own stage. The total stays
                                                    within the 16-cycle limit.
====  ============================================  ===================================================
