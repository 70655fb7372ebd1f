module rsi_bank_tb;

  import rsi_pkg::*;
  import rsi_tb_pkg::random_source;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BASE_FIXED = 0;
  localparam int BASE_MATCH = 1;
  localparam int BASE_ANY = 2;
  localparam int BASE_POOL = 3;

  // one lookup at the bank pins and the update that later names its entry
  class bank_request;
    int bucket;
    bit [TAG_W-1:0] tag;
    bit [EPOCH_W-1:0] epoch;
    bit [1:0] op;
    int base_rule;
    bit [BASE_W-1:0] base;
    int gap;
    int delay;
    longint lookup_cycle;
    longint update_cycle;
    bit [SLOT_W-1:0] slot;
    bit [LANE_W-1:0] lane;
    int entry;
    bit [NUM_WAYS-1:0][ROW_W-1:0] expected;

    function new(int request_bucket, bit [TAG_W-1:0] request_tag, bit [EPOCH_W-1:0] request_epoch,
                 bit [1:0] request_op, int rule, bit [BASE_W-1:0] request_base, int request_gap,
                 int request_delay);
      bucket = request_bucket;
      tag = request_tag;
      epoch = request_epoch;
      op = request_op;
      base_rule = rule;
      base = request_base;
      gap = request_gap;
      delay = request_delay;
      entry = -1;
    endfunction
  endclass

  // run control

  string test_name;
  int unsigned seed;
  real core_period;
  int error_count;
  random_source random;

  logic                           core_clk;
  logic                           rst_n;
  logic                           lkp_valid;
  logic [BUCKET_W-1:0]            lkp_bucket;
  logic [TAG_W-1:0]               lkp_tag;
  logic [EPOCH_W-1:0]             lkp_epoch;
  logic [SLOT_W-1:0]              lkp_slot;
  logic [LANE_W-1:0]              lkp_lane;
  logic                           upd_valid;
  logic [ENTRY_W-1:0]             upd_entry;
  logic [1:0]                     upd_op;
  logic [BASE_W-1:0]              upd_base;
  logic [EPOCH_W-1:0]             upd_epoch;
  logic                           rsp_valid;
  logic [NUM_WAYS-1:0]            rsp_hit;
  logic [NUM_WAYS*BASE_W-1:0]     rsp_base;
  logic [NUM_WAYS*EPOCH_W-1:0]    rsp_epoch;
  logic [NUM_WAYS*WEIGHT_W-1:0]   rsp_weight;
  logic [ENTRY_W-1:0]             rsp_entry;
  logic [SLOT_W-1:0]              rsp_slot;
  logic [LANE_W-1:0]              rsp_lane;
  logic [1:0]                     crd_count;
  logic                           clr_req;
  logic                           clr_busy;
  logic [EPOCH_W-1:0]             scr_epoch;
  logic [EPOCH_W-1:0]             scr_pass_epoch;
  logic                           scan_en;
  logic [BANK_CHAINS-1:0]         scan_in;
  logic [BANK_CHAINS-1:0]         scan_out;

  rsi_bank dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .lkp_valid     (lkp_valid),
    .lkp_bucket    (lkp_bucket),
    .lkp_tag       (lkp_tag),
    .lkp_epoch     (lkp_epoch),
    .lkp_slot      (lkp_slot),
    .lkp_lane      (lkp_lane),
    .upd_valid     (upd_valid),
    .upd_entry     (upd_entry),
    .upd_op        (upd_op),
    .upd_base      (upd_base),
    .upd_epoch     (upd_epoch),
    .rsp_valid     (rsp_valid),
    .rsp_hit       (rsp_hit),
    .rsp_base      (rsp_base),
    .rsp_epoch     (rsp_epoch),
    .rsp_weight    (rsp_weight),
    .rsp_entry     (rsp_entry),
    .rsp_slot      (rsp_slot),
    .rsp_lane      (rsp_lane),
    .crd_count     (crd_count),
    .clr_req       (clr_req),
    .clr_busy      (clr_busy),
    .scr_epoch     (scr_epoch),
    .scr_pass_epoch(scr_pass_epoch),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench state

  longint cycle;
  bit running;
  bit [ROW_W-1:0] rows [NUM_BUCKETS][NUM_WAYS];
  bank_request plan [$];
  bank_request flight [$];
  bank_request waiting [$];
  longint last_lookup_cycle;
  int credits;
  int credits_returned;
  int entries_taken;
  bit [EPOCH_W-1:0] epoch;
  bit [EPOCH_W-1:0] reference;
  longint clear_cycle;
  longint ramp_from [$];
  longint ramp_to [$];
  bit [EPOCH_W-1:0] driven_reference [longint];
  bit [EPOCH_W-1:0] seen_pass_epoch [longint];
  bit busy_seen;
  longint busy_rise;
  longint busy_fall;
  int lookups_checked;
  int updates_sent;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0t ps, cycle %0d: %s", $time, cycle, message);
    if (error_count >= 20)
      finish_run();
  endfunction

  function automatic void finish_run();
    $display("summary: %0d lookups checked, %0d updates, %0d credits returned", lookups_checked, updates_sent,
             credits_returned);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // reference rows

  function automatic bit is_live(bit [ROW_W-1:0] row, bit [EPOCH_W-1:0] against);
    bit [EPOCH_W-1:0] age;
    age = against - row[ROW_EPOCH_LSB +: EPOCH_W];
    return row[ROW_VALID] && !age[EPOCH_W-1];
  endfunction

  function automatic bit [ROW_W-1:0] make_row(bit [TAG_W-1:0] tag, bit [BASE_W-1:0] base,
                                              bit [EPOCH_W-1:0] row_epoch, bit [WEIGHT_W-1:0] weight);
    bit [ROW_W-1:0] row;
    row = '0;
    row[ROW_VALID] = 1'b1;
    row[ROW_TAG_LSB +: TAG_W] = tag;
    row[ROW_BASE_LSB +: BASE_W] = base;
    row[ROW_EPOCH_LSB +: EPOCH_W] = row_epoch;
    row[ROW_WEIGHT_LSB +: WEIGHT_W] = weight;
    return row;
  endfunction

  function automatic int insert_victim(int bucket, bit [EPOCH_W-1:0] against);
    int victim;
    bit [EPOCH_W-1:0] victim_age;
    for (int way = 0; way < NUM_WAYS; way++)
      if (!is_live(rows[bucket][way], against))
        return way;
    victim = 0;
    victim_age = against - rows[bucket][0][ROW_EPOCH_LSB +: EPOCH_W];
    for (int way = 1; way < NUM_WAYS; way++) begin
      bit [EPOCH_W-1:0] age;
      age = against - rows[bucket][way][ROW_EPOCH_LSB +: EPOCH_W];
      if (age > victim_age || (age == victim_age && rows[bucket][way][ROW_WEIGHT_LSB +: WEIGHT_W]
                                                    < rows[bucket][victim][ROW_WEIGHT_LSB +: WEIGHT_W])) begin
        victim = way;
        victim_age = age;
      end
    end
    return victim;
  endfunction

  function automatic int bump_way(int bucket, bit [TAG_W-1:0] tag, bit [BASE_W-1:0] base,
                                  bit [EPOCH_W-1:0] against);
    for (int way = 0; way < NUM_WAYS; way++)
      if (is_live(rows[bucket][way], against) && rows[bucket][way][ROW_TAG_LSB +: TAG_W] == tag
          && rows[bucket][way][ROW_BASE_LSB +: BASE_W] == base)
        return way;
    return -1;
  endfunction

  function automatic bit [BASE_W-1:0] choose_base(bank_request request);
    bit [BASE_W-1:0] options [$];
    case (request.base_rule)
      BASE_MATCH:
        for (int way = 0; way < NUM_WAYS; way++)
          if (is_live(rows[request.bucket][way], request.epoch)
              && rows[request.bucket][way][ROW_TAG_LSB +: TAG_W] == request.tag)
            options.push_back(rows[request.bucket][way][ROW_BASE_LSB +: BASE_W]);
      BASE_ANY:
        for (int way = 0; way < NUM_WAYS; way++)
          if (rows[request.bucket][way][ROW_VALID])
            options.push_back(rows[request.bucket][way][ROW_BASE_LSB +: BASE_W]);
      BASE_POOL:
        options.push_back(BASE_W'(1 + random.below(5)));
      default:
        options.push_back(request.base);
    endcase
    if (options.size() == 0)
      return BASE_W'(1 + random.below(5));
    return options[random.below(options.size())];
  endfunction

  // an update at the pins, applied in pin order
  function automatic void apply_update(bank_request request);
    int way;
    case (request.op)
      OP_INSERT: begin
        way = insert_victim(request.bucket, request.epoch);
        rows[request.bucket][way] = make_row(request.tag, request.base, request.epoch, WEIGHT_W'(1));
      end
      OP_BUMP: begin
        way = bump_way(request.bucket, request.tag, request.base, request.epoch);
        if (way >= 0 && rows[request.bucket][way][ROW_WEIGHT_LSB +: WEIGHT_W] != WEIGHT_MAX)
          rows[request.bucket][way][ROW_WEIGHT_LSB +: WEIGHT_W]++;
      end
      default: ;
    endcase
  endfunction

  function automatic void check_response(bank_request request);
    for (int way = 0; way < NUM_WAYS; way++) begin
      bit [ROW_W-1:0] row;
      bit hit;
      row = request.expected[way];
      hit = is_live(row, request.epoch) && row[ROW_TAG_LSB +: TAG_W] == request.tag;
      if (rsp_hit[way] !== hit || rsp_base[way*BASE_W +: BASE_W] !== row[ROW_BASE_LSB +: BASE_W]
          || rsp_epoch[way*EPOCH_W +: EPOCH_W] !== row[ROW_EPOCH_LSB +: EPOCH_W]
          || rsp_weight[way*WEIGHT_W +: WEIGHT_W] !== row[ROW_WEIGHT_LSB +: WEIGHT_W])
        fail($sformatf("lookup of bucket %0d tag %h at cycle %0d, way %0d: seen hit %b base %h epoch %h weight %0d, expected hit %b base %h epoch %h weight %0d",
                       request.bucket, request.tag, request.lookup_cycle, way, rsp_hit[way],
                       rsp_base[way*BASE_W +: BASE_W], rsp_epoch[way*EPOCH_W +: EPOCH_W],
                       rsp_weight[way*WEIGHT_W +: WEIGHT_W], hit, row[ROW_BASE_LSB +: BASE_W],
                       row[ROW_EPOCH_LSB +: EPOCH_W], row[ROW_WEIGHT_LSB +: WEIGHT_W]));
    end
    if (rsp_slot !== request.slot || rsp_lane !== request.lane)
      fail($sformatf("lookup at cycle %0d returned slot %0d lane %0d, sent %0d and %0d", request.lookup_cycle,
                     rsp_slot, rsp_lane, request.slot, request.lane));
    foreach (waiting[i])
      if (waiting[i].entry == int'(rsp_entry))
        fail($sformatf("lookup at cycle %0d got entry %0d, which still waits for its update", request.lookup_cycle,
                       rsp_entry));
    lookups_checked++;
  endfunction

  // pins, one cycle per edge: outputs of the cycle that ended, then inputs of the next

  function automatic bit update_pending(longint at, int bucket);
    foreach (waiting[i])
      if (waiting[i].update_cycle == at && waiting[i].bucket == bucket)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_ramp(longint at);
    foreach (ramp_from[i])
      if (at >= ramp_from[i] && at <= ramp_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge core_clk) begin : pins
    bank_request request;
    bank_request update;
    int chosen;

    cycle++;
    if (running) begin

      // outputs of the previous cycle
      if (flight.size() > 0 && flight[0].lookup_cycle == cycle - 4) begin
        request = flight.pop_front();
        if (rsp_valid !== 1'b1) begin
          fail($sformatf("no response to the lookup at cycle %0d", request.lookup_cycle));
        end else begin
          check_response(request);
          request.entry = int'(rsp_entry);
          waiting.push_back(request);
        end
      end else if (rsp_valid !== 1'b0) begin
        fail("response with no lookup three cycles before");
      end
      if (crd_count === 2'd3 || $isunknown(crd_count))
        fail($sformatf("crd_count reads %b", crd_count));
      else
        credits_returned += int'(crd_count);
      credits += crd_count === 2'd3 ? 0 : int'(crd_count);
      if (clr_busy && !busy_seen) begin
        busy_seen = 1'b1;
        busy_rise = cycle - 1;
      end else if (!clr_busy && busy_seen && busy_fall < 0) begin
        busy_fall = cycle - 1;
      end
      seen_pass_epoch[cycle - 1] = scr_pass_epoch;

      // update of this cycle, the oldest when two fall together
      update = null;
      chosen = -1;
      foreach (waiting[i])
        if (waiting[i].update_cycle <= cycle && chosen < 0)
          chosen = i;
      if (chosen >= 0) begin
        update = waiting[chosen];
        waiting.delete(chosen);
        foreach (waiting[i])
          if (waiting[i].update_cycle <= cycle)
            waiting[i].update_cycle = cycle + 1;
        update.base = choose_base(update);
        apply_update(update);
        updates_sent++;
        upd_valid <= 1'b1;
        upd_entry <= ENTRY_W'(update.entry);
        upd_op <= update.op;
        upd_base <= update.base;
        upd_epoch <= update.epoch;
      end else begin
        upd_valid <= 1'b0;
        upd_entry <= ENTRY_W'(random.next());
        upd_op <= 2'(random.next());
        upd_base <= BASE_W'(random.next());
        upd_epoch <= EPOCH_W'(random.next());
      end

      // lookup of this cycle, never one cycle ahead of an update of its bucket
      request = null;
      if (plan.size() > 0 && cycle > last_lookup_cycle + plan[0].gap && credits > 0
          && !update_pending(cycle + 1, plan[0].bucket)) begin
        request = plan.pop_front();
        request.lookup_cycle = cycle;
        request.update_cycle = cycle + request.delay;
        request.slot = SLOT_W'(random.next());
        request.lane = LANE_W'(random.next());
        for (int way = 0; way < NUM_WAYS; way++)
          request.expected[way] = rows[request.bucket][way];
        flight.push_back(request);
        last_lookup_cycle = cycle;
        credits--;
        entries_taken++;
        lkp_valid <= 1'b1;
        lkp_bucket <= BUCKET_W'(request.bucket);
        lkp_tag <= request.tag;
        lkp_epoch <= request.epoch;
        lkp_slot <= request.slot;
        lkp_lane <= request.lane;
      end else begin
        lkp_valid <= 1'b0;
        lkp_bucket <= BUCKET_W'(random.next());
        lkp_tag <= TAG_W'(random.next());
        lkp_epoch <= EPOCH_W'(random.next());
        lkp_slot <= SLOT_W'(random.next());
        lkp_lane <= LANE_W'(random.next());
      end

      // clear and scrub reference
      clr_req <= cycle == clear_cycle;
      if (in_ramp(cycle))
        reference = reference + 8'd1;
      driven_reference[cycle] = reference;
      scr_epoch <= reference;
    end
  end

  // stimulus helpers

  function automatic void add(int bucket, bit [TAG_W-1:0] tag, bit [1:0] op, int rule, bit [BASE_W-1:0] base,
                              int gap, int delay);
    bank_request request;
    request = new(bucket, tag, epoch, op, rule, base, gap, delay);
    plan.push_back(request);
  endfunction

  task automatic settle();
    while (plan.size() > 0 || flight.size() > 0 || waiting.size() > 0)
      @(posedge core_clk);
    while (credits < QUEUE_DEPTH)
      @(posedge core_clk);
    repeat (4)
      @(posedge core_clk);
    if (credits != QUEUE_DEPTH)
      fail($sformatf("%0d credits back once the bank is idle, expected %0d", credits, QUEUE_DEPTH));
  endtask

  // a lookup whose response shows the whole row to the reference check
  function automatic void read_back(int bucket);
    add(bucket, TAG_W'(random.next()), OP_RELEASE, BASE_POOL, '0, 0, 4);
  endfunction

  // Two lookups of one bucket in consecutive cycles, whose updates follow each other in consecutive
  // cycles, so the second is decided while the first one's change has not reached the row images.
  function automatic void back_to_back(int bucket, bit [TAG_W-1:0] first_tag, bit [1:0] first_op,
                                       int first_rule, bit [BASE_W-1:0] first_base, bit [TAG_W-1:0] second_tag,
                                       bit [1:0] second_op, int second_rule, bit [BASE_W-1:0] second_base);
    add(bucket, first_tag, first_op, first_rule, first_base, 2, 5);
    add(bucket, second_tag, second_op, second_rule, second_base, 0, 5);
    add(bucket, TAG_W'(random.next()), OP_RELEASE, BASE_POOL, '0, 6, 4);
  endfunction

  // a full row of four ways of one epoch, with the given weights
  function automatic void fill_row(int bucket, int weights [4]);
    for (int way = 0; way < NUM_WAYS; way++)
      add(bucket, TAG_W'(16 * bucket + way), OP_INSERT, BASE_FIXED, BASE_W'(256 * bucket + way), 6, 4);
    for (int way = 0; way < NUM_WAYS; way++)
      for (int bump = 1; bump < weights[way]; bump++)
        add(bucket, TAG_W'(16 * bucket + way), OP_BUMP, BASE_FIXED, BASE_W'(256 * bucket + way), 6, 4);
  endfunction

  // tests

  // a bump right behind an insert of its bucket, against the way that the insert writes
  task automatic test_follow();
    bit [TAG_W-1:0] tag;
    for (int bucket = 20; bucket < 28; bucket++) begin
      tag = TAG_W'(random.next());
      if (bucket % 2 == 1)
        tag[17] = ~tag[17];
      back_to_back(bucket, tag, OP_INSERT, BASE_FIXED, BASE_W'(7000 + bucket), tag, OP_BUMP, BASE_FIXED,
                   BASE_W'(7000 + bucket));
      back_to_back(bucket, tag ^ TAG_W'(1 << 17), OP_INSERT, BASE_FIXED, BASE_W'(7100 + bucket), tag, OP_BUMP,
                   BASE_FIXED, BASE_W'(7100 + bucket));
      back_to_back(bucket, tag, OP_INSERT, BASE_FIXED, BASE_W'(7200 + bucket), tag ^ TAG_W'(1 << 3), OP_BUMP,
                   BASE_FIXED, BASE_W'(7200 + bucket));
      back_to_back(bucket, tag, OP_INSERT, BASE_FIXED, BASE_W'(7300 + bucket), tag, OP_BUMP, BASE_FIXED,
                   BASE_W'(7301 + bucket));
    end
    settle();
  endtask

  // an insert right behind a bump of its full bucket, where the bumped way's new weight decides
  // the victim against each other way
  task automatic test_victim();
    int weights [6][4] = '{'{1, 3, 3, 2}, '{2, 3, 3, 2}, '{2, 1, 3, 3}, '{3, 2, 3, 3}, '{2, 3, 1, 2}, '{3, 3, 2, 2}};
    int bucket;
    for (int variant = 0; variant < 6; variant++)
      for (int bumped = 0; bumped < NUM_WAYS; bumped++) begin
        bucket = 32 + 4 * variant + bumped;
        fill_row(bucket, weights[variant]);
        back_to_back(bucket, TAG_W'(16 * bucket + bumped), OP_BUMP, BASE_FIXED, BASE_W'(256 * bucket + bumped),
                     TAG_W'(16 * bucket + 9), OP_INSERT, BASE_FIXED, BASE_W'(9000 + bucket));
      end
    settle();
  endtask

  // groups of up to three lookups, mostly of one bucket, over few buckets, tags and bases
  task automatic test_random(int groups);
    int buckets [4] = '{3, 77, 128, 254};
    bit [TAG_W-1:0] tags [4] = '{21'h001A5, 21'h201A5, 21'h0003C, 21'h15555};
    for (int group = 0; group < groups; group++) begin
      int size;
      int bucket;
      int delay;
      if (random.chance(10)) begin
        epoch++;
        reference = epoch;
      end
      size = 1 + random.below(3);
      bucket = buckets[random.below(4)];
      delay = 4 + random.below(5);
      for (int member = 0; member < size; member++) begin
        bit [1:0] op;
        int rule;
        int pick;
        if (random.chance(25))
          bucket = buckets[random.below(4)];
        pick = random.below(20);
        op = pick < 7 ? OP_INSERT : pick < 15 ? OP_BUMP : pick < 19 ? OP_RELEASE : 2'd3;
        pick = random.below(4);
        rule = pick < 2 ? BASE_MATCH : pick == 2 ? BASE_ANY : BASE_POOL;
        add(bucket, tags[random.below(4)], op, op == OP_INSERT ? BASE_POOL : rule, '0,
            member == 0 ? random.below(4) : 0, delay);
      end
    end
    settle();
    foreach (buckets[i])
      read_back(buckets[i]);
    settle();
  endtask

  // Every queue entry held by a lookup of an empty row while every way of the index turns stale.
  // A live entry of another bucket must not drop a clear, so a whole pass ends with the entries
  // still held, at the reference that the bench set.
  task automatic test_scrub_held();
    longint start;
    bit [EPOCH_W-1:0] stale_reference;

    settle();
    stale_reference = epoch + 8'd128;
    epoch = stale_reference;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++)
      add(200 + entry, TAG_W'(random.next()), OP_RELEASE, BASE_POOL, '0, 0, 3000);
    while (plan.size() > 0 || flight.size() > 0)
      @(posedge core_clk);
    reference = stale_reference;

    start = cycle;
    while (scr_pass_epoch !== stale_reference && cycle < start + 2000)
      @(posedge core_clk);
    if (scr_pass_epoch !== stale_reference)
      fail($sformatf("no scrub pass at reference %h within %0d cycles while every queue entry is held on other buckets",
                     stale_reference, cycle - start));
    else
      $display("scrub pass at reference %h after %0d cycles with every entry held", stale_reference, cycle - start);

    // stale ways are written to zero
    for (int bucket = 0; bucket < NUM_BUCKETS; bucket++)
      for (int way = 0; way < NUM_WAYS; way++)
        if (rows[bucket][way][ROW_VALID] && !is_live(rows[bucket][way], stale_reference))
          rows[bucket][way] = '0;
    foreach (waiting[i])
      waiting[i].update_cycle = cycle + 1 + i;
    settle();
    for (int bucket = 0; bucket < 64; bucket++)
      read_back(bucket);
    for (int bucket = 64; bucket < NUM_BUCKETS; bucket += 7)
      read_back(bucket);
    settle();
  endtask

  // A clear while the scrub reference rises by one every cycle around its start and its end. The
  // clear is a pass that started at the reference registered at its write of row 0, and the pass
  // after it starts at the reference registered at the read of row 0, in the first cycle with
  // clr_busy low.
  task automatic test_clear_pass();
    longint request_cycle;
    longint start;
    bit [EPOCH_W-1:0] clear_pass;

    settle();
    request_cycle = cycle + 10;
    ramp_from.push_back(request_cycle - 3);
    ramp_to.push_back(request_cycle + 3);
    ramp_from.push_back(request_cycle + 150);
    ramp_to.push_back(request_cycle + 300);
    busy_seen = 1'b0;
    busy_fall = -1;
    clear_cycle = request_cycle;
    while (busy_fall < 0 && cycle < request_cycle + 400)
      @(posedge core_clk);
    @(posedge core_clk);
    if (busy_fall < 0) begin
      fail("clr_busy did not fall after a clr_req");
      return;
    end
    if (busy_rise != request_cycle + 2)
      fail($sformatf("clr_busy rose %0d cycles after clr_req, expected 2", busy_rise - request_cycle));
    if (busy_fall - busy_rise != NUM_BUCKETS)
      fail($sformatf("clr_busy high for %0d cycles on an idle bank, expected %0d", busy_fall - busy_rise,
                     NUM_BUCKETS));
    clear_pass = driven_reference[busy_rise - 1];
    if (seen_pass_epoch[busy_fall] !== clear_pass)
      fail($sformatf("scr_pass_epoch after a clear reads %h, expected %h from the cycle before its row 0 write",
                     seen_pass_epoch[busy_fall], clear_pass));
    for (int bucket = 0; bucket < NUM_BUCKETS; bucket++)
      for (int way = 0; way < NUM_WAYS; way++)
        rows[bucket][way] = '0;

    start = cycle;
    while (scr_pass_epoch === clear_pass && cycle < start + 800)
      @(posedge core_clk);
    if (scr_pass_epoch !== driven_reference[busy_fall - 1])
      fail($sformatf("first scrub pass after a clear reports %h, expected %h from the cycle before its row 0 read",
                     scr_pass_epoch, driven_reference[busy_fall - 1]));
    for (int bucket = 0; bucket < NUM_BUCKETS; bucket += 17)
      read_back(bucket);
    settle();
  endtask

  // clock and watchdog

  initial begin
    core_clk = 1'b0;
    #(0.3);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(1.0);
    #(200000.0 * core_period);
    fail("watchdog: run exceeded 200000 cycles");
    finish_run();
  end

  // main sequence

  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bank";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed) * 64'd6151 + 64'd29);
    error_count = 0;
    cycle = 0;
    running = 1'b0;
    last_lookup_cycle = 0;
    credits = QUEUE_DEPTH;
    credits_returned = 0;
    entries_taken = 0;
    epoch = 8'd40;
    reference = 8'd40;
    clear_cycle = -1;
    busy_seen = 1'b0;
    busy_rise = -1;
    busy_fall = -1;
    lookups_checked = 0;
    updates_sent = 0;
    foreach (rows[bucket, way])
      rows[bucket][way] = '0;

    rst_n = 1'b0;
    lkp_valid = 1'b0;
    lkp_bucket = '0;
    lkp_tag = '0;
    lkp_epoch = '0;
    lkp_slot = '0;
    lkp_lane = '0;
    upd_valid = 1'b0;
    upd_entry = '0;
    upd_op = '0;
    upd_base = '0;
    upd_epoch = '0;
    clr_req = 1'b0;
    scr_epoch = reference;
    scan_en = 1'b0;
    scan_in = '0;

    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    // reset, then the clear that follows its release
    repeat (8)
      @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (2)
      @(posedge core_clk);
    while (clr_busy !== 1'b0)
      @(posedge core_clk);
    running = 1'b1;

    case (test_name)
      "bank": begin
        test_follow();
        test_victim();
        test_random(500);
        test_scrub_held();
        test_clear_pass();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    settle();
    if (credits_returned != entries_taken)
      fail($sformatf("%0d credits returned for %0d lookups", credits_returned, entries_taken));
    finish_run();
  end

endmodule
