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
scrubber. The reference model (``model/rsi_model.py``) implements this section. It takes ages as
differences of unwrapped epochs, so a way that has once reached age 128 stays dead, as it does in the
hardware once the scrubber has removed it. A plain 8-bit difference would make a way left untouched
for 256 advances read as age 0 again.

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
Sketch intake       top, west end    two-entry input buffer at the pins, intake check, issue        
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
stalls. The tracker releases a feature at the edge at which its update issues and frees the slot with
the update of the sketch's last lane. Its compare reads the registered state, so a sketch that waits
for a feature issues one cycle after that feature's update. The bypass that let it issue in the same
cycle made the stall path about 25 logic levels long (run ``top-place-1``). Features of one sketch never stall each other, and the credits
for all of a sketch's features in a bank are taken at the check.

Latency is counted from the edge that accepts a sketch (E0) to the edge after which ``res_valid``
first shows its result.

==========  ====================================================  ======
Edge        Register stage                                         Cycles
==========  ====================================================  ======
E0          input register at the west pins (accepting edge)       0
E1          issue, after the intake check in cycle 0               1
E2, E3      request crossbar, lookup at the bank pins in cycle 3   2
E4          bank input register                                    1
E5          SRAM read                                              1
E6          bank response register, response at the pins in        1
            cycle 6
E7, E8      return crossbar, with the collector in its second      2
            stage
E9 to E11   vote count and ranking                                 3
E12         output register at the east pins                       1
Total                                                              12
==========  ====================================================  ======

A result goes from the ranker straight to the output register when the result FIFO is empty and the
output register is free. Otherwise it waits in the FIFO, which holds 12 results (``RESULT_DEPTH``).

The latency limit of 16 cycles comes from the delta encoder's chunk buffer. The sketches that it
covers are listed in the Fruiteater-RSI Interface Specification, section Links. A second feature in
one bank adds one cycle and a third adds two.

The intake check runs in one cycle on the sketch at the head of the intake. The sketch is issued when
the sketch before it is sending or has sent its last lookup and all of the following hold:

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

Every cycle in which the sketch at the head of the intake is not issued, for any reason, is a stall
and is counted in ``STALL_COUNT``. A bank conflict is a stall by rule a or b, or two or
three features of one sketch in one bank.

A configuration change or a clear takes effect only while no sketch is in flight (``pipe_idle``),
which means that the tracker is empty, no issue is under way and every bank credit has returned.
The credits are part of the condition to avoid starting a clear while a bank still holds queued
SRAM writes.

Throughput
----------

The throughput limit of 2.0 cycles per sketch (Fruiteater-RSI Interface Specification, section
Links) is met with margin while the epoch advances too rarely for the epoch hold to act (section
Scrubber and Epoch Hold). The issue cost follows from the bank draw. Three features
fall in three banks with probability 42/64, in two with 21/64 and in one with 1/64, so issue takes
(42 + 2 x 21 + 3 x 1)/64 = 1.36 cycles per sketch. About 25 features are in flight over the
12-cycle tracker window, so a sketch meets rule a with a probability of about
3 x 25/2048 = 3.7% and then waits about half the window, which adds about 0.2 cycles. The
expected rate is therefore about 1.4 to 1.6 cycles per sketch. Each bank sees about 0.25 lookups and
at most as many SRAM writes per cycle, so its SRAM port is at most about half busy. A queue entry is
held about 13 cycles from lookup to write, so a bank uses about 3 of its 16 entries on average.

A result FIFO place is held from issue until the result leaves, about 12 cycles. With 8 places issue
could run no faster than 12/8 = 1.5 cycles per sketch, a bound inside the expected range that would
throttle it, so the FIFO holds 12 results. The ``workload`` run measures 1.64 cycles per sketch.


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
* At most two entries are freed per cycle, one by a release and one by a completed write, and
  ``crd_count`` reports them.

The response is built from the entry's row image as it stands at the start of the cycle in which the
read data returns, merged with that data. An update of the same bucket at the pins in cycle c + 1
would reach the stored image but not the response. The tracker never sends such an update.

The victim of an insert and the way of a bump are chosen on the row image as it stands at the start
of the update cycle. A queued write writes the entry's current image of its way, which can include a
later change of the same way by another entry of the bucket. This is safe because every later write
of that way carries the newer value. ``upd_op`` 3 acts as a release. Under the tracker's bucket stall
a bump always finds its way, but the bank keeps the minimal logic for one that does not (free the
entry, no write), because it cannot rely on the top for this.

A new lookup takes the whole row from a live entry of its bucket, whether that entry is reading,
waiting or writing. An entry allocated while no other entry of its bucket is live cannot see its
bucket changed before its response, because only its own update could change it. Forwarding is
therefore all or nothing, and an entry either takes every way from another entry or reads them all
from the SRAM.

The timing at the pins is as follows, for an event at the pins in cycle c.

======================================  ==============================================================
Event in cycle c                        Consequence at the pins
======================================  ==============================================================
lookup                                  response (``rsp_valid``) in cycle c + 3
response                                an update can name the entry from cycle c on
release, or bump that finds no way      counted on ``crd_count`` in cycle c + 3
insert or bump                          counted on ``crd_count`` in the cycle after its SRAM write,
                                        c + 4 at the earliest
``rst_n`` first low                     ``clr_busy`` high from cycle c + 2
``rst_n`` first high                    ``clr_busy`` low from cycle c + 257
``clr_req``                             ``clr_busy`` high from cycle c + 2 until the clear ends
======================================  ==============================================================

While ``rsp_valid`` is low the ``rsp_`` data outputs hold their last value, so the return crossbar
gates every response lane with ``rsp_valid``.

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

The scrubber handles one row at a time. It reads the row on an idle cycle, registers the mask of
stale ways when the data returns, and on a later idle cycle writes a zero word to each stale way
and to no other. ``scr_epoch`` is registered at every row read. ``scr_pass_epoch`` takes the value
registered at the read of row 0, or at the write of row 0 for a clear. For the drop rule, a live entry
is any entry that is not free, at the read or allocated up to and including the cycle of the clear
write. A dropped row is read again on the next idle cycle. A clear abandons the row in hand, and
scrubbing starts again at row 0 after it.

``scr_epoch`` is computed where the update unit issues and travels to each bank through the same
register stages as the updates. At a bank's pins it is therefore never older than the epoch of an
update that the bank has already received. Note that a ``scr_epoch`` lagging behind the updates
would make a newly inserted way look 128 or more advances old, and the scrubber would erase it.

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

A row takes two cycles, its read and the check of the returned data, and a row with stale ways
takes a third for its write. A pass over rows without stale ways therefore takes 512 cycles on an
idle bank. At full load with uniformly random features, reads and writes wait for idle SRAM cycles,
and a pass takes about 630 to 1,270 cycles, two consecutive passes at most about 2,300. The intake
compares against ``scr_pass_epoch``, the start of the last completed pass, which can lie almost two
passes behind the current epoch. The hold therefore never acts while the epoch advances fewer than
about 64 times per pass. With uniformly random features, at full load or below, that is the case
with fewer than 128 advances in any 2,500 cycles, which is less often than once every 20 cycles
when the advances are spread evenly. Faster advances can hold an advancing sketch for several
hundred cycles.

The scrub rule also relies on fewer than 128 advances while any one sketch is in flight. Otherwise
an insert could land already dead in a row that the scrubber had read empty, and the way would come
back to age 0 when the epoch wraps. The intake issues at most one sketch per cycle and a sketch is in
flight for about 12 cycles, so the bound holds with a wide margin. If the update path were ever
allowed to stall, rows would also have to be read again when they had nothing to clear.


Clear
=====

After the bank reset is released, and on every ``clr_req`` pulse, a bank writes all four ways
invalid in each of its 256 rows, all ways in parallel, in 256 cycles. ``clr_busy`` is high for the
duration, and the top issues no lookup or update while any bank is busy. The intake raises
``sk_ready`` for the first time after a reset only when the clear has finished and the configuration
has been fetched.

A clear by register (``CONTROL.CLEAR``) stops issue as soon as the core takes it. Sketches already
accepted wait. When no sketch is in flight and every bank credit has returned, the top pulses
``clr_req`` to all banks, resets the current epoch to 0, and resumes issue when every ``clr_busy``
has fallen. A bank also lets any queued writes drain before its clear starts. The waiting sketches are then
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
edges after ``core_rst_n`` falls, ``sk_ready`` and ``res_valid`` are low. The intake registers the
synchronized reset once more and takes it one edge after ``sk_ready`` falls, so no sketch is taken at
an edge at which its input buffer is cleared. The fabric reset pin also forces ``ahb_hreadyout`` high
and ``ahb_hresp`` to OKAY directly, because the AHB-Lite slave must be ready throughout a reset that
its synchronizer reaches only two edges later. Configuration crosses from
``fab_clk`` to ``core_clk`` through a request and acknowledge handshake with held data, and the
snapshot registers return through a second handshake. Each handshake is also cleared by the other
domain's synchronized reset, so a reset of one domain alone leaves neither side waiting. The effect
of each reset alone and the minimum reset length are given in the Fruiteater-RSI Interface
Specification, section Resets.

Full scan uses muxed-D scan flip-flops. ``scan_en`` is the shift enable and the test enable of every
clock gate. It is held at 0 in function mode and switches at the scan clock, so the shift mode's
constraints time it like a scan input. ``scan_mode`` is static in test and bypasses both reset synchronizers. Clock gates are
ASAP7 ICG cells instantiated through the wrapper ``rsi_clock_gate``, with the synchronous reset ORed
into the enable so that gated registers reset. Registers without a reset value leave the reset out
of their enable. Synthesis infers no clock gates.

The data held in a crossing between the clocks (the configuration value and its next value, the
snapshot select and the snapshot value) has no reset. Resetting it could change it while the other
domain captures it.

There are 37 chains, each within one clock domain: four in each bank, four for the top's
``core_clk`` registers and one for its ``fab_clk`` registers. The top RTL wires the bank chains
straight to ``scan_in`` and ``scan_out``, and the flow stitches the top's chains. The chain order on
the pins is given in the Fruiteater-RSI Integration Notes, section Scan.


Floorplan
=========

The die is a 2:1 rectangle. Four banks stand in a row north of a horizontal spine and four south of
it. The north row is placed in R0 and the south row in MX, so that every bank's pin edge faces the
spine. Neighbouring banks are separated by channels of about 10 um (limit 12 um). Data flows west to east
along the spine: intake at the west end, request repeaters at the column boundaries, collector,
ranker and update unit at the centre, result buffer at the east end. The configuration block sits at
the south centre, in the middle channel beside its AHB-Lite pins.

Utilization counts standard cells, taps and macros over the core area, and is limited to 52% after
routing. Scan, hold buffers at the SRAM pins, the clock tree and repair add 8 to 24% to the
synthesized cell area, and the outline allows for the upper figure. The plan sized the bank for
52%. At that size the queue's row images and their forwarding muxes needed more M2 and M3 tracks
than the logic area offers, and global routing met the demand with detours of ten times a net's
span, which put the bank 1 ns short of its period before repair (run ``bank-route-4``). The bank
is therefore sized for 46%, below the limit. A bank w wide and h high keeps the die 2:1 with a
51 um spine and 10 um channels when 4w + 30 um = 2 (2h + 51 um), that is, w = h + 18 um.

=================================  ==============================  ====================================
Quantity                           Plan                            Built
=================================  ==============================  ====================================
synthesized cell area A            24,000 x 0.135 um2 = 3,240 um2  26,573 cells, 4,078 um2
                                                                   (``bank-synth-1``)
cells and taps after routing       1.24 A = 4,018 um2              1.24 A = 5,057 um2
SRAMs, 4 x 16.72 um x 42.0 um      2,809 um2                       2,809 um2
core area                          6,827 um2 / 0.52 = 13,128 um2   7,866 um2 / 0.46 = 17,100 um2
bank core, w = h + 18 um           124 um x 106 um                 141.3 um x 123.1 um
bank outline, with core margin     not set apart                   143.4 um x 125.3 um
die, four banks and three          526 um x 263 um                 604.8 um x 302.4 um
channels by two banks and spine
=================================  ==============================  ====================================

The plan's outline corresponds to an average synthesized cell of 0.135 um2. The bank's synthesis
(``bank-synth-1``, ``QUEUE_DEPTH`` = 16, before scan insertion) averages 0.153 um2 over 11% more
cells, so the floorplan takes its outline from the measured area. The bank core is rounded to the
placement grid, and the outline adds the core margin. Channels are kept on a 0.432 um grid
(8 placement sites, 9 M5 tracks), so that every bank sits on the site grid and its M5 pins on the
top's tracks, which makes them 10.37 um wide. The spine is then 51.84 um high for a 2:1 die. These
top figures follow from the bank outline and the floorplan rules, and no run of the top floorplan is
recorded yet. The crossbars need about 900 horizontal wires across the centre of the spine, and M2,
M4 and M6 offer 1,417 + 1,063 + 797 = 3,277 tracks in 51 um (pitches 36, 48 and 64 nm), of which
about 3,000 are usable.

The placed bank (``bank-place-1``) has a utilization of 49.1%, which leaves room below 52% for the
hold buffers and the clock tree still to come. Its worst slack is +9.2 ps with a total negative slack
of 0 at SS with an ideal clock, and 19.1% of its cells are SLVT.

Inside a bank the four SRAMs stand in two stacks of two, one against the west edge and one in the
middle. They are turned MY so that their pins face east into the logic, and the queue and response
registers lie near the spine edge. A halo of about 2 um and room for hold buffers is kept at every
SRAM pin edge. No stack touches the east edge, so the stacks of neighbouring banks never meet across
a channel. Four SRAMs in one 50 um bump cell would draw 4 x 3 mW over 2,500 um2, that is
4.8 W/mm2, and break the top's share of the IR budget.

Every bank signal pin is on the spine-facing edge on M5, with the clock pin at its middle. Every
bank input goes straight to a flip-flop and every output comes straight from one. Banks route on M2
to M6 and the top on M2 to M7. The top crosses banks only on M7, which runs north and south. The
AHB, clock, reset and scan pins of the south edge stand on M3 in the middle channel and reach the
spine through it, because a net whose pin stands over a bank cannot leave the pin sideways and
global routing overflowed there (runs ``top-route-3`` and ``top-route-4``). They take only M3
tracks that keep 0.1 um from the channel's M5 strap pairs, whose via stacks land on M3 under each
strap. The scan pins of the north edge stand on M7 over the channel between the north-west banks.
The other four channels end at the die edge without a pin, so they have no rows and no cells: a
buffer placed there hangs its net on a detour back to the spine (``top-route-6``). Every AHB-Lite
input, both resets and ``sk_valid`` drive a buffer of its own beside the pin, ahead of the logic.
Every output whose driver lies more than 100 um from its pin is driven by a buffer at the pin, and
placement repair keeps every wire under 200 um, so that the scan nets to the far banks are
repeated along their whole length.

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
It exposes VDD and VSS as M6 straps. The SRAM grid's halo covers only the pin edges, so the core
straps run up to the macros' top and bottom edges and the last row under a stack has its own vias. The top adds the same rails and straps in the spine and the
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

Each clock port drives one strong buffer placed at its pin, so that the outside driver sees only a
few microns of wire and the run to the tree root is driven from inside.

Inside a bank the tree builder clusters the flip-flops and clock gates under ``core_clk`` and balances
the gated branches against the free ones. The clock-gate wrapper's ICGx1 is replaced by ICGx3 before
the tree is built, because the weaker cell cannot drive the routed wire to the root of its branch. The
SRAM clock pins are taken off the net while the tree is built, because the tree builder would give
the macros a separate tree. Each SRAM then gets a clock buffer of its own beside its pin, fed from the
tree net that brings its clock about 40 ps ahead of the median register. The early clock covers most
of the SRAM's 50 ps input hold and adds the same amount to the read path. The scan chains are then
reordered so that flip-flops on one clock leaf follow each other, which keeps most shift paths
within one leaf and free of hold buffers.

At the top, the eight bank clock pins are driven by a trunk of their own, an H-tree along the spine
with one buffer at the die centre, one in the middle of each half, one at each bank column and one
beside each bank pin. The columns stand symmetric about the die centre, so every bank pin sees the
same buffers and wires. Every branch of the trunk has a driver of its own, the span from the centre
to each half has a repeater halfway, and the trunk's wires keep twice the default spacing.
With one net serving both halves and one serving both columns of a half, the routed bank pins
arrived between 236 and 273 ps at SS, although the placement estimate had them within 17 ps
(``top-signoff-3``). A bank pin that still arrives more than 10 ps ahead of the latest gets delay buffers ahead of its
own buffer.

The top's own registers get a tree from the tree builder, with a delay line ahead of it, and the
trunk has a delay line of its own ahead of its centre buffer. Their lengths are chosen so that the
median clock arrival of the top's registers equals the arrival at the bank pins plus the banks'
insertion delay. That delay is the middle of the span between the earliest and the latest
clock-tree path of the routed bank's timing view at the slow corner (220.7 and 289.5 ps), so that
the banks' sinks lie centred on the top's registers. The register line keeps at least one buffer,
which separates the register tree from the clock input. The clock tree stage reads the routed
bank's views, because the views written from the bank's clock tree database gave a latest path of
335.1 ps against 289.5 ps routed, and the top balanced to them clocked the banks' registers about
31 ps early (``top-signoff-3``).

The result output gate is the exception to the tree builder's gated branches. After the ECO
revision ``res_ready`` reaches its enable from the north edge with 550 ps of input delay, and with
a tree below the gate its clock pin switched 194 ps ahead of the reference register, which left
the enable too little time (``eco-3``). Its 64 registers are therefore taken off the tree builder's
buffers and hung directly on copies of the gate, eight registers to a copy, so that the balance
steps below clock each copy only its own delay ahead of its registers.

Clock gates whose registers would arrive early are fed later from the tree, so that their
registers arrive near the median. The registers of the sketch and result links that sit on plain
leaves are moved to buffers of their own, fed so that they arrive within 15 ps of the mean register
arrival at the slow corner, because the links' budgets count from that mean. ``fab_clk`` has a
tree of its own from its pin at the south centre.

The tree builder leaves the top's leaves up to 90 ps apart, and the gate moves correct in steps of
a whole buffer. So every clock gate, and then every leaf buffer, whose registers arrive more than
15 ps from the mean register arrival at the slow corner is corrected in two passes (the second with
10 ps): an early one gets delay buffers ahead of its clock input, and a late one is fed from an
earlier net of the plain tree within 60 um that drives no register. Placement estimates of these
arrivals followed the routed ones within 9 ps (one standard deviation, ``top-route-6``), and the
offsets of the gated and plain branches were nearly the same at SS and FF, so the slow corner alone
sets the balance. The port budgets are read again from the balanced tree, and repair leaves the tree's
cells alone.

ECO Revision
============

After the base is signed off, the delta encoder moves north. The result link moves to the north
edge's east half with a 550 ps budget, and the sketch link tightens to 650 ps. The change is a script
on the routed top database, with any RTL or test change kept as a patch. It keeps the clock tree and
the bank databases, adds no pipeline stage, leaves every other pin in place and adds or moves at
most 3% of the top's cells (1,121 of the 37,370 cells of the routed base ``top-route-12``, taps and
fill aside).

To make this possible, the base places the result output registers at the north-east corner of the
spine, within reach of both pin positions, and closes the sketch-link paths against the tighter
budget, which leaves them 50 ps of slack in the base. New and resized cells are legalized by
detailed placement while every other cell is locked, so the placement keeps its order and the other
cells keep their wires. Diffusion-based placement migration (Prabhakar, Sreenivasa Murthy and
Soundara Rajan, Placement Migration Based On Diffusion Process For Future VLSI Design, sections II
to IV) spreads a dense cluster of new cells without reordering; the revision adds only a few cells
in a sparse region, so it is not used.

The result pins sit on every eighth free M7 track from the die's north-east corner, at least 0.8 um
from the supply straps, so that each gcell column over the bank carries about one result net. With
every fourth track some columns held three nets, and the global router jogged one of them through
M6 over the bank, where the detailed router left shorts against the bank's obstruction.

Timed flat, with every bank register in the mean clock arrival, the sketch link's reference lies
about 15 ps later than in the top's own timing, which counts only the top's registers. At 650 ps
this left ``sk_valid`` 11.7 ps short of the intake entries' clock gates (``eco-7``), whose enable
ran through three gates and one driver per column of eight gates. The revision gives each half
column its own AND3 of ``sk_valid``, ``sk_ready`` and the write pointer beside the gates, removes
the old drivers, and repairs every sketch-link input against 15 ps more than its budget.

Both revisions are delivered, and each must sign off at every level.

The script moves the 66 result pins to the eastmost free M7 tracks on the north edge, removes the
base's hold buffers from ``res_ready`` (the pin's new wire delays it more than they did), and
repairs slew, setup and hold on placement parasitics. The result output gates leave the base's set
of untouchable clock cells for that repair, so that their enable can be buffered, and keep their
size and place. Only new and changed cells are legalized, and only their nets and the moved pins'
nets are routed again. The pins move after the incremental global router has started, because it
routes again only the nets that change from then on and keeps the stored routes of the rest.


Sizes and Budgets
=================

=============================  ===================================  ==========================================
Item                           Plan                                 Built
=============================  ===================================  ==========================================
cells per bank                 about 24,000 (``QUEUE_DEPTH`` = 16)  26,573 standard cells, 6,418 flip-flops,
                                                                    4,078 um2 before scan (``bank-synth-1``)
logic cells per bank, buffers  about 24,000                         23,507 (``bank-synth-1``, sign-off size
and ties aside                                                      count)
cells at the top               about 15,000                         27,397 standard cells, 5,668 flip-flops,
                                                                    3,837 um2 (``top-synth-1``)
placed cells, whole design     about 207,000 (39,000 unique)        not yet measured
bank utilization               52% after routing                    49.1% after placement (``bank-place-1``)
SLVT share of a bank's cells   at most 35%                          25.7% synthesized, 19.1% placed
SRAMs                          32 ``fakeram_256x64``                32
``QUEUE_DEPTH``                16 (accepted 8 to 24)                16
tracker slots                  16                                   16
result FIFO                    8 entries                            12 entries
=============================  ===================================  ==========================================

The first synthesis of the bank RTL gave 28,290 standard cells. At the current RTL the sign-off size
count, which sets buffers and ties aside, finds 23,507 logic cells against the planned 24,000. Each
queue entry adds or removes about 1,100 cells, so ``QUEUE_DEPTH`` stays 16. The top, synthesized with
the banks as black boxes, is larger than planned because the plan underestimated three units: the
tracker (about 3,400 cells), the return crossbar (about 3,900) and the ranker (about 4,300).

The SRAM views are typical-only, so every timing and power figure that involves an SRAM is an
estimate. SLVT cells are limited to 35% of the cells. RVT and LVT are used first and SLVT only where
slack needs it.

The cells' transition limit is 320 ps. The top's repair stage holds its nets to 300 ps, because
sign-off, which times each corner in a session of its own, read 28 ps more slew at FF on one net than
the flow's session with both corners loaded (``top-route-12``). The bank's timing views give its input
pins no limit, so the same 300 ps applies to the nets into them, since each of those pins feeds a
register.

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

The ordering rules of the tracker and the bank are model-checked in Murphi, with the Rumur checker,
at the smallest size at which requests collide. ``make model`` runs the models outside CI. Each
setting is built with two threads and given 300 s. The shipped settings must pass, and each rejected
setting must fail with its own error, which shows that the checks catch the design it stands for.

The message model (``model/murphi/rsi_messages.m``) is untimed. The intake and tracker, the request
crossbar, one bank, the return crossbar, the collector, the ranker and the update unit each move one
message per step, in the only order that the pipeline guarantees. The request crossbar keeps lookups
in order and lets an update pass earlier lookups but never an earlier update, which covers any update
path that is no slower than the lookup path. The model runs three sketches of two features in one
bank, over two buckets and two tags, each plain, ``ADVANCE``, ``LOOKUP_ONLY`` or ``FORCE_INSERT``,
with two tracker slots, four queue entries and two ways. It checks every result against the
sequential reference, the SRAM against the reference whenever the pipeline is empty, the credits in
every state, and that no state other than the finished stream is stuck. An update for an entry that
is not waiting, a response that no sketch waits for and a bump that finds no way are errors. The
model leaves out timing, the third lane, other banks, four ways, deeper queues, the result FIFO and
``res_ready``, the epoch hold, scrubbing, clears, resets and configuration. ``VOTE_MIN`` is fixed at
1, the epoch advances at most three times and does not wrap, and weights saturate at 2.

The bank pipeline model (``model/murphi/rsi_bank_pipeline.m``) steps one bank by one ``core_clk``
cycle per rule. It holds the input registers, three queue entries with their row images and known
ways, the SRAM port with its write queue, the scrubber and the clear. The top is modelled as the bank
sees it at its pins, with the credits, the bucket stall, up to two features of one sketch in
consecutive cycles, the epoch hold, ``scr_epoch`` and a ``clr_req`` only with every credit back. The
model checks every response against the reference row as of its lookup cycle, the SRAM against the
reference once the queue is empty, and every scrub clear against each sketch in flight and the
current epoch. It also checks the credits and that the bank, once the top stops issuing, drains,
returns every credit and allows the next epoch advance within 16 cycles. Epochs are two bits with a
LIVE limit of 2, standing for 256 and 128. The main setting has one bucket, two ways, two tags, two
bases and weights up to 2. Two buckets are checked only without epoch advance, because with both the
model had not finished after 12 million states in 300 s, so that combination is unchecked. The model
leaves out reset itself, ``rst_n`` timing, scan, clock gating and the other banks. The crossbar stages
are folded into the pins, the top's operations and bases are free rather than the ranker's, and
``scr_epoch`` takes its most aggressive legal value.

The last full ``make model`` run took about six minutes, with these outcomes. The search with two
threads is not deterministic, so the state count at which a rejected setting stops varies between
runs, but its error does not.

.. list-table::
   :header-rows: 1
   :widths: 24 30 8 38 12 8

   * - Setting
     - Difference from the shipped design
     - Expected
     - Outcome
     - States
     - Time
   * - ``messages``
     - none
     - pass
     - pass
     - 10,661,121
     - 102 s
   * - ``messages_feature_stall``
     - tracker stalls only on equal features
     - fail
     - "result differs from the sequential reference"
     - 4,091,054
     - 40 s
   * - ``bank``
     - none (one bucket, epochs, clear, drain check)
     - pass
     - pass
     - 5,721,910
     - 122 s
   * - ``bank_two_buckets``
     - two buckets, one tag, one base, no advance
     - pass
     - pass
     - 759,965
     - 10 s
   * - ``bank_long_flight_row_retry``
     - advances in flight unbounded, every row with a live entry at its read is read again, one tag
     - pass
     - pass
     - 1,130,566
     - 17 s
   * - ``bank_scrub_no_drop``
     - scrub clear never dropped
     - fail
     - "scrubber clears a way that a sketch in flight counts as live"
     - 98,353
     - 2 s
   * - ``bank_scrub_epoch_late``
     - ``scr_epoch`` not carried with the updates
     - fail
     - "scrubber clears a way that the current epoch counts as live"
     - 8,867
     - 0 s
   * - ``bank_long_flight``
     - advances in flight unbounded
     - fail
     - "index equals the reference once the queue is empty"
     - 634
     - 0 s

A set of negated invariants, run once and not part of ``make model``, showed that the message model
reaches a tracker stall, a credit stall, an update overtaking an earlier lookup, a write pending while
an entry of its bucket waits, a saturated weight and an aged way. The bank model reaches a
``crd_count`` of 2, forwarding from a writing entry, an update and a lookup of one bucket in one
cycle, a bump that finds no way, a scrub clear, a register clear, the epoch hold and a hit on a way of
an older epoch. Under the bucket stall it never reaches an update of a bucket while a lookup of that
bucket has its read in flight, nor a reading entry that knows some ways but not all.

Each counterexample of a rejected setting is covered at full size by a testbench run.

==================================================  ===========================  ==========================
Counterexample                                      Setting                      Testbench run
==================================================  ===========================  ==========================
a sketch reads a bucket before an earlier sketch's  ``messages_feature_stall``   ``collide``, ``dedup``
insert evicts the way it hits
a scrub clear lands after an insert into the        ``bank_scrub_no_drop``       ``epoch``
scrubbed way
a lagging ``scr_epoch`` erases a fresh insert       ``bank_scrub_epoch_late``    ``epoch``
128 advances while one sketch is in flight          ``bank_long_flight``         none, cannot occur at
                                                                                 full size
==================================================  ===========================  ==========================

The rules that the models settled are stated where they apply: the unwrapped age (section Sequential
Semantics), the tracker release and ``pipe_idle`` (section Units and Pipeline), the response image,
forwarding and victim timing (section Bank), and the scrubber's row handling, the timing of
``scr_epoch`` and the bound on advances in flight (section Scrubber and Epoch Hold).


RTL Freeze
==========

The RTL is frozen at commit ``19d7068``, the change that made the tracker compare read the registered
busy bits. The files under ``rtl/`` have changed since only as described below. The freeze followed a bench of twelve runs
that passes at both levels, 100% line and 99.6% branch coverage, the mutant bar met at both levels
and a four-state reset simulation without an unknown control output. After the freeze an RTL change
needs a reason from a report, a review finding or a failing test, and the commit that makes it names
that reason.

One change followed the freeze, in commits ``cae7266``, ``4639794``, ``7d02497``, ``39e7498``,
``d1068c7`` and ``0e95651``. Sign-off of the top (run ``top-signoff-1``) missed setup by 42.5 ps on
the stall into the enables of the intake's head, skid and issue gates and of the tracker's slot
gates, which are clocked ahead of the registers that they feed. The head register and skid buffer
became a two-entry input buffer with a write and a read pointer, whose entries' gates open on an
accepted sketch and which ``issue`` reaches only through the read pointer. The intake check reads
the head's valid, bank and advance bits through a copy of the read pointer, and the tracker compares
the buckets of both entries and selects the head's result last. Runs ``top-place-3`` to
``top-place-7`` show why the earlier forms were slower. The issue stage's gate opens whenever a head
sketch could issue, and the tracker's slot gate on the free tail slot, and their registers load
whenever the gate is open, because every use of their values is qualified by the valid that an issue
or an allocation raises. The behaviour at the ports is unchanged, which the bench shows on the final
form and a side-by-side simulation of the old RTL against the form of commit ``39e7498`` showed
(Fruiteater-RSI Design Review Record, section Review of the Intake Change).

A second change, in commit ``0d7f2a7``, brought two ports in line with the reset rules. A sketch
could be transferred at the edge at which the intake's reset cleared its input buffer, because
``sk_ready`` and the buffer took the same synchronized reset, and ``ahb_hreadyout`` stayed low for up
to two ``fab_clk`` edges into a fabric reset that began during a wait state. The intake now takes the
reset one edge after ``sk_ready`` falls, and the fabric reset pin forces the AHB response directly
(section Clocks, Resets and Modes). The bench's ``reset_core`` and ``reset_fab`` runs cover both, with
an assertion in the intake for the edge that the ports do not show.


Design Decisions That Differ From the Plan
==========================================

The following decisions differ from the Fruiteater-RSI architecture plan. Decisions 1 to 7 fix
failing cases found in review (see the Fruiteater-RSI Design Review Record), and decisions 8 and 9
follow from the built pipeline.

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
8     The bank takes three cycles at its pins, not  Every bank input and output is a flip-flop. The
      two. The collector shares the second return   collector and the FIFO bypass recover the cycles,
      crossbar stage, and an empty result FIFO is   so the total stays at the planned 12.
      passed by.
9     The result FIFO holds 12 results.             A place is held from issue for about 12 cycles,
                                                    so 8 places would limit issue to 1.5 cycles per
                                                    sketch.
====  ============================================  ===================================================
