=========================================
Fruiteater-RSI Interface Specification
=========================================

``rsi_index`` has two valid/ready links on ``core_clk``, one for sketches in and one for results
out, an AHB-Lite slave on ``fab_clk`` for configuration and status, two asynchronous resets and the
scan ports. The function behind the links is defined in the Fruiteater-RSI Specification, section
Sequential Semantics. This document gives what is seen at the ports and registers.


Ports
=====

==================  ====  =====  ============  ==========================================================
Port                Dir   Width  Clock         Function
==================  ====  =====  ============  ==========================================================
``core_clk``        in    1                    core clock, 1.0 GHz
``fab_clk``         in    1                    fabric clock, 400 MHz, asynchronous to ``core_clk``
``core_rst_n``      in    1      none          core reset, asynchronous, active low
``fab_rst_n``       in    1      none          fabric reset, asynchronous, active low
``sk_valid``        in    1      core_clk      sketch valid
``sk_ready``        out   1      core_clk      sketch ready, straight from a flip-flop
``sk_data``         in    128    core_clk      sketch word
``res_valid``       out   1      core_clk      result valid, from a flip-flop
``res_ready``       in    1      core_clk      result ready
``res_data``        out   64     core_clk      result word, from flip-flops
``ahb_hsel``        in    1      fab_clk       slave select
``ahb_haddr``       in    12     fab_clk       byte address within the 4 KB window
``ahb_htrans``      in    2      fab_clk       transfer type
``ahb_hwrite``      in    1      fab_clk       write
``ahb_hsize``       in    3      fab_clk       transfer size, word only
``ahb_hburst``      in    3      fab_clk       not used
``ahb_hprot``       in    4      fab_clk       not used
``ahb_hmastlock``   in    1      fab_clk       not used
``ahb_hready``      in    1      fab_clk       bus ready
``ahb_hwdata``      in    32     fab_clk       write data
``ahb_hrdata``      out   32     fab_clk       read data
``ahb_hreadyout``   out   1      fab_clk       slave ready, also high while ``fab_rst_n`` is low
``ahb_hresp``       out   1      fab_clk       slave response, 1 for ERROR, 0 while ``fab_rst_n`` is low
``scan_en``         in    1                    scan shift enable, 0 in function mode
``scan_mode``       in    1                    static test mode, 0 in function mode
``scan_in``         in    37                   scan chain inputs
``scan_out``        out   37                   scan chain outputs
==================  ====  =====  ============  ==========================================================

``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are not connected, and every beat is served as a
single transfer. Of ``ahb_htrans`` only bit 1 (NONSEQ or SEQ against IDLE or BUSY) is used, and of
``ahb_hwdata`` only the writable bits 1:0. The scan chains are listed in the Fruiteater-RSI Integration Notes, section Scan.


Formats
=======

Sketch word (``sk_data``):

=========  ==================  ================================================================
Bits       Field               Meaning
=========  ==================  ================================================================
31:0       ``FEATURE0``        super-feature 0
63:32      ``FEATURE1``        super-feature 1
95:64      ``FEATURE2``        super-feature 2
123:96     ``CHUNK``           chunk ID
124        ``ADVANCE``         advance the current epoch before this sketch
125        ``LOOKUP_ONLY``     report the best base and change nothing
126        ``FORCE_INSERT``    report no base and insert the chunk
127        ``USER``            carried to the result unchanged
=========  ==================  ================================================================

Result word (``res_data``):

=========  ==================  ================================================================
Bits       Field               Meaning
=========  ==================  ================================================================
27:0       ``BASE``            base ID found, 0 when ``FOUND`` is clear
55:28      ``CHUNK``           chunk ID of the sketch
57:56      ``VOTES``           votes of the best candidate's base, 0 without a candidate
58         ``FOUND``           a base was found
59         ``INSERTED``        the chunk was inserted
63:60      ``STREAM``          sketch bits 127:124
=========  ==================  ================================================================

Each field's value is defined in the Fruiteater-RSI Specification, section Sequential Semantics.
``VOTES`` is reported whenever a candidate exists, also when ``FOUND`` is clear because of
``VOTE_MIN`` or ``FORCE_INSERT``.


Links
=====

Both links transfer a word at a ``core_clk`` rising edge at which valid and ready are both high. The
sender holds valid and data stable until the transfer.

The sketch link accepts a sketch at every edge where ``sk_valid`` and ``sk_ready`` are high.
``sk_ready`` comes from a flip-flop and can fall without a transfer. It falls when the intake
cannot take another sketch, because the sketch at the head of the intake is not issued. Every cycle
in which that sketch is not issued, for any reason, is a stall, a pause of issue for a configuration
change or a clear included.

The result link shows every result on ``res_valid`` and ``res_data`` from flip-flops. Once
``res_valid`` is high it stays high with ``res_data`` unchanged until the transfer. A core reset is
the only exception (see Resets). While ``res_ready`` is low the result FIFO fills, and then the
intake stops issuing. The index then holds at most 15 sketches whose results have not been
transferred: 12 results in the result FIFO, one in the output register and two sketches in the
input buffer. No result is ever dropped.

Results leave in acceptance order, one for every accepted sketch. The latency is counted from the
edge that accepts a sketch to the edge after which ``res_valid`` first shows its result. It is at most
16 cycles, and 12 by design, for a sketch that meets none of the following:

* a bank conflict, which is a feature sharing bank and bucket (bits 10:0) with a feature of a sketch
  in flight, too few queue credits in a bank, or two or three features of the sketch in one bank,
  duplicates included
* a wait behind an earlier sketch that, at its acceptance, is still in the input buffer or still
  sending its lookups
* ``res_ready`` low at any time from its acceptance until its result is shown
* a clear or a ``CONFIG`` write that pauses issue before the sketch is issued
* the configuration fetch after a reset
* the epoch hold, which with uniformly random features never acts while the epoch advances fewer
  than 128 times in any 2,500 ``core_clk`` cycles (less often than once every 20 cycles when the
  advances are spread evenly)

Below that advance rate only bank conflicts and the system's own actions (``res_ready`` low, a
clear, a ``CONFIG`` write, a reset) lengthen the latency. The intake check and its stalls are listed
in the Fruiteater-RSI Specification, section Units and Pipeline, and the advance rate is derived in
its section Scrubber and Epoch Hold. With ``sk_valid`` and ``res_ready`` held high, uniformly random
features and the epoch advancing within that rate, the index takes at most 2.0 core cycles per
sketch on average.


Registers
=========

Registers are 32 bits wide and word aligned in a 4 KB window (``ahb_haddr[11:0]``).

======  ================  ============  ==========  ===============================================
Offset  Name              Access        Reset       Content
======  ================  ============  ==========  ===============================================
0x000   ``ID``            RO            0x52534901  identification
0x004   ``CONFIG``        RW            0x00000001  [1:0] ``VOTE_MIN``
0x008   ``CONTROL``       WO, reads 0   0           [0] ``CLEAR``: write 1 to clear the index
0x00C   ``STATUS``        RO            see below   [0] ``CORE_RESET``, [1] ``CONFIG_BUSY``,
                                                    [2] ``CLEAR_BUSY``
0x010   ``EPOCH``         RO, snapshot  0           [7:0] current epoch
0x014   ``SKETCH_COUNT``  RO, snapshot  0           sketches accepted
0x018   ``FOUND_COUNT``   RO, snapshot  0           results with ``FOUND``
0x01C   ``INSERT_COUNT``  RO, snapshot  0           results with ``INSERTED``
0x020   ``STALL_COUNT``   RO, snapshot  0           cycles in which the sketch at the head of the
                                                    intake was not issued, for any reason
======  ================  ============  ==========  ===============================================

Unused bits read 0. The counters are 32 bits and wrap. They and the epoch are held in the core domain
and are reset by the core reset only. ``CONFIG`` is held in the fabric domain and is reset by the
fabric reset only. The epoch advances when an advancing sketch is issued, not when it is accepted,
so ``EPOCH`` does not yet count an advancing sketch that waits in the input buffer. ``FOUND_COUNT``
and ``INSERT_COUNT`` count a result when the ranker makes it, before it is transferred, and so
include results still waiting on the link.

==================  =====================================================================================
``STATUS`` bit      Set while
==================  =====================================================================================
``CORE_RESET``      the core domain is in reset, as seen through the synchronizer in the fabric domain
``CONFIG_BUSY``     a configuration (written, or to be fetched again after a reset) is not yet taken by
                    the core, and always while the core is in reset
``CLEAR_BUSY``      a clear has been written and has not finished
==================  =====================================================================================

After a fabric reset ``CONFIG_BUSY`` is set until the core has fetched the configuration, and the
other two bits show the state of the core.

Transfers are served as follows:

* A read of ``ID``, ``CONFIG``, ``CONTROL`` or ``STATUS`` and every write complete with OKAY and no
  wait state. Writes to read-only registers are ignored.
* A snapshot read (``EPOCH`` to ``STALL_COUNT``) holds ``ahb_hreadyout`` low while its request
  crosses to the core and a fresh value crosses back, then completes with OKAY. The wait states last
  at most four ``core_clk`` cycles plus four ``fab_clk`` cycles. A read that closely follows another
  snapshot read first waits for the earlier acknowledge to fall, which adds at most four ``core_clk``
  cycles plus three ``fab_clk`` cycles. At the nominal clocks these bounds come to 5 and 10 wait
  states. The value is the register's content at one ``core_clk`` cycle between the address phase
  and the completion. An event is counted one ``core_clk`` cycle after it occurs.
* The two-cycle ERROR response is given for an offset above 0x020, an address that is not word
  aligned, an ``ahb_hsize`` other than word, and a ``CONTROL`` write or snapshot read while
  ``STATUS.CORE_RESET`` is set. A snapshot read that is waiting when the core enters reset also ends
  with ERROR. A transfer that ends with ERROR has no effect. It writes no ``CONFIG`` value and starts
  no clear.
* IDLE and BUSY transfers complete with OKAY and no wait state.


Configuration Updates
=====================

A ``CONFIG`` write changes the fabric register at once, so a read returns the new value. The value
then crosses to the core. The core stops issuing new sketches, waits until no sketch is in flight, and
applies the value between two sketches. Each sketch therefore uses exactly one ``VOTE_MIN``. The
change falls between two consecutive sketches of the acceptance order. A ``STATUS`` read directly
after the write shows ``CONFIG_BUSY`` set. Every sketch whose result was
transferred before the write's address phase uses the old value. Every sketch accepted after a
``STATUS`` read that returns ``CONFIG_BUSY`` clear after the write uses the new value. Between those
two points the place of the change is free.

Two writes in quick succession leave the core with the last value. The earlier one may or may not be
applied in between.


Register Clear
==============

Writing 1 to ``CONTROL.CLEAR`` empties the index and sets the current epoch to 0. The core takes the
request and stops issuing at once. Sketches already issued complete against the old index, and their
results leave normally. When no sketch is in flight every bank clears its 256 rows, which takes
about 260 cycles. Issue then resumes, and sketches accepted but not yet issued are processed against
the empty index. ``CLEAR_BUSY`` is set from the write, so a ``STATUS`` read directly after it shows the
bit, and stays set until the clear has finished. The counters are not
changed by a clear.

The clear falls between two consecutive sketches of the acceptance order. Every sketch whose result
was transferred before the write's address phase comes before it, and every sketch accepted after a
``STATUS`` read that returns ``CLEAR_BUSY`` clear after the write comes after it. Between those two
points the place of the clear is free. A clear written while ``CLEAR_BUSY`` is set either joins the
waiting clear or runs once more after the current one. In both cases the index is empty at one point
after the write, and which of the two happens is free.


Resets
======

Both resets are asynchronous and active low at the pins. Each is synchronized into its own clock
domain, for assertion as well as release, by two flip-flops. ``scan_mode`` bypasses the
synchronizers.

==============================  ==============================================================================
Reset                           Effect
==============================  ==============================================================================
``core_rst_n`` alone            Within 4 ``core_clk`` edges after the pin falls, ``sk_ready`` and
                                ``res_valid`` are low, and they stay low until the core is ready again.
                                Sketches in flight and results not yet transferred are lost. After release
                                the banks clear (about 260 cycles), the core fetches the configuration from
                                the fabric register, and ``sk_ready`` rises. The index is empty, the epoch
                                and the counters are 0. The fabric registers keep their values.
                                ``STATUS.CORE_RESET`` is set while the core is in reset.
``fab_rst_n`` alone             The fabric registers return to their reset values, so ``CONFIG.VOTE_MIN`` is
                                1. Transfers on the AHB port are not served while the fabric domain is in
                                reset. ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the fall of the
                                pin, without waiting for a ``fab_clk`` edge. The core issues no new sketch
                                after the fourth ``core_clk`` edge that follows the fourth ``fab_clk`` edge
                                after the pin falls. Sketches issued up to then use the ``VOTE_MIN`` in
                                force before the reset, and later ones the value fetched after the release.
                                The core completes the sketches in flight, fetches the configuration again
                                after the release and resumes. The index, the epoch and the counters are
                                kept. A clear already taken by the core completes. A clear written but not
                                yet taken is lost with the fabric reset.
both together                   As ``core_rst_n`` alone, with the fabric registers at their reset values.
==============================  ==============================================================================

During a core reset alone the AHB port stays in service. ``ID``, ``CONFIG`` and ``STATUS`` can be
read and ``CONFIG`` can be written. A ``CONFIG`` write completes with OKAY and is fetched by the core
after its reset. A ``CONTROL`` write or snapshot read gets the ERROR response while
``STATUS.CORE_RESET`` is set, and a clear that was written but not taken by the core when it entered
reset is dropped, because the reset empties the index anyway.

The fabric reset ends for the AHB slave at the third ``fab_clk`` rising edge after ``fab_rst_n``
rises, and the slave serves every transfer whose address phase is sampled after that edge. The AHB
master must start no transfer before it, a requirement of this block on the system and not of
AHB-Lite, and an access in the first cycle after the reset is one whose address phase
follows that edge directly. ``ahb_hreadyout`` stays high throughout the reset. The core domain
leaves reset at the second or third ``core_clk`` edge after ``core_rst_n`` rises, and the intake
one edge later, but the sketch link accepts nothing before ``sk_ready`` rises.

Each reset pin must be held low for at least 50 ns, alone or together with the other (50
``core_clk`` cycles, 20 ``fab_clk`` cycles), with both clocks running. The need is set by the
handshakes between the clocks, because each side must stay in reset until the other side has seen it
and withdrawn every request or acknowledge raised before it. A synchronizer output follows its input
at the second or third edge of its own clock, and the logic that reads it acts one edge later.

==============  =====================================================================  ============
Pin             Path that must finish inside the reset                                 Need
==============  =====================================================================  ============
``core_rst_n``  core acknowledges fall, the fabric side drops its requests within       11 ns
                3 fab_clk cycles, the core's request synchronizers read 0 within 2
                core_clk cycles more (10 core edges, plus one edge of the pin's own
                synchronizer)
``fab_rst_n``   fabric requests fall, the core drops its acknowledges within 3          15 ns
                core_clk cycles, the fabric's acknowledge synchronizers read 0 within
                2 fab_clk cycles more (5 fab edges, plus one edge of the pin's own
                synchronizer)
==============  =====================================================================  ============

A shorter core reset can leave the core waiting for a configuration that is never sent, and a
shorter fabric reset can let a stale acknowledge complete the first request after the reset, so that
configuration is lost. The two needs are independent, so they hold as well when both pins are low
together or overlapping. The reset tree stages to the banks delay the core reset but do not shorten
it, and the bank clear that follows the release is counted after the reset.


Colliding Requests
==================

Wherever two requests meet on one address or resource, the outcome is as below. Unless stated
otherwise, the results are those of the sequential semantics and only the timing differs.

========================================  ==============================================================
Case                                      Outcome
========================================  ==============================================================
two features of one sketch in one bank    They are looked up in consecutive cycles in feature order.
                                          This is a bank conflict.
two features of one sketch in one bucket  Both see the row as it stood before the sketch. Inserts are
                                          made in feature order and the second sees the first.
duplicate features in one sketch          The first occurrence counts. The others are looked up but
                                          neither vote nor update. This is a bank conflict.
a sketch sharing bank and bucket with a   It waits at the intake until the earlier sketch's update of
sketch in flight, equal features          that bucket is issued, and then sees that update.
included
an update and a lookup of one bucket in   The update is applied first and the lookup sees it.
one bank cycle
two queue entries freed in one cycle      ``crd_count`` is 2 and both credits return in that cycle.
the scrubber and an insert or bump on     The scrub clear is dropped and the row is scrubbed again
one row                                   later. The insert or bump stands.
the scrubber, a lookup and a queued       The lookup goes first, then the oldest queued write, then the
write at one SRAM                         scrubber.
an epoch advance while older sketches     Each sketch uses its own epoch. The sketches in flight are
are in flight                             unaffected.
an ``ADVANCE`` sketch that meets the      It waits, and the sketches behind it wait in order.
epoch hold
a clear with sketches in flight           They complete against the old index before the clear.
a clear with sketches accepted but not    They are processed after the clear, against the empty index
issued                                    with epoch 0.
a clear written while ``CLEAR_BUSY`` is   It joins the waiting clear or runs once more. Which of the two
set                                       happens is free.
a ``CONFIG`` write with sketches in       The value is applied between sketches once none is in flight.
flight
a clear and a ``CONFIG`` write waiting    Both take effect before the next sketch is issued. Their order
together                                  has no effect on any result.
two ``CONFIG`` writes in quick            The last value stays. The first may or may not be applied in
succession                                between.
a ``CONFIG`` write racing a snapshot      The two are independent. Whether the counters read include
read                                      sketches processed with the new value is free.
two snapshot reads                        Each returns its own register at one cycle. Two registers read
                                          one after the other are sampled at different cycles.
an AHB access during a core reset         A ``CONTROL`` write or snapshot read gets ERROR. A ``CONFIG``
                                          write ends OKAY and is fetched after the reset. Other reads
                                          end OKAY.
a snapshot read waiting when the core     The read ends with ERROR.
enters reset
a core reset during a register clear      The clear is abandoned and ``CLEAR_BUSY`` falls. The reset
                                          empties the index itself.
an AHB access during a fabric reset       It is not served. The master must drive IDLE.
a core reset at the edge of a sketch      ``sk_ready`` falls one edge before the intake takes the reset,
transfer                                  so no sketch is transferred at an edge at which the intake is
                                          reset. A sketch transferred at the last edge before ``sk_ready``
                                          falls is lost with the sketches in flight.
a core reset with a result waiting on     ``res_valid`` falls within 4 edges and the result is lost.
the link
a fabric reset while a ``CONFIG`` value   The core drops the value and fetches the reset value after the
crosses                                   release.
a core reset while a ``CONFIG`` value     The core fetches the fabric register after its release.
crosses
========================================  ==============================================================


Bank Partition
==============

``rsi_bank`` is hardened once and placed eight times. Every input goes straight to a flip-flop and
every output comes straight from one. "Cycle c at the pins" is the value on the bank's pins in clock
cycle c. ``ENTRY_W`` is clog2(``QUEUE_DEPTH``), 4 for the planned depth of 16.

==================  ====  ===========  ==========================================================================
Port                Dir   Width        Function
==================  ====  ===========  ==========================================================================
``core_clk``        in    1            clock
``rst_n``           in    1            synchronous reset, active low, registered once inside before use
``lkp_valid``       in    1            lookup
``lkp_bucket``      in    8            bucket
``lkp_tag``         in    21           tag
``lkp_epoch``       in    8            the sketch's epoch, reference for LIVE
``lkp_slot``        in    4            tracker slot, returned unchanged
``lkp_lane``        in    2            lane, returned unchanged
``upd_valid``       in    1            update
``upd_entry``       in    ``ENTRY_W``  queue entry named by the lookup's response
``upd_op``          in    2            0 release, 1 insert, 2 bump, 3 acts as release
``upd_base``        in    28           new base (the chunk ID) for an insert, base to match for a bump
``upd_epoch``       in    8            the sketch's epoch: epoch of an inserted way, and reference for LIVE
                                       and age in victim choice and bump match
``rsp_valid``       out   1            response, 3 cycles after its lookup at the pins
``rsp_hit``         out   4            way w is LIVE against ``lkp_epoch`` and holds ``lkp_tag``
``rsp_base``        out   4 x 28       way w at [28w+27:28w]
``rsp_epoch``       out   4 x 8        way w at [8w+7:8w]
``rsp_weight``      out   4 x 6        way w at [6w+5:6w]
``rsp_entry``       out   ``ENTRY_W``  queue entry allocated to this lookup
``rsp_slot``        out   4            ``lkp_slot`` of the lookup
``rsp_lane``        out   2            ``lkp_lane`` of the lookup
``crd_count``       out   2            queue entries freed in this cycle (0 to 2)
``clr_req``         in    1            one-cycle pulse: clear all 256 rows
``clr_busy``        out   1            see below
``scr_epoch``       in    8            scrub reference: epoch of the oldest sketch in flight, else the current
                                       epoch
``scr_pass_epoch``  out   8            ``scr_epoch`` at the start of the last completed scrub pass
``scan_en``         in    1            shift enable and clock-gate test enable
``scan_in``         in    4            chains 0 to 3
``scan_out``        out   4            chains 0 to 3
==================  ====  ===========  ==========================================================================

A lookup at the pins in cycle c allocates a free queue entry and gives its response at the pins in
cycle c + 3. The response reflects the updates at the pins in cycles up to and including c, and the
update of the entry can be at the pins from cycle c + 3 on. While ``rsp_valid`` is low the ``rsp_``
data outputs hold their last value and carry no response. The top guarantees a free entry through
its credits, which start at ``QUEUE_DEPTH`` per bank and return by ``crd_count``. At most one lookup
and one update arrive per cycle. ``clr_busy`` is high while ``rst_n`` is low, during the clear that
follows the reset release, and from 2 cycles after a ``clr_req`` at the pins until that clear ends.
The top sends no lookup or update while ``clr_busy`` is high, and pulses ``clr_req`` only when every
credit of the bank has returned. ``scr_epoch`` at the pins must never be older than the
``upd_epoch`` of an update that the bank has already received. A clear counts as a completed scrub
pass that started at the ``scr_epoch`` registered at its write of row 0. The timing of ``crd_count``
and ``clr_busy`` and the ordering rules inside the bank are given in the Fruiteater-RSI
Specification, section Bank.
