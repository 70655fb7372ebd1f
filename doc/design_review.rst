====================================
Fruiteater-RSI Design Review Record
====================================

The architecture was reviewed twice by working concrete cases through it, the change to the intake
after the RTL freeze once more, and the move of the south pins into the middle channel last. Every
finding below was shown with a failing case. The findings of the first two reviews were fixed in
the Fruiteater-RSI Specification, and those marked open are not fixed yet. No requirement was
relaxed. Bench runs are selected with ``+test=NAME`` on the top-level testbench. The Murphi
message model is ``model/murphi/rsi_messages.m`` and the bank pipeline model
``model/murphi/rsi_bank_pipeline.m``, and their settings are listed in the Fruiteater-RSI
Specification, section Protocol Models. Items marked "not yet built" do not exist yet and cover
nothing until they do.


First Review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R1
     - A sketch sharing a feature with the sketch just before it waited until that sketch's update had
       reached the bank and its completion had returned to the tracker. Its result came 22 to 25
       cycles after acceptance, and a stream of such sketches ran at one per 15 cycles.
     - high
     - The tracker releases a feature at the edge at which its update issues, and a waiting sketch
       issues one cycle later. The update path to
       each bank has the same register stages as the lookup path, and a bank takes an update before
       a lookup of the same cycle. The stall counts as a bank conflict.
     - * bench ``dedup`` (pairs at every distance, stalled and unstalled latency reported apart),
         ``collide``
       * Murphi ``messages`` and ``bank``
   * - R2
     - A bump chosen on an older view of a bucket landed on a way that an earlier insert had just
       replaced, raising the new entry's weight or pointing the bump at the wrong base.
     - high
     - A bump names tag and base and is applied to the way that holds both in the row image at the
       start of its update cycle. With no such way it is a release. The update carries no way number.
     - * bench ``weight`` (bumps among dense inserts in three rows), ``collide``
       * Murphi ``messages`` (a bump that finds no way is an error)
   * - R3
     - A change to a bucket during a same-bucket lookup's SRAM read was missing from that lookup's
       row image, so a later insert chose a stale victim and overwrote an earlier insert. The order
       of a lookup and an update in one cycle was undefined.
     - high
     - An entry is live from the cycle its lookup enters the bank. Changes during its read are merged
       over the returning data, a new lookup takes the whole row from a live entry of its bucket,
       and an update is taken before a lookup of the same cycle.
     - * bench ``collide`` (same-bucket sketches at every distance, all 16 queue entries filled)
       * Murphi ``bank``
   * - R4
     - Two features of one sketch in one bank gave two updates in one cycle at a one-message update
       port. The dropped message leaked its queue entry, credit and tracker slot, and the intake
       deadlocked within about 50 sketches.
     - high
     - Each feature's update leaves a fixed number of cycles after its own lookup, on its own lane,
       so the rule of one lookup per bank and cycle also bounds updates.
     - * bench ``collide`` (two and three features of one sketch in one row)
       * the idle check at the end of every run, which misses the latency limit if an entry, credit
         or slot has leaked
       * Murphi ``messages`` (credits conserved in every state)
   * - R5
     - An entry 256 epochs old read as age 0, ranked as the newest candidate and was never evicted.
     - high
     - A way of age 128 or more counts as invalid. A scrubber in each bank clears such ways, and the
       intake holds an epoch advance until a scrub pass covers the last 128 epochs. The reference
       model takes ages from unwrapped epochs.
     - * bench ``epoch`` (ages 126 to 128, the wrap with resident entries, the hold)
       * Murphi ``bank``, and ``bank_long_flight`` failing as expected
       * reference model self-test
   * - R6
     - A core reset alone returned the core's copy of the configuration to its reset value while the
       fabric register kept the written one, and AHB writes during the core reset ended OKAY and were
       lost.
     - high
     - The core fetches the configuration after its own reset and after a fabric reset alone, before
       issuing. Accesses that need the core get ERROR while it is in reset.
     - bench ``reset_core``, ``reset_fab``, ``reset_both`` (each reset in mid-traffic, an access in the
       first cycle after each reset)
   * - R7
     - A clear by register had no path into the banks, and clearing with sketches in flight freed
       queue entries whose updates then never completed, leaking slots and credits.
     - medium
     - Banks have ``clr_req`` and ``clr_busy``. The clear waits until no sketch is in flight and every
       bank credit has returned, and issue resumes when no bank is busy, after a reset too.
     - * bench ``clear``, ``ahb`` (clears back to back)
       * Murphi ``bank`` (a request during a clear is an error)
   * - R8
     - With synchronous resets alone, ``sk_ready`` stayed high for an edge after the reset pin fell,
       and registers behind functional clock gates never saw the reset and kept phantom tracker
       slots.
     - medium
     - The clock-gate wrapper ORs the reset into the enable of every gated register that has a reset
       value, and synthesis infers no clock gates. The link outputs are low within four edges of the
       pin falling (revised by S5), and ``sk_ready`` falls one edge before the intake takes the reset.
     - * bench ``reset_core``, ``reset_both`` from a random start state, and ``reset_core`` with
         resets at every phase of ``core_clk`` while ``sk_valid`` is held high, against an assertion
         in the intake that no sketch is taken at an edge that resets its input buffer
       * four-state reset simulation in Icarus (``make four-state``; it fails as it should with one
         bank left out of reset, ``make four-state-bad``)
   * - R9
     - A bank sized to exactly 52% for its synthesized cells reached 54 to 59% after scan, hold
       buffers at the SRAM pins, clock tree and taps.
     - medium
     - The outline is derived from the measured synthesis area, allowing 24% growth. Sized for
       52%, the bank's routing demand on M2 and M3 forced tenfold detours (``bank-route-4``), so
       it is sized for 46% (core 141.3 um x 123.1 um, outline 143.4 um x 125.3 um).
     - * floorplan check in CI on the placed bank (``make check-floorplan``), which adds the hold
         buffers and clock tree still to come
       * ``bank-place-1``: 49.1% after placement
       * ``scripts/layout_targets.tcl`` on the bank of ``bank-signoff-1`` (routed for two
         iterations only): 48.2%
   * - R10
     - SRAM stacks against both bank edges met across every channel, putting four SRAMs in one
       50 um bump cell, that is 4 x 3 mW over 2,500 um2 or 4.8 W/mm2. The top's drop could reach
       2.3 to 4.8% there while a check that spreads each bank's current over its pins passed.
     - medium
     - The SRAM stacks stand at the west edge and in the middle of each bank, turned MY with their
       pins facing east, and none touches the east edge, so neighbouring stacks never meet across a
       channel. Bumps are modelled at pad size, and the budget is split as 0.5% in the bank and 2.5%
       at the top, with the worst drops of the two levels added.
     - * floorplan check in CI (``make check-floorplan``: stack positions, none against the east
         edge)
       * ``signoff`` ir at both levels (``bank-signoff-1``: 1.08% against the bank's 0.5%, with M5
         straps every 10.8 um; ``top-signoff-1``: 0.71% against the top's 2.5%)
       * ``scripts/ir_sum.py`` on those two runs: 1.11% at most, summed at each bank's pins


Second Review
=============

The second review covered the interface changes made while the bank and top ports were settled. It
found the cases S1 to S6 and, with the reference semantics written down, the case S7.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - S1
     - In one cycle a bank freed one entry by a release and another by a completed SRAM write, but a
       one-bit credit return reported one of them. Each such cycle lost a credit until the intake
       deadlocked.
     - high
     - ``crd_count`` is a 2-bit count of the entries freed. A release is counted 3 cycles after it
       is at the pins, and a queued write in the cycle after its SRAM write.
     - * bench ``collide`` (all 16 queue entries filled), ``workload`` and the idle check at the end
         of every run
       * Murphi ``bank`` (``crd_count`` of 2 reached, credits conserved) and ``messages``
   * - S2
     - With most sketches advancing the epoch, a scrub pass that began when the epoch stood about 300
       lower finished after it stood 128 lower and so satisfied the hold. Its early rows had been
       scrubbed against the old epoch, and a way there reached age 256 and read as age 0. A scrub
       against the current epoch could also clear a way that a sketch in flight still counted as
       LIVE.
     - high
     - The scrub reference ``scr_epoch`` is the epoch of the oldest sketch in flight and travels to
       each bank with the register stages of the update path. The bank registers it at every row
       read and reports on ``scr_pass_epoch`` the value at the read of row 0 of its last complete
       pass. An advance to N needs (N - ``scr_pass_epoch``) mod 256 <= 128 in every bank.
     - * bench ``epoch`` (260 advances in a row, the epoch held at 127 advances and then run to 256,
         ways ageing past 128 in busy buckets)
       * Murphi ``bank``, and ``bank_scrub_epoch_late`` failing as expected
   * - S3
     - The scrubber read a row with an aged way, an insert then chose that way as its victim, and the
       scrubber's clear, written afterwards, erased the new entry.
     - high
     - A scrub clear is dropped, and the row read again, when the bucket has an entry that is not
       free at the read or gets one up to the cycle of the clear write. The clear writes zero words
       to the stale ways only.
     - * bench ``epoch`` (ways ageing past 128 in busy buckets)
       * Murphi ``bank``, and ``bank_scrub_no_drop`` failing as expected
   * - S4
     - A sketch accepted into the skid buffer just before a register clear was issued to banks that
       were clearing, and under steady traffic the condition for taking the clear (``sk_ready`` low
       with the tracker empty) need not occur at all.
     - medium
     - The clear stops issue when the core takes it. The top pulses ``clr_req`` once no sketch is in
       flight and every bank credit has returned, and each bank lets queued writes drain before its
       clear. The waiting sketches are then processed against the empty index.
     - * bench ``clear`` (each sketch around the clear shows by its result on which side it was
         processed, and a clear with the result FIFO held full), ``ahb`` (clears back to back)
       * Murphi ``bank`` (``clr_req`` with a busy queue is an error)
   * - S5
     - An asynchronously asserted reset dropped ``sk_ready`` and ``res_valid`` between clock edges
       while the sketcher and the delta encoder were still running, so a neighbour could see a
       transfer half taken or a changing input inside its setup window.
     - medium
     - Reset assertion is synchronized by two flip-flops like its release, and the ``sk_ready`` and
       ``res_valid`` flip-flops take their reset straight from the synchronizer. The link outputs
       change only at ``core_clk`` edges and are low within four edges of the pin falling.
     - * bench ``reset_core``, ``reset_both`` (link outputs checked to move only at ``core_clk``
         edges)
       * four-state reset simulation in Icarus (``make four-state``), in which ``sk_ready`` and
         ``res_valid`` are known from the fourth edge
   * - S6
     - The bank received no epoch with a lookup, so it could not tell a LIVE way from an aged one in
       the tag compare or age the ways for victim choice, and the intake had no way to learn when a
       bank's scrub pass began.
     - high
     - The lookup carries the sketch's epoch (``lkp_epoch``) and the update carries it too
       (``upd_epoch``). The scrubber takes ``scr_epoch`` and reports ``scr_pass_epoch``.
     - * bench ``epoch`` (ages 126 to 128 with an advance right behind a lookup)
       * Murphi ``bank`` (a hit on a way of an older epoch)
   * - S7
     - Sketch B shared only a bucket with sketch A in flight. B read the bucket before A's insert
       evicted the way that B hit, so B reported a base that the acceptance order had already
       evicted, and the result depended on timing.
     - high
     - The tracker stalls on equal bank and bucket (11 bits) instead of equal features, so every
       result equals the sequential one and each comparator shrinks from 32 to 11 bits.
     - * bench ``collide`` (a lookup right behind the insert that evicts its way), ``dedup``
       * Murphi ``messages``, and ``messages_feature_stall`` failing as expected


Review of the Intake Change
===========================

The change after the RTL freeze (Fruiteater-RSI Specification, section RTL Freeze), in the form of
commit ``39e7498``, replaced the
intake's head register and skid buffer by a two-entry input buffer, and lets the issue stage and the
tracker's free tail slot load whenever their gates are open. The review worked through reset, clear,
``core_ready`` low, an accept and an issue in one cycle, a full buffer, a full tracker and a release
while full, and then compared the old and new RTL side by side at the top and at each unit under
random stimulus (12.4 million cycles at the top over 16 seeds, 15 million cycles per unit, and
shorter four-state runs in Icarus). No port and no qualified internal value differed, so the review
found no failing case.

Two facts came out of it. The request crossbar, the banks and the collect stage copy ``lkp_*`` and
``desc_*`` in every cycle, so the extra loads reach their registers, but each use of those values is
qualified by a valid of the same delay. And no top-level bench run fills the tracker (13 of 16 slots
at most), so the ``slot_free`` term of the slot gate is exercised by the unit-level comparison only.
A fault in that term would pass the top-level bench, which is listed as a weakness of the bench.

The two later commits (the copy of the read pointer and the compare of both entries) were not part
of this review. The bench passes on them.


Review of the South Pin Move
============================

The change (Fruiteater-RSI Specification, section Floorplan) moved the AHB-Lite, clock, reset and
scan pins of the south edge from M7 over the two middle south banks to M3 in the middle channel,
after global routing had overflowed with them over the banks (``top-route-3``, ``top-route-4``).
The review read the floorplan, grid and global-routing databases of ``top-route-6`` without
changing them, followed the routing guides of the south nets, and timed that database with
global-routing parasitics in modes ``func`` and ``shift``. It found the two faults below.

The other cases were sound. The 158 pins fill consecutive M3 tracks on the track grid from 299.556
to 305.226 um, which is 5.69 um of the 9.37 um that the floorplan allows in the 10.37 um channel,
2.3 um clear of each bank and below the lowest strap end (y = 0.37 um). Across the channel M3, M5
and M7 offer 288, 216 and 162 tracks, about 500 after the straps and the router's reserve, and 97
to 121 nets cross it at any height (119 pins are connected, 39 AHB-Lite inputs are not). None of
them needs M7, and the nets spread into the spine at the channel's mouth without overflow. The
climb to the spine is the bank height of 125.28 um in either form, so the move adds no length. On
M3 it has 4.55 kOhm instead of 1.57 kOhm on M7, about 30 ps more without a buffer. Placement put
the AHB-Lite slave and both reset synchronizers beside the pins, and the worst AHB-Lite input and
output keep 1,099.5 ps and 1,202.0 ps of their 1.37 ns. ``core_rst_n`` reaches its first stage
through 4.0 ps of wire, the worst scan input keeps 112.9 ps in mode ``func``, and in mode ``shift``
every scan and reset port meets setup by at least 3.6 ns. Every timed south port meets hold by at
least 8.1 ps in both modes. ``core_clk`` stands at 302.409 um, 7 nm from the M7 pin it replaced and
151.2 um below the spine centre, and its input buffer stands in the first row, 1.08 um above the
edge. The run up the channel is common to the bank trunk and the register tree, so it changes
neither the skew nor the delay line. No M7 guide lies over the north-east banks, the north edge's
east half has no pin, and the move adds no cell that the ECO would change, so the ECO revision's
rules hold. No strap was moved or cut, and no SRAM stack moved, so the stacks of banks 3 and 5
still do not meet across the middle channel. The Fruiteater-RSI Integration Notes and the
Fruiteater-RSI Interface Specification give only the edge of these pins, which is still right. The
Fruiteater-RSI Specification, section Floorplan, now says that the configuration block sits in the
middle channel, because placement put the AHB-Lite slave there (258 cells, 1.1 to 79 um above the
south edge), with 864 of the 893 cells of ``u_config_core``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix as built or reason for none
     - Covered by
   * - P1
     - Repair placed 28 buffers of 17 south scan nets in the outer south channels, 1.35 to 106.4 um
       above the south edge. The west channel (143.4 to 153.8 um) holds those of bank 1
       (``scan_in[4]`` to ``scan_in[6]``, ``scan_out[4]`` to ``scan_out[7]``), the east channel
       (451.0 to 461.4 um) those of ``scan_out[17]``, ``scan_out[19]`` and ``scan_out[24]`` to
       ``scan_out[31]``. The banks block M1 to M6 down to the die edge, so these channels are dead
       ends and each net climbs back to the spine. Bank 7's chain end to ``scan_out[28]`` runs along
       the spine, down the east channel to a buffer at (456.9, 1.35) um, back up, along the spine
       and down the middle channel, about 665 um of global route against a shortest legal path of
       399 um. Its last net carries 75 fF, with 515 ps of wire delay and a slew of 1,551 ps at the
       pin, and the path meets the whole ``func`` period by 0.6 ps. The flow's slew report covers
       cell pins only and does not list it. The record of ``top-route-5`` calls the route down
       the channel longer than the M7 path, and the ``func`` constraints give it as about 330 um,
       but the shortest legal path is 399 um, 8.7 um shorter than to the M7 pin.
     - medium
     - Fixed. The four channels without pins (outer south, middle and east north) have no rows and
       no cells, so placement and repair stay on the path through the spine and the middle channel.
       The outputs carry a maximum transition of 320 ps, so sign-off and the flow's slew report
       measure the pin nets. Every output whose driver lies more than 100 um from its pin gets a
       buffer at the pin; ``top-signoff-4`` has no port over the limit, and two repair buffers on
       far scan nets (395.3 and 341.5 ps at their inputs) stay open. The scan
       outputs keep a tenth of the period outside in function mode, and the constraints' comment
       gives about 400 um.
     - * floorplan check (``make check-top-floorplan``): no cell other than taps, fill and decaps
         in a dead-end channel, seen to fail on the database of ``top-route-6`` (28 cells) and on
         a moved buffer (``make check-top-floorplan-bad``)
       * port slews in the flow's slew report and in sign-off's electrical check
         (``top-signoff-3``: five scan outputs over the limit; ``top-signoff-4``: none, two
         internal pins)
   * - P2
     - Eight pins stand on M3 tracks that the channel's central M5 strap pair (VSS at 302.640 to
       302.760 um, VDD at 302.832 to 302.952 um) closes with its M2-to-M5 via stacks, whose M3
       landings repeat every 0.54 um from y = 1.06 um up to the spine. They are ``ahb_haddr[8]``,
       ``ahb_haddr[10]``, ``ahb_hburst[0]``, ``ahb_hburst[2]``, ``ahb_hprot[2]``,
       ``ahb_hrdata[0]``, ``ahb_hrdata[2]`` and ``ahb_hrdata[4]``. The five connected nets among
       them must leave their tracks through staggered V3 cuts and M4 jogs within the 0.74 um below
       the first landing, and M5 above them is the strap itself. The M7 form kept every pin 0.2 um
       from the straps, and the floorplan check still tests M7 pins only, so it passes. The strap
       settings of the flow still say that the south pins sit between the M7 straps.
     - low
     - Fixed. The south pins take only M3 tracks at least 0.1 um clear of the channel's M5 strap
       pairs, whose numbers the grid and the pin placement share, and the strap settings name the
       north scan pins only.
     - floorplan check (``make check-top-floorplan``): M3 pins at least 0.1 um in x from supply
       shapes and via pads on M3 to M5, seen to fail on the database of ``top-route-6`` (15 pins,
       the eight above and seven within 0.1 um) and on a pin moved onto a strap
       (``make check-top-floorplan-bad``)
