  localparam bit [3:0] ADVANCE = 4'b0001;
  localparam bit [3:0] LOOKUP_ONLY = 4'b0010;
  localparam bit [3:0] FORCE_INSERT = 4'b0100;

  // sustained uniform traffic, also the power workload

  task automatic test_workload();
    int total;
    int first;
    int last;
    real cycles_per_sketch;
    total = 3000;
    first = 300;
    last = total - 300;
    record_accepts = 1'b1;
    for (int k = 0; k < total; k++) begin
      bit [3:0] flags;
      flags = stream_flags(5, 2, 0);
      if (k % 200 == 199)
        flags[0] = 1'b1;
      if (k >= 300 && random.chance(30))
        send(derived_sketch(older_sketch(64, 960), 1 + random.below(3), flags));
      else
        send(uniform_sketch(flags));
    end
    drain();
    record_accepts = 1'b0;
    cycles_per_sketch = real'(accept_edges[last] - accept_edges[first]) / real'(last - first);
    $display("FIGURE cycles_per_sketch %0.3f", cycles_per_sketch);
  endtask

  // near sketches share features

  task automatic test_dedup();
    int gaps [13] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 14, 16, 20};

    // isolated pairs at every distance
    foreach (gaps[g])
      for (int variant = 0; variant < 5; variant++) begin
        bit [127:0] first;
        bit [127:0] second;
        bit [31:0] feature;
        first = fresh_sketch(random_user(random.chance(10) ? FORCE_INSERT : 4'b0000));
        case (variant)
          0: second = near_sketch(first, 1, random_user(4'b0000));
          1: second = near_sketch(first, 2, random_user(random.chance(30) ? LOOKUP_ONLY : 4'b0000));
          2: second = with_flags(with_chunk(first), random_user(4'b0000));
          default: begin
            second = near_sketch(first, 1, random_user(4'b0000));
            for (int lane = 0; lane < 3; lane++)
              if (sketch_feature(second, lane) == sketch_feature(first, 0)) begin
                feature = sketch_feature(first, 0);
                if (variant == 3)
                  feature[31:11] = feature[31:11] + 21'd1 + 21'(random.below(1000));
                else
                  feature[10:3] = feature[10:3] + 8'd1 + 8'(random.below(200));
                second[32 * lane +: 32] = feature;
              end
          end
        endcase
        send(first, 3);
        send(second, gaps[g]);
        drain();
      end

    // a stream of near duplicates
    for (int k = 0; k < 600; k++) begin
      bit [3:0] flags;
      int gap;
      flags = stream_flags(10, 3, 0);
      gap = random.chance(15) ? 1 + random.below(4) : 0;
      if (k > 12 && random.chance(60))
        send(near_sketch(older_sketch(1, 12), 1 + random.below(3), flags), gap);
      else
        send(fresh_sketch(flags), gap);
    end
    drain();

    steady_advances(1800, 5);
  endtask

  // result backpressure and sketch gaps

  task automatic test_backpressure();
    longint start;
    for (int k = 0; k < 900; k++) begin
      bit [3:0] flags;
      int gap;
      int kind;
      flags = stream_flags(8, 3, 1);
      gap = random.chance(30) ? 1 + random.below(5) : 0;
      kind = random.below(10);
      if (k > 40 && kind < 4)
        send(derived_sketch(older_sketch(1, 30), 1 + random.below(3), flags), gap);
      else if (kind < 7)
        send(fresh_sketch(flags), gap);
      else
        send(uniform_sketch(flags), gap);
    end

    start = results_total;
    res_ready_mode = READY_RANDOM;
    res_ready_percent = 50;
    while (results_total < start + 250)
      @(posedge core_clk);

    // result FIFO full for long stretches
    for (int stretch = 0; stretch < 6; stretch++) begin
      res_ready_mode = READY_LOW;
      for (int cycle = 0; cycle < 150; cycle++) begin
        @(posedge core_clk);
        if (pending.size() > 48)
          fail($sformatf("%0d sketches accepted while no result left", pending.size()));
      end
      res_ready_mode = READY_RANDOM;
      res_ready_percent = 90;
      wait_core(25);
    end

    res_ready_percent = 20;
    wait_sent();
    res_ready_mode = READY_HIGH;
    drain();
  endtask

  // collisions in one bank and bucket

  function automatic bit [31:0] pool_feature();
    return make_feature(random.below(2), random.below(3), random.below(7));
  endfunction

  task automatic test_collide();
    bit [31:0] feature [3];
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] third;

    // a small pool of features in two banks and three buckets
    for (int k = 0; k < 500; k++) begin
      for (int lane = 0; lane < 3; lane++)
        feature[lane] = random.chance(80) ? pool_feature() : random.next();
      send(make_sketch(feature[0], feature[1], feature[2], new_chunk(), stream_flags(10, 10, 4)));
    end
    drain();

    // two and three features of one sketch in one row
    send(make_sketch(make_feature(5, 77, 1), make_feature(5, 77, 2), make_feature(5, 77, 3), new_chunk(), 4'b0000));
    send(make_sketch(make_feature(5, 77, 4), make_feature(5, 77, 5), fresh_in_bank(1), new_chunk(), 4'b0000));
    send(make_sketch(make_feature(5, 77, 1), make_feature(5, 77, 5), make_feature(5, 77, 2), new_chunk(), LOOKUP_ONLY));
    send(make_sketch(make_feature(5, 77, 3), make_feature(5, 77, 4), fresh_in_bank(2), new_chunk(), 4'b0000));
    send(make_sketch(make_feature(5, 77, 6), make_feature(5, 77, 7), make_feature(5, 77, 8), new_chunk(), FORCE_INSERT));
    send(make_sketch(make_feature(5, 77, 4), make_feature(5, 77, 6), make_feature(5, 77, 1), new_chunk(), 4'b0000));
    drain();

    // same-bucket sketches at every distance: the second meets the first's update in flight
    for (int distance = 0; distance <= 24; distance++) begin
      first = make_feature(6, 40, 100 + distance);
      send(make_sketch(first, fresh_in_bank(0), fresh_in_bank(1), new_chunk(), 4'b0000), 2);
      if (distance % 2 == 0)
        second = first;
      else
        second = make_feature(6, 40, 200 + distance);
      send(make_sketch(fresh_in_bank(2), second, fresh_in_bank(3), new_chunk(), 4'b0000), distance);
      drain();
    end

    // one shared bucket for every pair of lanes, in every tracker slot and both buffer entries
    shared_bucket_pairs();

    // a sketch right behind an insert looks up the way that the insert evicts
    send(make_sketch(make_feature(6, 50, 1), make_feature(6, 50, 2), make_feature(6, 50, 3), new_chunk(), 4'b0000));
    send(make_sketch(make_feature(6, 50, 4), fresh_in_bank(0), fresh_in_bank(1), new_chunk(), 4'b0000));
    drain();
    for (int distance = 0; distance <= 20; distance++) begin
      send(make_sketch(make_feature(6, 50, 300 + distance), fresh_in_bank(2), fresh_in_bank(3), new_chunk(), 4'b0000), 2);
      send(make_sketch(fresh_in_bank(4), make_feature(6, 50, distance == 0 ? 1 : 299 + distance), fresh_in_bank(5),
                       new_chunk(), LOOKUP_ONLY), distance);
      drain();
    end

    // duplicate features in one sketch
    first = fresh_in_bank(4);
    second = fresh_in_bank(5);
    third = fresh_in_bank(6);
    send(make_sketch(first, first, second, new_chunk(), 4'b0000));
    send(make_sketch(first, second, first, new_chunk(), FORCE_INSERT));
    send(make_sketch(second, first, first, new_chunk(), 4'b0000));
    send(make_sketch(first, first, first, new_chunk(), FORCE_INSERT));
    send(make_sketch(first, first, third, new_chunk(), LOOKUP_ONLY));
    send(make_sketch(third, second, second, new_chunk(), 4'b0000));
    send(make_sketch(first, second, third, new_chunk(), LOOKUP_ONLY));
    drain();

    // victim choice: largest age first
    for (int tag = 1; tag <= 4; tag++)
      send(make_sketch(make_feature(4, 200, tag), fresh_in_bank(0), fresh_in_bank(1), new_chunk(),
                       tag > 1 ? ADVANCE : 4'b0000));
    send(make_sketch(make_feature(4, 200, 5), fresh_in_bank(2), fresh_in_bank(3), new_chunk(), 4'b0000));
    for (int tag = 1; tag <= 5; tag++)
      send(make_sketch(make_feature(4, 200, tag), fresh_in_bank(5), fresh_in_bank(6), new_chunk(), LOOKUP_ONLY));

    // victim choice at equal ages: lowest weight, then lowest way
    send(make_sketch(make_feature(4, 201, 1), make_feature(4, 201, 2), make_feature(4, 201, 3), new_chunk(), ADVANCE));
    send(make_sketch(make_feature(4, 201, 4), fresh_in_bank(0), fresh_in_bank(1), new_chunk(), 4'b0000));
    send(make_sketch(make_feature(4, 201, 2), fresh_in_bank(2), fresh_in_bank(3), new_chunk(), 4'b0000));
    send(make_sketch(make_feature(4, 201, 2), fresh_in_bank(5), fresh_in_bank(6), new_chunk(), 4'b0000));
    send(make_sketch(make_feature(4, 201, 3), fresh_in_bank(0), fresh_in_bank(7), new_chunk(), 4'b0000));
    send(make_sketch(make_feature(4, 201, 5), fresh_in_bank(1), fresh_in_bank(2), new_chunk(), FORCE_INSERT));
    send(make_sketch(make_feature(4, 201, 6), fresh_in_bank(3), fresh_in_bank(5), new_chunk(), FORCE_INSERT));
    send(make_sketch(make_feature(4, 201, 7), fresh_in_bank(6), fresh_in_bank(7), new_chunk(), FORCE_INSERT));
    for (int tag = 1; tag <= 7; tag++)
      send(make_sketch(make_feature(4, 201, tag), fresh_in_bank(0), fresh_in_bank(1), new_chunk(), LOOKUP_ONLY));
    drain();

    tie_rows();
    recency_rows();
    flood_bank(0, 480);
    for (int bank = 1; bank < 8; bank++)
      flood_bank(bank, 300);
  endtask

  // epochs: ages 127 and 128, wrap-around, the epoch hold

  task automatic test_epoch();
    bit [127:0] old_set [8];
    bit [127:0] middle_set [8];
    bit [127:0] late_set [8];

    for (int i = 0; i < 8; i++) begin
      old_set[i] = fresh_sketch(4'b0000);
      send(old_set[i]);
    end
    for (int i = 0; i < 126; i++)
      send(fresh_sketch(ADVANCE | (random.chance(50) ? LOOKUP_ONLY : 4'b0000)));

    // age 126, 127 with an advance right behind, then 128
    send(with_flags(with_chunk(old_set[0]), LOOKUP_ONLY));
    send(with_flags(with_chunk(old_set[1]), ADVANCE));
    send(with_flags(with_chunk(old_set[2]), LOOKUP_ONLY));
    send(with_flags(with_chunk(old_set[3]), ADVANCE));
    send(with_flags(with_chunk(old_set[2]), LOOKUP_ONLY));
    send(with_flags(with_chunk(old_set[4]), 4'b0000));

    // through the wrap, with lookups of entries that would read age 0 again
    for (int i = 0; i < 8; i++) begin
      middle_set[i] = fresh_sketch(4'b0000);
      send(middle_set[i]);
    end
    for (int i = 0; i < 140; i++) begin
      send(fresh_sketch(ADVANCE | (random.chance(50) ? LOOKUP_ONLY : 4'b0000)));
      if (i % 10 == 9) begin
        send(with_flags(with_chunk(middle_set[(i / 10) % 8]), LOOKUP_ONLY));
        send(with_flags(with_chunk(old_set[(i / 10) % 8]), LOOKUP_ONLY));
      end
    end

    // entries ageing past 128 while their buckets stay busy
    for (int i = 0; i < 8; i++) begin
      late_set[i] = fresh_sketch(4'b0000);
      send(late_set[i]);
    end
    for (int i = 0; i < 270; i++) begin
      if (i % 2 == 0)
        send(fresh_sketch(ADVANCE | LOOKUP_ONLY));
      else
        send(near_sketch(late_set[random.below(8)], 1 + random.below(3),
                         random.chance(70) ? LOOKUP_ONLY : 4'b0000));
    end
    drain();

    // the epoch hold with sk_valid always high
    for (int i = 0; i < 260; i++)
      send(fresh_sketch(ADVANCE | (random.chance(30) ? LOOKUP_ONLY : 4'b0000)));
    for (int i = 0; i < 8; i++)
      send(with_flags(with_chunk(late_set[i]), LOOKUP_ONLY));
    drain();

    resident_rows(420, 0, 0);
    resident_rows(300, 60, 700);
    scrub_escape(300);
    scrub_escape(120);
    hold_boundary();
  endtask

  // weights: saturation at 63, bumps among dense inserts

  task automatic test_weight();
    bit [127:0] x_sketch;
    bit [127:0] y_sketch;
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] d;
    bit [31:0] e;
    bit [31:0] feature [3];

    a = make_feature(0, 11, 1001);
    b = make_feature(1, 12, 1002);
    d = make_feature(2, 13, 1003);
    e = make_feature(3, 14, 1004);
    x_sketch = make_sketch(a, b, fresh_in_bank(4), new_chunk(), 4'b0000);
    y_sketch = make_sketch(d, e, fresh_in_bank(5), new_chunk(), 4'b0000);
    send(x_sketch);
    send(y_sketch);

    repeat (70)
      send(make_sketch(a, b, fresh_in_bank(6), new_chunk(), 4'b0000));
    send(make_sketch(a, d, fresh_in_bank(7), new_chunk(), LOOKUP_ONLY));
    send(make_sketch(d, a, fresh_in_bank(7), new_chunk(), LOOKUP_ONLY));
    repeat (61)
      send(make_sketch(d, e, fresh_in_bank(6), new_chunk(), 4'b0000));
    send(make_sketch(a, d, fresh_in_bank(7), new_chunk(), LOOKUP_ONLY));
    send(make_sketch(d, a, fresh_in_bank(7), new_chunk(), LOOKUP_ONLY));
    send(make_sketch(d, e, fresh_in_bank(6), new_chunk(), 4'b0000));
    send(make_sketch(a, d, fresh_in_bank(7), new_chunk(), LOOKUP_ONLY));
    send(make_sketch(d, a, fresh_in_bank(7), new_chunk(), LOOKUP_ONLY));
    repeat (5)
      send(make_sketch(d, e, fresh_in_bank(6), new_chunk(), 4'b0000));
    send(make_sketch(d, a, fresh_in_bank(7), new_chunk(), LOOKUP_ONLY));
    send(make_sketch(a, d, fresh_in_bank(7), new_chunk(), LOOKUP_ONLY));
    drain();

    // bumps and inserts packed into three rows, weights exposed by ties between two candidates
    send(make_sketch(make_feature(3, 20, 0), make_feature(3, 20, 1), make_feature(3, 20, 2), new_chunk(), 4'b0000));
    send(make_sketch(make_feature(3, 20, 3), make_feature(3, 21, 0), make_feature(6, 20, 0), new_chunk(), 4'b0000));
    for (int k = 0; k < 320; k++) begin
      for (int lane = 0; lane < 3; lane++) begin
        int row;
        row = random.below(3);
        if (!random.chance(75))
          feature[lane] = random.next();
        else if (row == 0)
          feature[lane] = make_feature(3, 20, random.below(8));
        else if (row == 1)
          feature[lane] = make_feature(3, 21, random.below(8));
        else
          feature[lane] = make_feature(6, 20, random.below(8));
      end
      send(make_sketch(feature[0], feature[1], feature[2], new_chunk(), stream_flags(25, 15, 3)));
    end
    drain();

    for (int lane = 0; lane < 2; lane++)
      for (int way = 0; way < 4; way++)
        vote_ties(lane, way, 4 * lane + way);
  endtask

  // two bases with two votes each that only their ages tell apart. Base X is held in lanes 0 and 1,
  // with its newest way in the given lane and way. Base Y is held in the other of lanes 0 and 1 and in
  // lane 2, with an age between those of X, so a vote count that loses one of X's lanes lets Y win.
  task automatic vote_ties(int newest_lane, int newest_way, int variant);
    bit [31:0] feature [3];
    bit [27:0] x_chunk;
    bit [27:0] y_chunk;
    int older_lane;

    older_lane = 1 - newest_lane;
    for (int lane = 0; lane < 3; lane++)
      feature[lane] = make_feature(3 + lane, 200 + variant, 11 + lane);
    for (int way = 0; way < newest_way; way++)
      send(make_sketch(make_feature(3 + newest_lane, 200 + variant, 40 + way), fresh_in_bank(6), fresh_in_bank(7),
                       new_chunk(), 4'b0000));
    x_chunk = new_chunk();
    y_chunk = new_chunk();
    send(make_sketch(feature[older_lane], fresh_in_bank(6), fresh_in_bank(7), x_chunk, FORCE_INSERT));
    advance_by(2);
    send(make_sketch(feature[older_lane], feature[2], fresh_in_bank(6), y_chunk, FORCE_INSERT));
    advance_by(2);
    send(make_sketch(feature[newest_lane], fresh_in_bank(6), fresh_in_bank(7), x_chunk, FORCE_INSERT));
    advance_by(1);
    send(make_sketch(feature[0], feature[1], feature[2], new_chunk(), LOOKUP_ONLY));
    drain();
  endtask

  // register clear in mid-stream

  task automatic test_clear();
    bit [127:0] stored [120];
    bit [127:0] held [20];
    longint start;

    for (int i = 0; i < 120; i++) begin
      stored[i] = fresh_sketch(random_user(i % 16 == 15 ? ADVANCE : 4'b0000));
      send(stored[i]);
    end
    drain();

    // every sketch around the clear tells by its result on which side of the clear it was processed
    start = accepted_total;
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 120; i++)
        send(with_flags(with_chunk(stored[i]), random_user(4'b0000)));
    wait_accepted(start + 40);
    check_write(REG_CONTROL, 32'h1, 1'b0, "CONTROL clear in mid-stream");
    wait_status_clear(32'h4, 200, "clear in mid-stream");
    drain();

    // a clear while the result FIFO is held full
    for (int i = 0; i < 20; i++) begin
      held[i] = fresh_sketch(random_user(4'b0000));
      send(held[i]);
    end
    start = accepted_total;
    wait_accepted(start + 10);
    res_ready_mode = READY_LOW;
    check_write(REG_CONTROL, 32'h1, 1'b0, "CONTROL clear with results held");
    wait_core(400);
    res_ready_mode = READY_HIGH;
    for (int i = 0; i < 20; i++)
      send(with_chunk(held[i]));
    drain();

    // bit 0 low starts nothing
    wait_quiet();
    check_write(REG_CONTROL, 32'hFFFF_FFFE, 1'b0, "CONTROL written with bit 0 low");
    wait_core(300);
    for (int i = 0; i < 20; i++)
      send(with_flags(with_chunk(held[i]), LOOKUP_ONLY));
    drain();

    // clear of an idle index
    check_write(REG_CONTROL, 32'h1, 1'b0, "CONTROL clear while idle");
    wait_status_clear(32'h4, 200, "clear while idle");
    for (int i = 0; i < 20; i++)
      send(with_chunk(held[i]));
    for (int i = 0; i < 20; i++)
      send(with_flags(with_chunk(held[i]), LOOKUP_ONLY));
    drain();

    // scrub races. Two neighbouring gaps meet the scrubber's window, so the other banks need only
    // every second gap. Bank 7 takes the racing insert from each queue entry in turn.
    for (int gap = 13; gap < 19; gap++)
      scrub_race(0, gap, 15);
    for (int bank = 1; bank < 7; bank++)
      for (int gap = 13 + bank % 2; gap < 19; gap += 2)
        scrub_race(bank, gap, 15);
    for (int entry = 0; entry < 16; entry++)
      for (int gap = 13 + entry % 2; gap < 19; gap += 2)
        scrub_race(7, gap, entry);
    pass_phase();
  endtask

  // registers

  task automatic test_ahb();
    ahb_transfer batch [$];
    bit [31:0] stall_before;
    bit [31:0] data;
    bit [31:0] stall_delta;
    longint waited;
    bit error;
    bit [11:0] unmapped [6] = '{12'h024, 12'h028, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    bit [11:0] read_only [7] = '{REG_ID, REG_STATUS, REG_EPOCH, REG_SKETCH_COUNT, REG_FOUND_COUNT,
                                 REG_INSERT_COUNT, REG_STALL_COUNT};

    // reset values
    check_read(REG_ID, ID_VALUE, "ID");
    check_read(REG_CONFIG, 32'h1, "CONFIG reset value");
    check_read(REG_CONTROL, 32'h0, "CONTROL");
    check_read(REG_STATUS, 32'h0, "STATUS after reset");
    check_read(REG_EPOCH, 32'h0, "EPOCH after reset");
    check_read(REG_SKETCH_COUNT, 32'h0, "SKETCH_COUNT after reset");
    check_read(REG_FOUND_COUNT, 32'h0, "FOUND_COUNT after reset");
    check_read(REG_INSERT_COUNT, 32'h0, "INSERT_COUNT after reset");
    check_read(REG_STALL_COUNT, 32'h0, "STALL_COUNT after reset");

    // CONFIG keeps VOTE_MIN only
    for (int value = 0; value < 4; value++) begin
      check_write(REG_CONFIG, 32'hFFFF_FFFC | 32'((value + 2) % 4), 1'b0, "CONFIG write");
      check_read(REG_CONFIG, 32'((value + 2) % 4), "CONFIG read back");
    end

    // a new CONFIG value is busy until the core takes it
    batch.delete();
    batch.push_back(ahb_new(1'b1, REG_CONFIG, 32'h2));
    batch.push_back(ahb_new(1'b0, REG_STATUS, '0));
    foreach (batch[i])
      ahb_queue.push_back(batch[i]);
    while (!batch[1].done)
      @(posedge fab_clk);
    if (batch[0].error || batch[1].error || !batch[1].read_data[STATUS_CONFIG_BUSY])
      fail($sformatf("STATUS right after a CONFIG write reads %h, CONFIG_BUSY expected", batch[1].read_data));
    wait_status_clear(32'h2, 50, "CONFIG_BUSY");

    // writes to read-only registers are ignored
    foreach (read_only[i])
      check_write(read_only[i], random.next(), 1'b0, "write to a read-only register");
    check_read(REG_ID, ID_VALUE, "ID after a write");
    check_read(REG_STATUS, 32'h0, "STATUS after a write");
    check_read(REG_EPOCH, 32'h0, "EPOCH after a write");
    check_read(REG_SKETCH_COUNT, 32'h0, "SKETCH_COUNT after a write");

    // ERROR: unmapped offsets and sizes other than a word
    foreach (unmapped[i]) begin
      check_read_error(unmapped[i], "unmapped offset");
      check_write(unmapped[i], random.next(), 1'b1, "unmapped offset");
    end
    check_read_error(REG_ID, "byte read", 3'b000);
    check_read_error(REG_CONFIG, "halfword read", 3'b001);
    check_write(REG_CONFIG, 32'h3, 1'b1, "byte write", 3'b000);
    check_write(REG_CONFIG, 32'h0, 1'b1, "halfword write", 3'b001);
    check_write(REG_CONTROL, 32'h1, 1'b1, "byte CONTROL write", 3'b000);
    check_read(REG_CONFIG, 32'h2, "CONFIG after refused writes");

    // IDLE and BUSY transfers, back to back with others
    batch.delete();
    batch.push_back(ahb_special(TRANSFER_IDLE, 1'b0, REG_CONFIG));
    batch.push_back(ahb_new(1'b0, REG_ID, '0));
    batch.push_back(ahb_special(TRANSFER_BUSY, 1'b1, REG_CONFIG));
    batch.push_back(ahb_new(1'b0, REG_CONFIG, '0));
    batch.push_back(ahb_special(TRANSFER_IDLE, 1'b1, REG_CONTROL));
    batch.push_back(ahb_special(TRANSFER_BUSY, 1'b0, REG_ID));
    batch.push_back(ahb_new(1'b1, REG_CONFIG, 32'h3));
    batch.push_back(ahb_new(1'b0, REG_CONFIG, '0));
    batch.push_back(ahb_new(1'b1, REG_CONFIG, 32'h0));
    batch.push_back(ahb_new(1'b0, REG_CONFIG, '0));
    batch.push_back(ahb_new(1'b0, 12'h040, '0));
    batch.push_back(ahb_new(1'b0, REG_ID, '0));
    batch.push_back(ahb_new(1'b1, REG_CONFIG, 32'h1));
    batch.push_back(ahb_new(1'b1, REG_CONFIG, 32'h2, 3'b000));
    batch.push_back(ahb_new(1'b0, REG_CONFIG, '0));
    foreach (batch[i])
      ahb_queue.push_back(batch[i]);
    while (!batch[batch.size() - 1].done)
      @(posedge fab_clk);
    if (batch[1].error || batch[1].read_data != ID_VALUE)
      fail($sformatf("ID after an IDLE transfer read %h", batch[1].read_data));
    if (batch[3].error || batch[3].read_data != 32'h2)
      fail($sformatf("CONFIG after a BUSY transfer read %h", batch[3].read_data));
    if (batch[7].error || batch[7].read_data != 32'h3)
      fail($sformatf("CONFIG read right after writing 3 returned %h", batch[7].read_data));
    if (batch[9].error || batch[9].read_data != 32'h0)
      fail($sformatf("CONFIG read right after writing 0 returned %h", batch[9].read_data));
    if (!batch[10].error)
      fail("unmapped read in a back-to-back sequence answered OKAY");
    if (batch[11].error || batch[11].read_data != ID_VALUE)
      fail($sformatf("ID right after an ERROR response read %h", batch[11].read_data));
    if (!batch[13].error)
      fail("byte write in a back-to-back sequence answered OKAY");
    if (batch[14].error || batch[14].read_data != 32'h1)
      fail($sformatf("CONFIG after a refused byte write read %h", batch[14].read_data));

    // another slave stretches its data phase while the next address phase waits
    batch.delete();
    batch.push_back(ahb_special(TRANSFER_OTHER, 1'b0, '0));
    batch[0].other_waits = 3;
    batch.push_back(ahb_new(1'b1, REG_CONFIG, 32'h2));
    batch.push_back(ahb_special(TRANSFER_OTHER, 1'b1, '0));
    batch[2].other_waits = 5;
    batch.push_back(ahb_new(1'b0, REG_CONFIG, '0));
    batch.push_back(ahb_special(TRANSFER_OTHER, 1'b0, '0));
    batch.push_back(ahb_new(1'b0, REG_ID, '0));
    foreach (batch[i])
      ahb_queue.push_back(batch[i]);
    while (!batch[batch.size() - 1].done)
      @(posedge fab_clk);
    if (batch[1].error || batch[3].error || batch[3].read_data != 32'h2)
      fail($sformatf("CONFIG write and read around another slave's wait states read %h", batch[3].read_data));
    if (batch[5].error || batch[5].read_data != ID_VALUE)
      fail($sformatf("ID after another slave's transfer read %h", batch[5].read_data));
    write_config(2'd1);
    wait_status_clear(32'h2, 50, "CONFIG_BUSY");

    // snapshot counters against the bench's counts
    for (int k = 0; k < 200; k++) begin
      bit [3:0] flags;
      flags = stream_flags(10, 5, 2);
      if (k > 20 && random.chance(40))
        send(near_sketch(older_sketch(20, 200), 1 + random.below(3), flags));
      else
        send(fresh_sketch(flags));
    end
    drain();
    wait_quiet();
    check_counters("after traffic");

    // every VOTE_MIN value
    for (int value = 0; value < 4; value++) begin
      write_config(2'(value));
      wait_status_clear(32'h2, 50, "CONFIG_BUSY");
      probe_vote_min();
      drain();
    end
    write_config(2'd1);
    wait_status_clear(32'h2, 50, "CONFIG_BUSY");
    ahb_read(REG_STALL_COUNT, stall_before, error);
    if (error)
      fail("STALL_COUNT read got ERROR");

    // isolated unconflicted sketches never wait at the intake
    for (int k = 0; k < 8; k++)
      send(fresh_sketch(4'b0000), 30);
    drain();
    check_read(REG_STALL_COUNT, stall_before, "STALL_COUNT after isolated sketches");

    // a sketch right behind one with the same features waits for its update
    for (int k = 0; k < 4; k++) begin
      bit [127:0] sketch;
      sketch = fresh_sketch(4'b0000);
      send(sketch, 30);
      send(with_chunk(sketch));
    end
    drain();

    // the second of each pair shows its result as many cycles later than the first as it waited
    waited = 0;
    for (int pair = 0; pair < 4; pair++)
      waited += (recent[recent.size() - 7 + 2 * pair].shown_edge - recent[recent.size() - 7 + 2 * pair].accept_edge)
                - (recent[recent.size() - 8 + 2 * pair].shown_edge - recent[recent.size() - 8 + 2 * pair].accept_edge);
    ahb_read(REG_STALL_COUNT, data, error);
    stall_delta = data - stall_before;
    if (error || waited < 16 || longint'(stall_delta) > waited + 4 || longint'(stall_delta) < waited - 4)
      fail($sformatf("STALL_COUNT went from %0d to %0d over four same-feature pairs whose second sketches waited %0d cycles",
                     stall_before, data, waited));

    // snapshot registers back to back
    batch.delete();
    batch.push_back(ahb_new(1'b0, REG_EPOCH, '0));
    batch.push_back(ahb_new(1'b0, REG_SKETCH_COUNT, '0));
    batch.push_back(ahb_new(1'b0, REG_FOUND_COUNT, '0));
    batch.push_back(ahb_new(1'b0, REG_INSERT_COUNT, '0));
    batch.push_back(ahb_new(1'b0, REG_STALL_COUNT, '0));
    batch.push_back(ahb_new(1'b0, REG_SKETCH_COUNT, '0));
    foreach (batch[i])
      ahb_queue.push_back(batch[i]);
    while (!batch[batch.size() - 1].done)
      @(posedge fab_clk);
    if (batch[0].error || batch[0].read_data != 32'(hypotheses[0].epoch))
      fail($sformatf("EPOCH in a back-to-back sequence read %h, expected %h", batch[0].read_data, hypotheses[0].epoch));
    if (batch[1].error || batch[1].read_data != sketch_count || batch[5].read_data != sketch_count)
      fail($sformatf("SKETCH_COUNT in a back-to-back sequence read %0d and %0d, expected %0d", batch[1].read_data,
                     batch[5].read_data, sketch_count));
    if (batch[2].error || batch[2].read_data != found_count)
      fail($sformatf("FOUND_COUNT in a back-to-back sequence read %0d, expected %0d", batch[2].read_data, found_count));
    if (batch[3].error || batch[3].read_data != insert_count)
      fail($sformatf("INSERT_COUNT in a back-to-back sequence read %0d, expected %0d", batch[3].read_data,
                     insert_count));
    if (batch[4].error || batch[4].read_data != data)
      fail($sformatf("STALL_COUNT in a back-to-back sequence read %0d, expected %0d", batch[4].read_data, data));

    // a clear is busy from its write
    batch.delete();
    batch.push_back(ahb_new(1'b1, REG_CONTROL, 32'h1));
    batch.push_back(ahb_new(1'b0, REG_STATUS, '0));
    foreach (batch[i])
      ahb_queue.push_back(batch[i]);
    while (!batch[1].done)
      @(posedge fab_clk);
    if (batch[0].error || batch[1].error || !batch[1].read_data[STATUS_CLEAR_BUSY])
      fail($sformatf("STATUS right after a CONTROL clear reads %h, CLEAR_BUSY expected", batch[1].read_data));
    wait_status_clear(32'h4, 200, "CLEAR_BUSY");
    for (int k = 0; k < 20; k++)
      send(with_chunk(sent_back(1 + random.below(100))));
    drain();

    // clears back to back: CLEAR_BUSY stays set for at least the 256 cycles of the bank clear
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 10; k++)
        send(fresh_sketch(random_user(4'b0000)));
      drain();
      batch.delete();
      for (int k = 0; k <= round; k++)
        batch.push_back(ahb_new(1'b1, REG_CONTROL, 32'h1));
      for (int k = 0; k < 40; k++)
        batch.push_back(ahb_new(1'b0, REG_STATUS, '0));
      foreach (batch[i])
        ahb_queue.push_back(batch[i]);
      while (!batch[batch.size() - 1].done)
        @(posedge fab_clk);
      foreach (batch[i])
        if (i > round && (batch[i].error || !batch[i].read_data[STATUS_CLEAR_BUSY]))
          fail($sformatf("STATUS read %0d after %0d CONTROL clears reads %h, CLEAR_BUSY expected", i - round,
                         round + 1, batch[i].read_data));
      wait_status_clear(32'h4, 200, "CLEAR_BUSY after back-to-back clears");
      for (int k = 0; k < 10; k++)
        send(with_flags(with_chunk(sent_back(10 + round)), LOOKUP_ONLY));
      drain();
    end
  endtask

  // core reset alone

  task automatic probe_vote_min();
    bit [127:0] sketch;
    sketch = fresh_sketch(4'b0000);
    send(sketch);
    send(near_sketch(sketch, 1, 4'b0000));
    send(near_sketch(sketch, 2, 4'b0000));
    send(near_sketch(sketch, 3, 4'b0000));
  endtask

  task automatic traffic(int count, int lookup_percent);
    for (int k = 0; k < count; k++) begin
      bit [3:0] flags;
      flags = stream_flags(lookup_percent, 3, 1);
      if (sent.size() > 30 && random.chance(50))
        send(near_sketch(older_sketch(1, 40), 1 + random.below(3), flags));
      else
        send(fresh_sketch(flags));
    end
  endtask

  // core_rst_n falls while a sketch is offered and sk_ready is high, at phases stepped across the
  // core_clk period and then at random ones
  task automatic core_resets_in_transfer(int stepped, int random_phases);
    for (int trial = 0; trial < stepped + random_phases; trial++) begin
      real phase;
      if (trial < stepped)
        phase = (0.5 + trial) / stepped;
      else
        phase = (1 + random.below(999)) / 1000.0;
      while (stimulus_data.size() < 40)
        send(fresh_sketch(random_user(4'b0000)));
      wait_accepted(accepted_total + 10 + random.below(10));
      do begin
        @(posedge core_clk);
        #(phase * core_period);
      end while (!(sk_valid && sk_ready));
      core_reset_pulse(RESET_MIN_NS);
      wait_core_ready();
    end
    drain();
  endtask

  task automatic test_reset_core();
    ahb_transfer first_access;
    bit [31:0] status;

    // mid-traffic, with register accesses while the core is in reset
    traffic(300, 5);
    wait_accepted(accepted_total + 80);
    #(0.137);
    core_rst_n = 1'b0;
    wait_fab(10);
    read_status(status);
    if (!status[STATUS_CORE_RESET])
      fail($sformatf("STATUS reads %h in core reset", status));
    check_read_error(REG_EPOCH, "snapshot read in core reset");
    check_read_error(REG_SKETCH_COUNT, "snapshot read in core reset");
    check_write(REG_CONTROL, 32'h1, 1'b1, "CONTROL write in core reset");
    check_write(REG_CONFIG, 32'h2, 1'b0, "CONFIG write in core reset");
    check_read(REG_CONFIG, 32'h2, "CONFIG in core reset");
    check_read(REG_ID, ID_VALUE, "ID in core reset");
    check_write(REG_FOUND_COUNT, 32'h5, 1'b0, "read-only write in core reset");
    while ($realtime < core_fall_time + 150.0)
      #(0.1);
    core_rst_n = 1'b1;
    first_access = ahb_new(1'b0, REG_SKETCH_COUNT, '0);
    ahb_queue.push_back(first_access);
    while (!first_access.done)
      @(posedge fab_clk);
    if (!first_access.error)
      fail("snapshot read in the first fab_clk cycle after the core reset answered OKAY");
    wait_core_ready();
    wait_status_clear(32'h1, 20, "CORE_RESET after the core is ready");
    probe_vote_min();
    drain();
    check_counters("after a core reset");

    // minimum length, results waiting in the FIFO are lost
    res_ready_mode = READY_LOW;
    traffic(60, 5);
    wait_accepted(accepted_total + 6);
    wait_core(27);
    #(0.41);
    core_reset_pulse(RESET_MIN_NS);
    res_ready_mode = READY_HIGH;
    wait_core_ready();
    probe_vote_min();
    drain();

    // a clear and a configuration write meet the core reset
    traffic(80, 5);
    wait_accepted(accepted_total + 30);
    check_write(REG_CONTROL, 32'h1, 1'b0, "CONTROL clear before a core reset");
    #(1.73);
    core_rst_n = 1'b0;
    wait_fab(3);
    check_write(REG_CONFIG, 32'h3, 1'b0, "CONFIG write in core reset");
    while ($realtime < core_fall_time + RESET_MIN_NS)
      #(0.1);
    core_rst_n = 1'b1;
    wait_core_ready();
    wait_status_clear(32'h7, 100, "after a core reset during a clear");
    probe_vote_min();
    drain();
    write_config(2'd1);
    probe_vote_min();
    drain();

    // at every phase of core_clk, with sk_valid held high
    core_resets_in_transfer(20, 8);
    probe_vote_min();
    drain();
  endtask

  // fabric reset alone

  // fab_rst_n falls in the first, second or third wait cycle of an EPOCH read, at a random phase
  // of fab_clk, with both domains idle
  task automatic fab_resets_in_wait(int trials);
    ahb_transfer transfer;
    drain();
    wait_status_clear(32'h7, 50, "before a fabric reset in a snapshot wait");
    for (int trial = 0; trial < trials; trial++) begin
      int waits;
      real phase;
      waits = 1 + trial % 3;
      phase = (50 + random.below(2400)) / 1000.0;
      transfer = ahb_new(1'b0, REG_EPOCH, '0);
      ahb_queue.push_back(transfer);
      do
        @(posedge fab_clk);
      while (!(ahb_hsel && ahb_htrans[1] && ahb_hready));
      wait_fab(waits - 1);
      #(phase);
      if (ahb_hreadyout)
        fail($sformatf("EPOCH read not waiting in cycle %0d of its wait, so the fabric reset missed it", waits));
      fab_reset_pulse(RESET_MIN_NS);
      wait_status_clear(32'h2, 50, "CONFIG_BUSY after a fabric reset in a snapshot wait");
    end
  endtask

  task automatic test_reset_fab();
    ahb_transfer transfer;
    ahb_transfer first_access;

    write_config(2'd2);
    wait_status_clear(32'h2, 50, "CONFIG_BUSY");
    for (int k = 0; k < 500; k++) begin
      bit [3:0] flags;
      flags = stream_flags(10, 2, 0);
      if (k > 30 && random.chance(60))
        send(near_sketch(older_sketch(20, 200), 1 + random.below(2), flags));
      else
        send(fresh_sketch(flags));
    end

    // in the middle of a snapshot read
    wait_accepted(accepted_total + 100);
    transfer = ahb_new(1'b0, REG_SKETCH_COUNT, '0);
    ahb_queue.push_back(transfer);
    while (data_phase != transfer && !transfer.done)
      @(posedge fab_clk);
    #(0.9);
    fab_rst_n = 1'b0;
    #(RESET_MIN_NS);
    release_fab();
    first_access = ahb_new(1'b0, REG_CONFIG, '0);
    ahb_queue.push_back(first_access);
    while (!first_access.done)
      @(posedge fab_clk);
    if (first_access.error || first_access.read_data != 32'h1)
      fail($sformatf("CONFIG read in the first fab_clk cycle after the fabric reset returned %h",
                     first_access.read_data));
    check_read(REG_ID, ID_VALUE, "ID after the fabric reset");
    write_config(2'd2);

    // in the middle of a CONFIG write
    wait_accepted(accepted_total + 100);
    transfer = ahb_new(1'b1, REG_CONFIG, 32'h3);
    ahb_queue.push_back(transfer);
    while (data_phase != transfer && !transfer.done)
      @(posedge fab_clk);
    #(0.4);
    fab_reset_pulse(RESET_MIN_NS);
    check_read(REG_CONFIG, 32'h1, "CONFIG after a fabric reset during its write");
    wait_status_clear(32'h2, 50, "CONFIG_BUSY after a fabric reset");
    write_config(2'd2);

    // with the bus idle
    wait_accepted(accepted_total + 100);
    #(0.77);
    fab_reset_pulse(60.0);
    wait_sent();
    drain();
    probe_vote_min();
    drain();
    write_config(2'd2);
    probe_vote_min();
    drain();

    // in the wait states of a snapshot read
    fab_resets_in_wait(9);
    probe_vote_min();
    drain();
  endtask

  // both resets, and resets at every phase of a clock-domain crossing

  task automatic test_reset_both();
    ahb_transfer transfer;
    bit [31:0] count_before;

    traffic(80, 5);
    wait_accepted(accepted_total + 30);
    #(0.29);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    release_fab();
    wait_core_ready();
    drain();

    traffic(80, 5);
    wait_accepted(accepted_total + 30);
    #(0.61);
    core_rst_n = 1'b0;
    #(17.3);
    fab_rst_n = 1'b0;
    #(RESET_MIN_NS - 17.3);
    core_rst_n = 1'b1;
    #(17.3);
    release_fab();
    wait_core_ready();
    drain();

    traffic(80, 5);
    wait_accepted(accepted_total + 30);
    #(0.83);
    fab_rst_n = 1'b0;
    #(23.9);
    core_rst_n = 1'b0;
    #(RESET_MIN_NS - 23.9);
    release_fab();
    #(23.9);
    core_rst_n = 1'b1;
    wait_core_ready();
    drain();

    for (int point = 0; point < 24; point++) begin
      real offset;
      bit [1:0] value;
      offset = 0.13 + 0.97 * point;
      value = 2'(1 + point % 3);

      // core reset against a CONFIG write crossing to the core
      transfer = ahb_new(1'b1, REG_CONFIG, 32'(value));
      ahb_queue.push_back(transfer);
      #(offset);
      core_reset_pulse(RESET_MIN_NS);
      while (!transfer.done)
        @(posedge fab_clk);
      if (transfer.error)
        fail("CONFIG write during a core reset answered ERROR");
      wait_core_ready();
      probe_vote_min();
      drain();

      // core reset against a snapshot read
      count_before = sketch_count;
      transfer = ahb_new(1'b0, REG_SKETCH_COUNT, '0);
      ahb_queue.push_back(transfer);
      #(offset);
      core_reset_pulse(RESET_MIN_NS);
      while (!transfer.done)
        @(posedge fab_clk);
      if (!transfer.error && transfer.read_data != count_before && transfer.read_data != 0)
        fail($sformatf("snapshot read cut by a core reset returned %0d, expected %0d or 0", transfer.read_data,
                       count_before));
      wait_core_ready();
      check_read(REG_SKETCH_COUNT, sketch_count, "SKETCH_COUNT after a core reset cut a snapshot");

      // fabric reset against a CONFIG write
      transfer = ahb_new(1'b1, REG_CONFIG, 32'(value ^ 2'b11));
      ahb_queue.push_back(transfer);
      #(offset);
      fab_reset_pulse(RESET_MIN_NS);
      check_read(REG_CONFIG, 32'h1, "CONFIG after a fabric reset");
      probe_vote_min();
      drain();

      // fabric reset against a snapshot read
      transfer = ahb_new(1'b0, REG_SKETCH_COUNT, '0);
      ahb_queue.push_back(transfer);
      #(offset);
      fab_reset_pulse(RESET_MIN_NS);
      check_read(REG_SKETCH_COUNT, sketch_count, "SKETCH_COUNT after a fabric reset cut a snapshot");
    end

    // a sketch transfer and a snapshot wait cut at random phases
    core_resets_in_transfer(0, 6);
    fab_resets_in_wait(3);
  endtask

  // everything at once

  bit background_stop;
  bit background_running;

  task automatic background_registers();
    bit [31:0] data;
    bit error;
    bit [31:0] low;
    bit [31:0] high_found;
    bit [31:0] low_found;
    background_running = 1'b1;
    while (!background_stop) begin
      case (random.below(6))
        0: check_read(REG_ID, ID_VALUE, "ID under traffic");
        1: check_read(REG_CONFIG, {30'b0, config_shadow}, "CONFIG under traffic");
        2: begin
          read_status(data);
          if (data[STATUS_CORE_RESET] || data[31:3] != 0)
            fail($sformatf("STATUS under traffic reads %h", data));
        end
        3: begin
          low = sketch_count - 4;
          ahb_read(REG_SKETCH_COUNT, data, error);
          if (error || data - low > sketch_count - low)
            fail($sformatf("SKETCH_COUNT under traffic read %0d, bench count %0d", data, sketch_count));
        end
        4: begin
          low_found = found_count;
          ahb_read(REG_FOUND_COUNT, data, error);
          high_found = found_count + pending.size();
          if (error || data - low_found > high_found - low_found)
            fail($sformatf("FOUND_COUNT under traffic read %0d, results seen %0d", data, found_count));
        end
        default: begin
          if (random.chance(40))
            write_config(2'(random.below(4)));
        end
      endcase
      wait_fab(5 + random.below(40));
    end
    background_running = 1'b0;
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    while (background_running)
      @(posedge fab_clk);
  endtask

  task automatic start_background();
    background_stop = 1'b0;
    background_running = 1'b1;
    fork
      background_registers();
    join_none
  endtask

  task automatic test_mixed();
    for (int k = 0; k < 1500; k++) begin
      bit [3:0] flags;
      int gap;
      int kind;
      bit [31:0] feature [3];
      flags = stream_flags(8, 4, 2);
      gap = random.chance(20) ? 1 + random.below(3) : 0;
      kind = random.below(20);
      if (kind < 6 || sent.size() < 30) begin
        send(fresh_sketch(flags), gap);
      end else if (kind < 10) begin
        send(uniform_sketch(flags), gap);
      end else if (kind < 15) begin
        send(near_sketch(older_sketch(1, 12), 1 + random.below(3), flags), gap);
      end else if (kind < 18) begin
        send(derived_sketch(older_sketch(20, 500), 1 + random.below(3), flags), gap);
      end else begin
        for (int lane = 0; lane < 3; lane++)
          feature[lane] = random.chance(70) ? make_feature(random.below(2), random.below(3), random.below(6))
                                            : random.next();
        send(make_sketch(feature[0], feature[1], feature[2], new_chunk(), flags), gap);
      end
    end
    res_ready_mode = READY_RANDOM;
    res_ready_percent = 70;
    start_background();

    wait_accepted(500);
    check_write(REG_CONTROL, 32'h1, 1'b0, "CONTROL clear under traffic");

    wait_accepted(900);
    stop_background();
    #(0.53);
    fab_reset_pulse(60.0);
    start_background();

    wait_accepted(1200);
    stop_background();
    #(0.29);
    core_reset_pulse(55.0);
    wait_core_ready();
    start_background();

    wait_sent();
    stop_background();
    res_ready_mode = READY_HIGH;
    drain();
  endtask

  // A sketch shares one bank and bucket with the sketch before it, which inserts the shared
  // feature, so only the tracker stall lets the later sketch find it. The shared field is a
  // walking one and its complement, which sets every bank and bucket bit both ways. A pair and its
  // filler take three sketches, so sixteen pairs in a row put the earlier sketch in all sixteen
  // tracker slots, and the two distances put the later sketch in either input-buffer entry.
  task automatic shared_bucket_pairs();
    int tag;
    tag = 20000;
    for (int stored = 0; stored < 3; stored++)
      for (int head = 0; head < 3; head++)
        for (int flip = 0; flip < 2; flip++)
          for (int distance = 1; distance <= 2; distance++)
            repeat (16) begin
              bit [31:0] first [3];
              bit [31:0] second [3];
              bit [127:0] filler;
              int bank;
              int bucket;

              bank = (3 * stored + head) % 8;
              bucket = 1 << bank;
              if (flip == 1) begin
                bank = 7 - bank;
                bucket = 255 - bucket;
              end

              // every other feature of the three sketches in a bank of its own
              for (int lane = 0; lane < 3; lane++) begin
                first[lane] = fresh_in_bank((bank + (lane + 3 - stored) % 3) % 8);
                second[lane] = fresh_in_bank((bank + 2 + (lane + 3 - head) % 3) % 8);
              end
              first[stored] = make_feature(bank, bucket, tag);
              second[head] = first[stored];
              filler = make_sketch(fresh_in_bank((bank + 5) % 8), fresh_in_bank((bank + 6) % 8),
                                   fresh_in_bank((bank + 7) % 8), new_chunk(), 4'b0000);
              tag++;

              send(make_sketch(first[0], first[1], first[2], new_chunk(), 4'b0000));
              if (distance == 2)
                send(filler);
              send(make_sketch(second[0], second[1], second[2], new_chunk(), 4'b0000));
              if (distance == 1)
                send(filler);
              drain();
            end
  endtask

  // queue pressure in one bank

  // three features of a sketch in one bank take the bank's lookup slot in three consecutive
  // cycles, so back-to-back sketches keep its queued writes waiting and fill all sixteen entries.
  // Buckets are not reused within eight sketches, to keep the tracker from pacing the flood.
  task automatic flood_bank(int bank, int count);
    int buckets [64];
    int recent_buckets [$];
    bit [31:0] feature [3];

    foreach (buckets[k])
      buckets[k] = (37 * k + 11 * bank + 5) % 256;

    for (int k = 0; k < count; k++) begin
      bit [3:0] flags;
      int lanes;
      flags = '0;
      if (random.chance(15))
        flags = FORCE_INSERT;
      else if (random.chance(8))
        flags = LOOKUP_ONLY;
      if (random.chance(3))
        flags[0] = 1'b1;
      lanes = (k % 6 == 5) ? 1 : 3;
      for (int lane = 0; lane < 3; lane++) begin
        int bucket;
        if (lane >= lanes) begin
          feature[lane] = fresh_in_bank((bank + 1 + lane) % 8);
          continue;
        end
        do
          bucket = buckets[random.below(64)];
        while (bucket inside {recent_buckets});
        recent_buckets.push_back(bucket);
        // even tags only, so a tag corrupted in its low bit matches no pool feature
        feature[lane] = make_feature(bank, bucket, ((bucket + 1) << 5) | (random.below(6) << 1));
      end
      while (recent_buckets.size() > 24)
        void'(recent_buckets.pop_front());
      send(make_sketch(feature[0], feature[1], feature[2], new_chunk(), random_user(flags)));
    end
    drain();

    // read back every pool feature
    for (int k = 0; k < 64; k++)
      for (int first = 0; first < 6; first += 3)
        send(make_sketch(make_feature(bank, buckets[k], ((buckets[k] + 1) << 5) | (first << 1)),
                         make_feature(bank, buckets[k], ((buckets[k] + 1) << 5) | ((first + 1) << 1)),
                         make_feature(bank, buckets[k], ((buckets[k] + 1) << 5) | ((first + 2) << 1)),
                         new_chunk(), LOOKUP_ONLY), 1);
    drain();

    // the latency limit holds again once the bank is idle
    for (int k = 0; k < 6; k++)
      send(fresh_sketch(4'b0000), 4);
    drain();
  endtask

  // inserts of one sketch into a full row whose ways tie on age and weight

  task automatic tie_rows();
    for (int variant = 0; variant < 3; variant++) begin
      for (int bank = 0; bank < 8; bank++) begin
        int bucket;
        bucket = 96 + 8 * variant + bank;
        if (variant == 1)
          send(make_sketch(make_feature(bank, bucket, 1), fresh_in_bank((bank + 1) % 8),
                           fresh_in_bank((bank + 2) % 8), new_chunk(), 4'b0000));
      end
      if (variant == 1)
        send(fresh_sketch(ADVANCE | LOOKUP_ONLY));
      for (int bank = 0; bank < 8; bank++) begin
        int bucket;
        bucket = 96 + 8 * variant + bank;
        if (variant == 1) begin
          send(make_sketch(make_feature(bank, bucket, 2), make_feature(bank, bucket, 3),
                           make_feature(bank, bucket, 4), new_chunk(), 4'b0000));
        end else begin
          send(make_sketch(make_feature(bank, bucket, 1), make_feature(bank, bucket, 2),
                           make_feature(bank, bucket, 3), new_chunk(), 4'b0000));
          send(make_sketch(make_feature(bank, bucket, 4), fresh_in_bank((bank + 3) % 8),
                           fresh_in_bank((bank + 4) % 8), new_chunk(), 4'b0000));
        end
        // a bumped way is heavier and loses the tie
        if (variant == 2)
          send(make_sketch(make_feature(bank, bucket, 2), fresh_in_bank((bank + 5) % 8),
                           fresh_in_bank((bank + 6) % 8), new_chunk(), 4'b0000));
      end
      for (int bank = 0; bank < 8; bank++) begin
        int bucket;
        bucket = 96 + 8 * variant + bank;
        send(make_sketch(make_feature(bank, bucket, 5), make_feature(bank, bucket, 6),
                         make_feature(bank, bucket, 7), new_chunk(), FORCE_INSERT));
        send(make_sketch(make_feature(bank, bucket, 8), make_feature(bank, bucket, 9),
                         fresh_in_bank((bank + 1) % 8), new_chunk(), 4'b0000));
      end
      for (int bank = 0; bank < 8; bank++) begin
        int bucket;
        bucket = 96 + 8 * variant + bank;
        for (int tag = 1; tag <= 9; tag += 3)
          send(make_sketch(make_feature(bank, bucket, tag), make_feature(bank, bucket, tag + 1),
                           make_feature(bank, bucket, tag + 2), new_chunk(), LOOKUP_ONLY));
      end
      drain();
    end
  endtask

  // one tag in several ways of a row with different bases and ages, so that the
  // newest of them must win in every lane

  task automatic advance_by(int count);
    for (int i = 0; i < count; i++)
      send(fresh_sketch(ADVANCE | LOOKUP_ONLY));
  endtask

  task automatic recency_rows();
    int ages [4][2] = '{'{40, 20}, '{100, 70}, '{33, 31}, '{96, 64}};
    foreach (ages[pair]) begin
      for (int bank = 0; bank < 8; bank++) begin
        int bucket;
        bucket = 160 + 8 * pair + bank;
        send(make_sketch(make_feature(bank, bucket, 900), fresh_in_bank((bank + 1) % 8),
                         fresh_in_bank((bank + 2) % 8), new_chunk(), 4'b0000));
        send(make_sketch(make_feature(bank, bucket, 901), fresh_in_bank((bank + 3) % 8),
                         fresh_in_bank((bank + 4) % 8), new_chunk(), 4'b0000));
      end
      advance_by(ages[pair][0] - ages[pair][1]);
      for (int bank = 0; bank < 8; bank++) begin
        int bucket;
        bucket = 160 + 8 * pair + bank;
        if (pair % 2 == 1)
          send(make_sketch(make_feature(bank, bucket, 902), fresh_in_bank((bank + 5) % 8),
                           fresh_in_bank((bank + 6) % 8), new_chunk(), 4'b0000));
        send(make_sketch(make_feature(bank, bucket, 901), fresh_in_bank((bank + 5) % 8),
                         fresh_in_bank((bank + 6) % 8), new_chunk(), FORCE_INSERT));
      end
      advance_by(ages[pair][1]);
      for (int bank = 0; bank < 8; bank++) begin
        int bucket;
        bucket = 160 + 8 * pair + bank;
        for (int lane = 0; lane < 3; lane++) begin
          bit [31:0] feature [3];
          for (int other = 0; other < 3; other++)
            feature[other] = fresh_in_bank((bank + 1 + other) % 8);
          feature[lane] = make_feature(bank, bucket, 901);
          send(make_sketch(feature[0], feature[1], feature[2], new_chunk(), LOOKUP_ONLY));
        end
      end
      drain();
    end
  endtask

  // entries in the first, middle and last rows of every bank while the epoch runs past 128 and 256
  // advances beyond them. A row that the scrubber skipped or judged against a later epoch than the
  // start of its pass would let such an entry read young again.
  task automatic resident_rows(int total, int idle_every, int idle_cycles);
    int rows [8] = '{0, 1, 2, 64, 128, 200, 254, 255};
    bit [31:0] resident [$];
    for (int r = 0; r < 8; r++)
      for (int bank = 0; bank < 8; bank++)
        resident.push_back(make_feature(bank, rows[r], 3000 + 8 * r + bank));
    for (int k = 0; k < resident.size(); k += 2)
      send(make_sketch(resident[k], resident[k + 1], fresh_in_bank((k + 4) % 8), new_chunk(), 4'b0000));
    drain();
    for (int i = 0; i < total; i++) begin
      send(fresh_sketch(ADVANCE | LOOKUP_ONLY), idle_every > 0 && i % idle_every == idle_every - 1 ? idle_cycles : 0);
      if (i % 3 == 2) begin
        int first;
        first = random.below(resident.size() - 2);
        send(make_sketch(resident[first], resident[first + 1], resident[first + 2], new_chunk(), LOOKUP_ONLY));
      end
    end
    drain();
  endtask

  // steady traffic with an advance every few sketches, slow enough that the epoch hold
  // stays inactive, so an advancing sketch meets the latency limit like any other
  task automatic steady_advances(int count, int spacing);
    advance_unheld = 1'b1;
    for (int k = 0; k < count; k++) begin
      if (k % spacing == spacing - 1)
        send(fresh_sketch(ADVANCE | (random.chance(50) ? LOOKUP_ONLY : 4'b0000)), 2);
      else if (k > 64 && random.chance(30))
        send(derived_sketch(older_sketch(40, 400), 1 + random.below(3), stream_flags(5, 2, 0)), 2);
      else
        send(uniform_sketch(stream_flags(5, 2, 0)), 2);
    end
    drain();
    advance_unheld = 1'b0;
  endtask

  // the epoch crosses 128 advances past resident entries in the middle of a scrub pass, stops
  // until that pass has surely ended and then runs to 256 at once. The idle times follow from a
  // pass of 512 cycles on an idle bank.
  task automatic scrub_escape(int pause);
    bit [31:0] resident [$];
    for (int row = 0; row < 256; row += 4)
      for (int bank = 0; bank < 8; bank += 2)
        resident.push_back(make_feature(bank + (row / 4) % 2, row, 5000 + row));
    for (int k = 0; k + 2 < resident.size(); k += 3)
      send(make_sketch(resident[k], resident[k + 1], resident[k + 2], new_chunk(), 4'b0000));
    send(make_sketch(resident[resident.size() - 1], fresh_in_bank(3), fresh_in_bank(5), new_chunk(), 4'b0000),
         1200);
    advance_by(127);
    send(fresh_sketch(LOOKUP_ONLY), pause);
    send(fresh_sketch(ADVANCE | LOOKUP_ONLY), 560);
    advance_by(128);
    for (int k = 0; k + 2 < resident.size(); k += 3)
      send(make_sketch(resident[k], resident[k + 1], resident[k + 2], new_chunk(), LOOKUP_ONLY));
    drain();
  endtask

  // the epoch hold at its boundary. After two passes of an idle bank (at most 768 cycles each)
  // every bank's last pass began at the current epoch, so exactly 128 advances may follow at once.
  // The epoch is first brought to 255, which sets every bit of the pass epoch that the hold reads.
  // The 129th advance must wait for a pass that began after the first advance. Such a pass takes
  // its 256 rows one at a time, each read and then checked in the next cycle, so 512 cycles at least.
  task automatic hold_boundary();
    bit [127:0] first_advance;
    bit [127:0] held_advance;
    sketch_record first_record;
    sketch_record held_record;
    longint start;

    drain();
    advance_by(int'(8'd255 - hypotheses[0].epoch));
    drain();
    wait_core(1600);

    // every bank and bucket once, so that all 128 advances are held to the latency limit
    start = accepted_total;
    advance_unheld = 1'b1;
    for (int i = 0; i < 128; i++) begin
      bit [127:0] sketch;
      sketch = make_sketch(make_feature((3 * i) % 8, i, random.next()), make_feature((3 * i + 1) % 8, i, random.next()),
                           make_feature((3 * i + 2) % 8, i, random.next()), new_chunk(),
                           random_user(ADVANCE | (random.chance(50) ? LOOKUP_ONLY : 4'b0000)));
      if (i == 0)
        first_advance = sketch;
      send(sketch, 1);
    end
    wait_accepted(start + 1);
    first_record = find_record(first_advance);
    wait_sent();
    advance_unheld = 1'b0;

    held_advance = fresh_sketch(ADVANCE | LOOKUP_ONLY);
    send(held_advance);
    drain();
    held_record = find_record(held_advance);
    if (first_record == null || held_record == null)
      fail("epoch hold boundary: advancing sketch not found among the recent ones");
    else if (held_record.shown_edge - first_record.accept_edge < 512)
      fail($sformatf("advance 129 after the last pass shown %0d cycles after the first advance, before a pass could end",
                     held_record.shown_edge - first_record.accept_edge));
  endtask

  // a scrub write racing an insert from a given queue entry. A clear restarts the scrubber at
  // row 0, and the sketches waiting behind it issue at a fixed time after it, so the scrubber's row
  // at each step below follows from this sequence alone. Rows 48 to 143 of the bank hold ways of
  // epoch 0, stale from the 128th advance on. The burst of 16 lookups reaches the bank while the
  // scrubber holds row 67 between its read and its write. The lookup at the given place in the
  // burst takes that queue entry and inserts into row 67. The scrubber cannot write until every
  // queued write of the burst has drained, so the clear must be dropped. The other banks of the
  // sequence are numbered relative to the given one, so every bank races at the same cycles.
  task automatic scrub_race(int bank, int gap, int entry);
    bit [127:0] marker;
    bit [31:0] target;
    bit [31:0] burst [16];
    int filler;

    // the marker's result places the clear in the acceptance order
    marker = make_sketch(fresh_in_bank((bank + 1) % 8), fresh_in_bank((bank + 2) % 8), fresh_in_bank((bank + 3) % 8),
                         new_chunk(), 4'b0000);
    send(marker);
    drain();
    wait_quiet();
    check_write(REG_CONTROL, 32'h1, 1'b0, "CONTROL clear starting a scrub race");
    wait_core(100);
    send(with_flags(with_chunk(marker), LOOKUP_ONLY));

    // stale rows and the epoch past them
    for (int row = 48; row < 144; row += 3)
      send(make_sketch(make_feature(bank, row, 6000 + row), make_feature(bank, row + 1, 6001 + row),
                       make_feature(bank, row + 2, 6002 + row), new_chunk(), 4'b0000));
    for (int k = 0; k < 128; k++)
      send(make_sketch(make_feature((bank + 1 + k % 7) % 8, k, random.next()),
                       make_feature((bank + 1 + (k + 2) % 7) % 8, k, random.next()),
                       make_feature((bank + 1 + (k + 4) % 7) % 8, k, random.next()), new_chunk(),
                       ADVANCE | LOOKUP_ONLY));

    // burst into the bank, then the read-back once the scrubber has moved on
    filler = 0;
    for (int place = 0; place < 16; place++)
      if (place != entry) begin
        burst[place] = make_feature(bank, filler, random.next());
        filler++;
      end
    target = make_feature(bank, 67, random.next());
    burst[entry] = target;
    for (int k = 0; k < 5; k++)
      send(make_sketch(burst[3 * k], burst[3 * k + 1], burst[3 * k + 2], new_chunk(), 4'b0000), k == 0 ? gap : 0);
    send(make_sketch(burst[15], fresh_in_bank((bank + 4) % 8), fresh_in_bank((bank + 6) % 8), new_chunk(), 4'b0000));
    send(make_sketch(target, fresh_in_bank((bank + 4) % 8), fresh_in_bank((bank + 6) % 8), new_chunk(), LOOKUP_ONLY),
         60);
    drain();
  endtask

  // queue row images and the scrubber under load

  task automatic test_pressure();
    for (int bank = 0; bank < 8; bank++)
      forward_rows(bank);
    clear_then_advance();
    for (int bank = 0; bank < 8; bank++)
      flooded_hold(bank);
    busy_scrub();
    crowded_scrub();
  endtask

  function automatic bit [31:0] filler_feature(int bank);
    return make_feature(bank, 192 + random.below(64), random.next());
  endfunction

  // lookups in one bank that hold the given number of queue entries. They insert, so their
  // entries wait for SRAM writes that the lookups behind them keep off the port.
  task automatic hold_entries(int bank, int count, ref int bucket);
    for (int sent_count = 0; sent_count < count; sent_count += 3) begin
      bit [31:0] feature [3];
      for (int lane = 0; lane < 3; lane++) begin
        if (sent_count + lane < count) begin
          feature[lane] = make_feature(bank, bucket, random.next());
          bucket = bucket == 191 ? 64 : bucket + 1;
        end else begin
          feature[lane] = filler_feature((bank + 1 + lane) % 8);
        end
      end
      send(make_sketch(feature[0], feature[1], feature[2], new_chunk(), FORCE_INSERT));
    end
  endtask

  // Three inserts of one sketch into a row whose lowest free way is 0 to 3, behind 0 to 13
  // lookups that hold the lower queue entries, so the third feature takes entries 2 to 15. The
  // third insert chooses its victim on its own entry's row image, which must already hold the
  // first insert. A read-back right behind takes the row from the entries that still wait for
  // their writes.
  task automatic forward_rows(int bank);
    int bucket;
    bit [31:0] feature [3];

    // rows 8 to 63, with 0 to 3 ways taken
    for (int way = 1; way < 4; way++)
      for (int ahead = 0; ahead < 14; ahead++) begin
        for (int lane = 0; lane < 3; lane++)
          feature[lane] = lane < way ? make_feature(bank, 8 + 14 * way + ahead, 100 + lane)
                                     : filler_feature((bank + 1 + lane) % 8);
        send(make_sketch(feature[0], feature[1], feature[2], new_chunk(), 4'b0000));
      end
    drain();

    bucket = 64;
    for (int way = 0; way < 4; way++)
      for (int ahead = 0; ahead < 14; ahead++) begin
        for (int lane = 0; lane < 3; lane++)
          feature[lane] = make_feature(bank, 8 + 14 * way + ahead, 200 + lane);
        wait_core(8);
        hold_entries(bank, ahead, bucket);
        send(make_sketch(feature[0], feature[1], feature[2], new_chunk(), 4'b0000));
        send(make_sketch(feature[0], filler_feature((bank + 1) % 8), filler_feature((bank + 2) % 8), new_chunk(),
                         LOOKUP_ONLY));
        send(make_sketch(feature[0], feature[1], feature[2], new_chunk(), LOOKUP_ONLY));
        drain();
      end
  endtask

  // one advance per bank and bucket in three banks, for the latency limit
  function automatic bit [127:0] spread_advance(int index);
    return make_sketch(make_feature((3 * index) % 8, index, random.next()),
                       make_feature((3 * index + 1) % 8, index, random.next()),
                       make_feature((3 * index + 2) % 8, index, random.next()), new_chunk(),
                       random_user(ADVANCE | LOOKUP_ONLY));
  endfunction

  // a clear whose place in the acceptance order the next result shows
  task automatic pinned_clear(string what, output longint write_edge);
    bit [127:0] marker;
    marker = fresh_sketch(4'b0000);
    send(marker);
    drain();
    wait_quiet();
    check_write(REG_CONTROL, 32'h1, 1'b0, what);
    write_edge = core_edge;
    wait_status_clear(32'h4, 200, what);
    send(with_flags(with_chunk(marker), LOOKUP_ONLY));
    drain();
  endtask

  // A clear counts as a scrub pass begun at epoch 0, the epoch it leaves behind. Before it every
  // bank has scrubbed at epoch 100, from which epochs 1 to 99 lie more than 128 advances ahead, so
  // a bank that kept that pass epoch would hold the first advance after the clear.
  task automatic clear_then_advance();
    longint write_edge;
    advance_by(int'(8'd100 - hypotheses[0].epoch));
    drain();
    wait_core(1600);
    pinned_clear("CONTROL clear ahead of 128 advances", write_edge);

    accepted_records.delete();
    record_accepts = 1'b1;
    for (int i = 0; i < 128; i++)
      send(spread_advance(i), 1);
    drain();
    record_accepts = 1'b0;
    foreach (accepted_records[i])
      if (accepted_records[i].shown_edge - accepted_records[i].accept_edge > longint'(LATENCY_LIMIT))
        fail($sformatf("advance %0d after a clear shown %0d cycles after its acceptance", i + 1,
                       accepted_records[i].shown_edge - accepted_records[i].accept_edge));
    accept_edges.delete();
    accepted_records.delete();
  endtask

  // The epoch hold with one bank kept busy. A clear restarts every scrubber at row 0, and the
  // first advance comes about 400 cycles after the clear has ended, near the end of the first
  // pass. From then on every sketch looks up three features in the given bank, so its scrubber
  // gets few idle cycles while the other banks run free. The 129th advance needs that bank to end
  // its first pass and then to make a whole pass begun after the first advance. The first pass
  // began no earlier than 256 cycles after the CONTROL write and reads a row at most every second
  // cycle, so the bench knows how many of its rows can be left, and every read takes a cycle that
  // none of the bank's lookups can take.
  task automatic flooded_hold(int bank);
    bit [127:0] held;
    sketch_record first_record;
    sketch_record held_record;
    longint write_edge;
    longint rows_left;
    int bucket;
    int lookups;

    pinned_clear("CONTROL clear ahead of a flooded bank", write_edge);
    while (core_edge < write_edge + 256 + 400)
      @(posedge core_clk);

    accepted_records.delete();
    record_accepts = 1'b1;
    bucket = 0;
    lookups = 0;
    for (int k = 0; k < 150; k++) begin
      bit [31:0] feature [3];
      for (int lane = 0; lane < 3; lane++) begin
        feature[lane] = make_feature(bank, bucket, random.next());
        bucket = (bucket + 1) % 256;
      end
      send(make_sketch(feature[0], feature[1], feature[2], new_chunk(),
                       random_user(k < 128 ? ADVANCE | LOOKUP_ONLY : LOOKUP_ONLY)));
      lookups += 3;
    end
    held = fresh_sketch(ADVANCE | LOOKUP_ONLY);
    send(held);
    drain();
    record_accepts = 1'b0;

    first_record = accepted_records[0];
    held_record = accepted_records[accepted_records.size() - 1];
    rows_left = 256 - ((first_record.accept_edge - write_edge - 256) / 2 + 1);
    if (held_record.data != held)
      fail("flooded bank: advancing sketch not found among the accepted ones");
    else if (held_record.shown_edge - first_record.accept_edge < rows_left + 256 + lookups)
      fail($sformatf("advance 129 with bank %0d flooded shown %0d cycles after the first advance, before %0d row reads and the bank's %0d lookups could fit",
                     bank, held_record.shown_edge - first_record.accept_edge, rows_left + 256, lookups));
    accept_edges.delete();
    accepted_records.delete();
  endtask

  // Ways of one epoch in eight rows of every bank, then traffic while the epoch runs past them,
  // with a lookup in bank 0 every four cycles and so always one in its queue. Each row must be
  // scrubbed while lookups of other buckets wait in the queue, or its pass never ends and the
  // epoch hold stops the advances.
  function automatic bit [31:0] busy_feature(int bank);
    bit [31:0] feature;
    do
      feature = fresh_in_bank(bank);
    while (feature[7:3] == 5'd5);
    return feature;
  endfunction

  task automatic busy_scrub();
    int bucket;

    for (int row = 5; row < 256; row += 32)
      for (int bank = 0; bank < 8; bank += 2)
        send(make_sketch(make_feature(bank, row, 7000 + row), make_feature(bank + 1, row, 7000 + row),
                         busy_feature((bank + 2) % 8), new_chunk(), FORCE_INSERT));
    drain();
    advance_by(120);
    drain();
    wait_core(1600);
    wait_quiet();

    // buckets are not reused within 80 sketches, so that none waits at the intake
    advance_unheld = 1'b1;
    bucket = 0;
    for (int k = 0; k < 900; k++) begin
      bit [31:0] feature [3];
      int bank1;
      int bank2;
      bit [3:0] flags;
      bank1 = 1 + random.below(7);
      do
        bank2 = 1 + random.below(7);
      while (bank2 == bank1);
      for (int lane = 0; lane < 3; lane++) begin
        if (bucket % 32 == 5)
          bucket++;
        feature[lane] = make_feature(lane == 0 ? 0 : (lane == 1 ? bank1 : bank2), bucket, random.next());
        bucket = (bucket + 1) % 256;
      end
      flags = k % 4 == 3 ? ADVANCE | LOOKUP_ONLY : (random.chance(80) ? LOOKUP_ONLY : 4'b0000);
      send(make_sketch(feature[0], feature[1], feature[2], new_chunk(), random_user(flags)), 3);
    end
    drain();
    advance_unheld = 1'b0;
  endtask

  // scrub pass phase of one bank against the first advance after a clear

  function automatic bit [127:0] phase_sketch(int skipped, int index, bit [3:0] flags);
    int banks [7];
    int count;
    count = 0;
    for (int bank = 0; bank < 8; bank++)
      if (bank != skipped)
        banks[count++] = bank;
    return make_sketch(make_feature(banks[(3 * index) % 7], 64 + index, random.next()),
                       make_feature(banks[(3 * index + 1) % 7], 64 + index, random.next()),
                       make_feature(banks[(3 * index + 2) % 7], 64 + index, random.next()), new_chunk(),
                       random_user(flags));
  endfunction

  // A clear starts every scrubber at row 0, and a marker sketch waiting behind it issues as soon as
  // every bank has cleared. Only the given bank stays idle, so its second pass begins exactly one
  // pass after its first, while three lookups in a row hold every other bank a few cycles back. The
  // first of 129 advances is accepted the given number of cycles after the marker's result. The
  // 129th is held until the given bank ends a pass that began after the first advance had reached
  // it, so its result shows whether the second pass began before or after that.
  task automatic phase_trial(int bank, int offset, output longint measured, output longint held_shown);
    bit [127:0] marker;
    sketch_record marker_record;

    drain();
    wait_quiet();
    check_write(REG_CONTROL, 32'h1, 1'b0, "CONTROL clear ahead of a scrub phase trial");
    wait_core(40);
    marker = phase_sketch(bank, 200, LOOKUP_ONLY);
    send(marker);
    marker_record = null;
    while (marker_record == null || marker_record.shown_edge < 0) begin
      @(posedge core_clk);
      marker_record = find_record(marker);
    end

    for (int other = 0; other < 8; other++)
      if (other != bank)
        send(make_sketch(make_feature(other, 10, random.next()), make_feature(other, 11, random.next()),
                         make_feature(other, 12, random.next()), new_chunk(), LOOKUP_ONLY));
    while (core_edge < marker_record.shown_edge + offset - 2)
      @(posedge core_clk);

    accepted_records.delete();
    record_accepts = 1'b1;
    for (int i = 0; i < 129; i++)
      send(phase_sketch(bank, i, ADVANCE | LOOKUP_ONLY));
    drain();
    record_accepts = 1'b0;
    measured = accepted_records[0].accept_edge - marker_record.shown_edge;
    held_shown = accepted_records[128].shown_edge - marker_record.shown_edge;
    accept_edges.delete();
    accepted_records.delete();
  endtask

  // Every bank registers scr_pass_epoch at its read of row 0 and takes scr_epoch through the same
  // register stages, so the last offset at which an idle bank's second pass still counts the first
  // advance is the same for all eight. It is found for bank 0 between two offsets a pass apart in
  // outcome, and every other bank must count the advance at that offset and not one cycle later.
  task automatic pass_phase();
    longint measured;
    longint shown;
    longint early;
    longint late;
    longint middle;
    int low;
    int high;

    low = 440;
    high = 540;
    phase_trial(0, low, measured, early);
    phase_trial(0, high, measured, late);
    if (late - early < 256) begin
      fail($sformatf("advance 129 shown %0d and %0d cycles after the marker for first advances %0d and %0d cycles after it, expected a pass apart",
                     early, late, low, high));
      return;
    end
    middle = (early + late) / 2;
    for (int step = 0; step < 8 && high - low > 1; step++) begin
      phase_trial(0, (low + high) / 2, measured, shown);
      if (shown < middle)
        low = int'(measured);
      else
        high = int'(measured);
    end
    $display("scrub phase: bank 0 counts a first advance up to %0d cycles after the marker", low);

    for (int bank = 1; bank < 8; bank++) begin
      phase_trial(bank, low, measured, shown);
      if (measured != low || shown > middle)
        fail($sformatf("bank %0d: first advance %0d cycles after the marker, advance 129 shown after %0d cycles, expected within %0d as for bank 0",
                       bank, measured, shown, middle));
      phase_trial(bank, high, measured, shown);
      if (measured != high || shown < middle)
        fail($sformatf("bank %0d: first advance %0d cycles after the marker, advance 129 shown after %0d cycles, expected after %0d as for bank 0",
                       bank, measured, shown, middle));
    end
  endtask

  // Ways of one epoch in eight rows of bank 0, then a stream in which four of every five sketches
  // look up three other buckets of bank 0, so about seven of its queue entries are live at any
  // time. The scrubber gets about a third of the bank's cycles, a pass takes about 1,500 cycles and
  // the epoch advances once every 18 cycles, under 90 times a pass. Only a live entry of the row's
  // own bucket may drop a clear, else the stale rows hold up every pass and the epoch hold stalls
  // the stream.
  task automatic crowded_scrub();
    int bucket;
    longint worst;
    sketch_record slowest;

    for (int row = 5; row < 256; row += 32)
      send(make_sketch(make_feature(0, row, 7000 + row), fresh_in_bank(1), fresh_in_bank(2), new_chunk(),
                       FORCE_INSERT));
    drain();
    advance_by(120);
    drain();
    wait_core(1600);
    wait_quiet();

    accepted_records.delete();
    record_accepts = 1'b1;
    bucket = 0;
    for (int k = 0; k < 800; k++) begin
      bit [31:0] feature [3];
      if (k % 5 == 4) begin
        send(phase_sketch(0, k, ADVANCE | LOOKUP_ONLY), 1);
      end else begin
        for (int lane = 0; lane < 3; lane++) begin
          if (bucket % 32 == 5)
            bucket++;
          feature[lane] = make_feature(0, bucket, random.next());
          bucket = (bucket + 1) % 256;
        end
        send(make_sketch(feature[0], feature[1], feature[2], new_chunk(), random_user(LOOKUP_ONLY)), 1);
      end
    end
    drain();
    record_accepts = 1'b0;

    // a sketch waits only behind bank 0 sketches in the input buffer, never for the hold
    worst = 0;
    foreach (accepted_records[i])
      if (accepted_records[i].shown_edge - accepted_records[i].accept_edge > worst) begin
        worst = accepted_records[i].shown_edge - accepted_records[i].accept_edge;
        slowest = accepted_records[i];
      end
    if (worst > 40)
      fail($sformatf("sketch %h accepted at core edge %0d in a stream that crowds bank 0 shown %0d cycles later",
                     slowest.data, slowest.accept_edge, worst));
    accept_edges.delete();
    accepted_records.delete();
  endtask
