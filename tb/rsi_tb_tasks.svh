  // waiting

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles)
      @(posedge fab_clk);
  endtask

  task automatic wait_core_ready();
    while (!core_ready)
      @(posedge core_clk);
  endtask

  task automatic wait_accepted(longint count);
    while (accepted_total < count)
      @(posedge core_clk);
  endtask

  task automatic wait_sent();
    while (stimulus_data.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic drain();
    while (stimulus_data.size() > 0 || pending.size() > 0)
      @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic wait_quiet();
    while ($realtime < quiet_after_time)
      @(posedge core_clk);
  endtask

  // stimulus

  function automatic bit [27:0] new_chunk();
    next_chunk = next_chunk + 28'd1;
    if (next_chunk == 0)
      next_chunk = 28'd1;
    return next_chunk;
  endfunction

  function automatic bit [31:0] fresh_in_bank(int bank);
    bit [31:0] feature;
    feature = random.next();
    feature[2:0] = 3'(bank);
    return feature;
  endfunction

  function automatic bit [3:0] random_user(bit [3:0] flags);
    flags[3] = random.chance(50);
    return flags;
  endfunction

  // three fresh features in three distinct banks
  function automatic bit [127:0] fresh_sketch(bit [3:0] flags);
    int bank0;
    int bank1;
    int bank2;
    bank0 = random.below(8);
    bank1 = (bank0 + 1 + random.below(7)) % 8;
    do
      bank2 = random.below(8);
    while (bank2 == bank0 || bank2 == bank1);
    return make_sketch(fresh_in_bank(bank0), fresh_in_bank(bank1), fresh_in_bank(bank2), new_chunk(), flags);
  endfunction

  function automatic bit [127:0] uniform_sketch(bit [3:0] flags);
    return make_sketch(random.next(), random.next(), random.next(), new_chunk(), flags);
  endfunction

  // a chunk resembling an earlier one: some of its features, in shuffled lanes, and fresh ones
  function automatic bit [127:0] derived_sketch(bit [127:0] source, int shared, bit [3:0] flags);
    bit [31:0] feature [3];
    for (int lane = 0; lane < 3; lane++)
      feature[lane] = sketch_feature(source, lane);
    for (int lane = 2; lane > 0; lane--) begin
      int other;
      other = random.below(lane + 1);
      {feature[lane], feature[other]} = {feature[other], feature[lane]};
    end
    for (int lane = shared; lane < 3; lane++)
      feature[lane] = random.next();
    for (int lane = 2; lane > 0; lane--) begin
      int other;
      other = random.below(lane + 1);
      {feature[lane], feature[other]} = {feature[other], feature[lane]};
    end
    return make_sketch(feature[0], feature[1], feature[2], new_chunk(), flags);
  endfunction

  // like derived_sketch, with every feature in its own bank when the source's are
  function automatic bit [127:0] near_sketch(bit [127:0] source, int shared, bit [3:0] flags);
    bit [31:0] feature [3];
    bit used [8];
    int bank;
    foreach (used[b])
      used[b] = 1'b0;
    feature[0] = sketch_feature(source, 0);
    feature[1] = sketch_feature(source, 1);
    feature[2] = sketch_feature(source, 2);
    for (int lane = 2; lane > 0; lane--) begin
      int other;
      other = random.below(lane + 1);
      {feature[lane], feature[other]} = {feature[other], feature[lane]};
    end
    for (int lane = 0; lane < shared; lane++)
      used[feature_bank(feature[lane])] = 1'b1;
    for (int lane = shared; lane < 3; lane++) begin
      do
        bank = random.below(8);
      while (used[bank]);
      used[bank] = 1'b1;
      feature[lane] = fresh_in_bank(bank);
    end
    for (int lane = 2; lane > 0; lane--) begin
      int other;
      other = random.below(lane + 1);
      {feature[lane], feature[other]} = {feature[other], feature[lane]};
    end
    return make_sketch(feature[0], feature[1], feature[2], new_chunk(), flags);
  endfunction

  function automatic bit [127:0] older_sketch(int nearest, int farthest);
    int limit;
    limit = sent.size() < farthest ? sent.size() : farthest;
    if (limit < nearest)
      return fresh_sketch(4'b0000);
    return sent_back(nearest + random.below(limit - nearest + 1));
  endfunction

  function automatic bit [3:0] stream_flags(int lookup_percent, int force_percent, int advance_percent);
    bit [3:0] flags;
    flags = '0;
    flags[0] = random.chance(advance_percent);
    flags[1] = random.chance(lookup_percent);
    flags[2] = random.chance(force_percent);
    return random_user(flags);
  endfunction

  function automatic bit [127:0] with_flags(bit [127:0] sketch, bit [3:0] flags);
    sketch[127:124] = flags;
    return sketch;
  endfunction

  function automatic bit [127:0] with_chunk(bit [127:0] sketch);
    sketch[123:96] = new_chunk();
    return sketch;
  endfunction

  function automatic void send(bit [127:0] sketch, int gap = 0);
    stimulus_data.push_back(sketch);
    stimulus_gap.push_back(gap);
    sent.push_back(sketch);
  endfunction

  function automatic bit [127:0] sent_back(int distance);
    return sent[sent.size() - distance];
  endfunction

  function automatic sketch_record find_record(bit [127:0] sketch);
    for (int i = recent.size() - 1; i >= 0; i--)
      if (recent[i].data == sketch)
        return recent[i];
    return null;
  endfunction

  // AHB

  task automatic ahb_run(ahb_transfer transfer);
    ahb_queue.push_back(transfer);
    while (!transfer.done)
      @(posedge fab_clk);
  endtask

  function automatic ahb_transfer ahb_new(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'b010);
    ahb_transfer transfer;
    transfer = new(TRANSFER_NONSEQ, write, address, data, size);
    return transfer;
  endfunction

  function automatic ahb_transfer ahb_special(transfer_kind_t kind, bit write, bit [11:0] address);
    ahb_transfer transfer;
    transfer = new(kind, write, address, '0, 3'b010);
    return transfer;
  endfunction

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data, output bit error);
    ahb_transfer transfer;
    transfer = ahb_new(1'b0, address, '0);
    ahb_run(transfer);
    data = transfer.read_data;
    error = transfer.error;
    if (transfer.aborted)
      fail($sformatf("read of %h aborted by a fabric reset", address));
  endtask

  task automatic check_read(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    bit error;
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of %h got ERROR", what, address));
    else if (data != expected)
      fail($sformatf("%s: read of %h returned %h, expected %h", what, address, data, expected));
  endtask

  task automatic check_read_error(bit [11:0] address, string what, bit [2:0] size = 3'b010);
    ahb_transfer transfer;
    transfer = ahb_new(1'b0, address, '0, size);
    ahb_run(transfer);
    if (!transfer.error)
      fail($sformatf("%s: read of %h (size %0d) answered OKAY, expected ERROR", what, address, size));
  endtask

  task automatic check_write(bit [11:0] address, bit [31:0] data, bit expect_error, string what,
                             bit [2:0] size = 3'b010);
    ahb_transfer transfer;
    transfer = ahb_new(1'b1, address, data, size);
    ahb_run(transfer);
    if (transfer.error != expect_error)
      fail($sformatf("%s: write of %h to %h (size %0d) answered %s", what, data, address, size,
                     transfer.error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_status(output bit [31:0] status);
    bit error;
    ahb_read(REG_STATUS, status, error);
    if (error)
      fail("STATUS read got ERROR");
  endtask

  // poll STATUS until the given bits are clear
  task automatic wait_status_clear(bit [31:0] mask, int polls, string what);
    bit [31:0] status;
    for (int poll = 0; poll < polls; poll++) begin
      read_status(status);
      if ((status & mask) == 0)
        return;
      wait_fab(4);
    end
    fail($sformatf("%s: STATUS still %h after %0d reads", what, status, polls));
  endtask

  task automatic write_config(bit [1:0] vote_min);
    check_write(REG_CONFIG, {30'(random.next()), vote_min}, 1'b0, "CONFIG write");
  endtask

  // snapshot counters against the bench's own counts, with the index idle
  task automatic check_counters(string what);
    bit [31:0] data;
    bit error;
    index_model survivors [$];
    ahb_read(REG_EPOCH, data, error);
    if (error) begin
      fail($sformatf("%s: EPOCH read got ERROR", what));
    end else begin
      foreach (hypotheses[h])
        if (hypotheses[h].epoch == data[7:0])
          survivors.push_back(hypotheses[h]);
      if (survivors.size() == 0)
        fail($sformatf("%s: EPOCH reads %h, expected %h", what, data, hypotheses[0].epoch));
      else
        hypotheses = survivors;
      if (data[31:8] != 0)
        fail($sformatf("%s: EPOCH upper bits read %h", what, data));
    end
    check_read(REG_SKETCH_COUNT, sketch_count, {what, ": SKETCH_COUNT"});
    check_read(REG_FOUND_COUNT, found_count, {what, ": FOUND_COUNT"});
    check_read(REG_INSERT_COUNT, insert_count, {what, ": INSERT_COUNT"});
  endtask

  // resets

  // the bench master must see a release that coincides with a fab_clk edge as after that edge
  function automatic void release_fab();
    fab_release_time = $realtime;
    fab_rst_n = 1'b1;
  endfunction

  task automatic core_reset_pulse(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset_pulse(real length);
    fab_rst_n = 1'b0;
    #(length);
    release_fab();
  endtask

  // closing checks of every run

  // a leaked queue entry, credit or tracker slot makes the idle burst miss the latency limit, and
  // the configuration write is taken only with the pipeline idle
  task automatic final_check();
    bit [31:0] status;
    res_ready_mode = READY_HIGH;
    drain();
    wait_quiet();
    wait_core(30);
    collapse_events($realtime);
    for (int i = 0; i < 24; i++)
      send(fresh_sketch(random_user(4'b0000)), i < 12 ? 0 : random.below(3));
    drain();
    write_config(config_shadow);
    wait_status_clear(32'h7, 100, "final idle check");
    read_status(status);
    if (status != 0)
      fail($sformatf("final idle check: STATUS reads %h", status));
    wait_quiet();
    collapse_events($realtime);
    check_counters("final idle check");
    check_read(REG_CONFIG, {30'b0, config_shadow}, "final CONFIG");
    if (stimulus_data.size() != 0 || pending.size() != 0)
      fail("final idle check: sketches outstanding");
  endtask
