module rsi_tb;

  import rsi_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RESET_MIN_NS = 50.0;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int EVENT_CLEAR = 0;
  localparam int EVENT_VOTE_MIN = 1;
  localparam int HYPOTHESIS_LIMIT = 200;

  // run control

  string test_name;
  int unsigned seed;
  real core_period;
  real time_limit_ns;
  int error_count;
  random_source random;
  random_source driver_random;

  // clocks, resets, ports

  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;

  logic sk_valid;
  logic sk_ready;
  logic [127:0] sk_data;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic scan_en;
  logic scan_mode;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  rsi_index dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .sk_valid      (sk_valid),
    .sk_ready      (sk_ready),
    .sk_data       (sk_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench state

  longint core_edge;
  realtime last_core_edge_time;

  bit [127:0] stimulus_data [$];
  int stimulus_gap [$];
  bit [127:0] sent [$];
  bit [27:0] next_chunk;

  sketch_record pending [$];
  sketch_record recent [$];
  bit head_shown;
  bit hold_armed;
  logic [63:0] held_result;
  int res_ready_mode;
  int res_ready_percent;
  longint last_ready_low_edge;
  longint last_progress_edge;
  bit record_accepts;
  bit advance_unheld;
  longint accept_edges [$];
  sketch_record accepted_records [$];

  index_model hypotheses [$];
  index_model empty_model;
  int event_kind [$];
  bit [1:0] event_value [$];
  realtime event_deadline [$];
  int fab_event_index;
  realtime quiet_after_time;
  realtime last_event_time;
  int hypothesis_peak;

  bit [1:0] config_shadow;
  bit core_frozen;
  bit core_flushed;
  bit core_ready;
  int core_reset_edges;
  realtime core_fall_time;
  longint release_first_edge;
  bit sk_ready_dropped;

  longint accepted_total;
  longint results_total;
  bit [31:0] sketch_count;
  bit [31:0] found_count;
  bit [31:0] insert_count;

  int clean_checked;
  longint clean_latency_max;
  longint clean_latency_sum;
  int stalled_checked;
  longint stalled_latency_max;
  longint stalled_excess_max;
  int unchecked_results;
  longint unchecked_latency_max;

  ahb_transfer ahb_queue [$];
  ahb_transfer address_phase;
  ahb_transfer data_phase;
  logic other_phase_q;
  int other_waits_q;
  bit error_first;
  bit idle_check;
  bit [1:0] master_sync;
  realtime fab_release_time;
  realtime fab_fall_time;
  bit fab_reset_watch;
  int fab_reset_edges;
  int fab_release_edges;

  // failure reporting

  function automatic void finish_run();
    $display("summary: %0d sketches accepted, %0d results checked, %0d found, %0d inserted",
             accepted_total, results_total, found_count, insert_count);
    $display("latency: %0d unconflicted sketches, max %0d, mean %0.2f cycles", clean_checked,
             clean_latency_max, clean_checked > 0 ? real'(clean_latency_sum) / clean_checked : 0.0);
    $display("latency: %0d stalled sketches, max %0d cycles, max %0d cycles after their last blocker",
             stalled_checked, stalled_latency_max, stalled_excess_max);
    $display("latency: %0d sketches not classified (reset, clear, configuration, backpressure), max %0d cycles",
             unchecked_results, unchecked_latency_max);
    $display("model: at most %0d open interpretations of clear and configuration timing", hypothesis_peak);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0t ps, core edge %0d: %s", $time, core_edge, message);
    if (error_count >= 20)
      finish_run();
  endfunction

  function automatic string describe_result(bit [63:0] result);
    return $sformatf("%h (base %h chunk %h votes %0d found %0d inserted %0d flags %h)", result, result[27:0],
                     result[55:28], result[57:56], result[58], result[59], result[63:60]);
  endfunction

  // reference model and the timing of clears and configuration changes

  // a clear or a VOTE_MIN change falls between two sketches at a place the bench cannot see, so
  // every place consistent with the results so far is kept until the event's deadline

  function automatic realtime event_deadline_from(realtime start);
    return start + (core_ready ? 600.0 : 1600.0) * core_period;
  endfunction

  function automatic void push_event(int kind, bit [1:0] value, realtime deadline);
    if (core_frozen)
      return;
    event_kind.push_back(kind);
    event_value.push_back(value);
    event_deadline.push_back(deadline);
    if (deadline > quiet_after_time)
      quiet_after_time = deadline;
    last_event_time = $realtime;
  endfunction

  function automatic int forced_events(realtime moment);
    int forced;
    forced = 0;
    foreach (event_deadline[i])
      if (event_deadline[i] < moment)
        forced = i + 1;
    return forced;
  endfunction

  function automatic void apply_events(index_model model, int upto);
    for (int i = model.next_event; i < upto; i++) begin
      if (event_kind[i] == EVENT_CLEAR)
        model.clear();
      else
        model.vote_min = event_value[i];
    end
    model.next_event = upto;
  endfunction

  function automatic void add_survivor(ref index_model survivors [$], input index_model model);
    bit known;
    known = 1'b0;
    foreach (survivors[i])
      if (survivors[i].same_as(model))
        known = 1'b1;
    if (!known)
      survivors.push_back(model);
  endfunction

  function automatic void reset_model();
    index_model model;
    model = new();
    model.vote_min = config_shadow;
    hypotheses.delete();
    hypotheses.push_back(model);
    event_kind.delete();
    event_value.delete();
    event_deadline.delete();
    fab_event_index = -1;
  endfunction

  function automatic void collapse_events(realtime moment);
    index_model survivors [$];
    int forced;
    forced = forced_events(moment);
    foreach (hypotheses[h]) begin
      if (hypotheses[h].next_event < forced)
        apply_events(hypotheses[h], forced);
      add_survivor(survivors, hypotheses[h]);
    end
    hypotheses = survivors;
  endfunction

  function automatic void resolve(sketch_record record, bit [63:0] seen);
    index_model survivors [$];
    int forced;
    bit [63:0] expected;
    bit [63:0] first_expected;
    bit have_first;

    if (hypotheses.size() == 1 && hypotheses[0].next_event == event_kind.size()) begin
      expected = hypotheses[0].process(record.data, 1'b0);
      if (expected != seen)
        fail($sformatf("result of sketch %h accepted at core edge %0d: expected %s, seen %s", record.data,
                       record.accept_edge, describe_result(expected), describe_result(seen)));
      void'(hypotheses[0].process(record.data, 1'b1));
      return;
    end

    forced = forced_events(record.accept_time);
    have_first = 1'b0;
    foreach (hypotheses[h]) begin
      index_model parent;
      int consistent [$];
      parent = hypotheses[h];
      for (int upto = parent.next_event; upto <= event_kind.size(); upto++) begin
        bit cleared;
        bit [1:0] vote_min;
        bit [1:0] saved;
        if (upto < forced)
          continue;
        cleared = 1'b0;
        vote_min = parent.vote_min;
        for (int i = parent.next_event; i < upto; i++) begin
          if (event_kind[i] == EVENT_CLEAR)
            cleared = 1'b1;
          else
            vote_min = event_value[i];
        end
        if (cleared) begin
          empty_model.vote_min = vote_min;
          expected = empty_model.process(record.data, 1'b0);
        end else begin
          saved = parent.vote_min;
          parent.vote_min = vote_min;
          expected = parent.process(record.data, 1'b0);
          parent.vote_min = saved;
        end
        if (!have_first) begin
          first_expected = expected;
          have_first = 1'b1;
        end
        if (expected == seen)
          consistent.push_back(upto);
      end
      foreach (consistent[m]) begin
        index_model child;
        if (m == consistent.size() - 1) begin
          child = parent;
        end else begin
          child = new();
          child.copy_from(parent);
        end
        apply_events(child, consistent[m]);
        void'(child.process(record.data, 1'b1));
        add_survivor(survivors, child);
      end
    end

    if (survivors.size() == 0) begin
      fail($sformatf("result of sketch %h accepted at core edge %0d: expected %s, seen %s", record.data,
                     record.accept_edge, describe_result(first_expected), describe_result(seen)));
      apply_events(hypotheses[0], forced > hypotheses[0].next_event ? forced : hypotheses[0].next_event);
      void'(hypotheses[0].process(record.data, 1'b1));
      survivors.push_back(hypotheses[0]);
    end
    if (survivors.size() > HYPOTHESIS_LIMIT)
      fail("bench: too many open interpretations of clear and configuration timing");
    hypotheses = survivors;
    if (hypotheses.size() > hypothesis_peak)
      hypothesis_peak = hypotheses.size();
  endfunction

  // latency classification

  // the bench counts a sketch as unconflicted only when the ports rule out every stall, so these
  // tests are wider than the intake check. A sketch that fails only the bucket test is a stalled
  // sketch. It issues at most one cycle after its last blocker's update, and that update leaves the
  // rank stage no later than the blocker's result is shown.

  function automatic bit banks_distinct(bit [127:0] sketch);
    int bank0;
    int bank1;
    int bank2;
    bank0 = feature_bank(sketch_feature(sketch, 0));
    bank1 = feature_bank(sketch_feature(sketch, 1));
    bank2 = feature_bank(sketch_feature(sketch, 2));
    return bank0 != bank1 && bank0 != bank2 && bank1 != bank2;
  endfunction

  function automatic bit shares_bucket(bit [127:0] first, bit [127:0] second);
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        if (sketch_feature(first, i)[10:0] == sketch_feature(second, j)[10:0])
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic void classify(sketch_record record);
    int bank_load [BANKS];
    foreach (bank_load[b])
      bank_load[b] = 0;
    for (int lane = 0; lane < 3; lane++)
      bank_load[feature_bank(sketch_feature(record.data, lane))]++;
    foreach (recent[i])
      if (recent[i].shown_edge < 0 || recent[i].shown_edge >= record.accept_edge - 24)
        for (int lane = 0; lane < 3; lane++)
          bank_load[feature_bank(sketch_feature(recent[i].data, lane))]++;

    record.own_ok = banks_distinct(record.data) && (!record.data[FLAG_ADVANCE] || advance_unheld) && core_ready
                    && $realtime >= quiet_after_time;
    foreach (bank_load[b])
      if (bank_load[b] > QUEUE_DEPTH - 3)
        record.own_ok = 1'b0;

    record.clean = record.own_ok;
    record.checkable = record.own_ok;
    foreach (recent[i])
      if (recent[i].shown_edge < 0 || recent[i].shown_edge >= record.accept_edge - 2) begin
        if (shares_bucket(recent[i].data, record.data)) begin
          record.blockers.push_back(recent[i]);
          record.clean = 1'b0;
        end else if (!recent[i].clean) begin
          record.clean = 1'b0;
          record.checkable = 1'b0;
        end
      end
  endfunction

  function automatic void check_latency(sketch_record record);
    longint latency;
    longint start;
    bit window_ok;
    latency = record.shown_edge - record.accept_edge;
    window_ok = last_ready_low_edge < record.accept_edge - 24
                && last_event_time < record.accept_time - 50.0 * core_period;
    if (record.clean && window_ok) begin
      clean_checked++;
      clean_latency_sum += latency;
      if (latency > clean_latency_max)
        clean_latency_max = latency;
      if (latency > longint'(LATENCY_LIMIT))
        fail($sformatf("unconflicted sketch %h accepted at core edge %0d shown after edge %0d: latency %0d",
                       record.data, record.accept_edge, record.shown_edge, latency));
    end else if (record.checkable && window_ok) begin
      start = record.accept_edge;
      foreach (record.blockers[i])
        if (record.blockers[i].shown_edge > start)
          start = record.blockers[i].shown_edge;
      stalled_checked++;
      if (latency > stalled_latency_max)
        stalled_latency_max = latency;
      if (record.shown_edge - start > stalled_excess_max)
        stalled_excess_max = record.shown_edge - start;
      if (record.shown_edge - start > longint'(LATENCY_LIMIT))
        fail($sformatf("stalled sketch %h accepted at core edge %0d shown after edge %0d, %0d cycles after its last blocker",
                       record.data, record.accept_edge, record.shown_edge, record.shown_edge - start));
    end else begin
      unchecked_results++;
      if (latency > unchecked_latency_max)
        unchecked_latency_max = latency;
    end
  endfunction

  // core reset bookkeeping

  function automatic void flush_core();
    pending.delete();
    recent.delete();
    head_shown = 1'b0;
    hold_armed = 1'b0;
    reset_model();
    sketch_count = 0;
    found_count = 0;
    insert_count = 0;
    core_ready = 1'b0;
    core_flushed = 1'b1;
  endfunction

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    core_reset_edges = 0;
    core_frozen = 1'b1;
    core_flushed = 1'b0;
  end

  always @(negedge fab_rst_n) begin
    // the power-on reset has no fall, so the slave's outputs are judged from the first fall on
    if ($time > 0) begin
      fab_fall_time = $realtime;
      fab_reset_watch = 1'b1;
      fab_reset_edges = 0;
      fab_release_edges = 0;
    end
    config_shadow = 2'd1;
    if (!core_frozen) begin
      push_event(EVENT_VOTE_MIN, 2'd1, 1.0e9);
      fab_event_index = event_kind.size() - 1;
    end
  end

  always @(posedge fab_rst_n) begin
    last_event_time = $realtime;
    if (fab_event_index >= 0 && fab_event_index < event_kind.size()) begin
      event_deadline[fab_event_index] = event_deadline_from($realtime);
      quiet_after_time = event_deadline[fab_event_index];
    end
    fab_event_index = -1;
  end

  // core side: links, reset rules, results

  always @(posedge core_clk) begin : core_side
    sketch_record record;
    bit accepted;

    core_edge++;
    last_core_edge_time = $realtime;
    if (!res_ready)
      last_ready_low_edge = core_edge;

    // reset rules
    if (!core_rst_n) begin
      if ($realtime > core_fall_time)
        core_reset_edges++;
      if (core_reset_edges >= 5) begin
        if (sk_ready)
          fail($sformatf("sk_ready high %0d core edges after core_rst_n fell", core_reset_edges - 1));
        if (res_valid)
          fail($sformatf("res_valid high %0d core edges after core_rst_n fell", core_reset_edges - 1));
      end
    end
    if (core_frozen && $realtime > core_fall_time && !sk_ready)
      sk_ready_dropped = 1'b1;

    // core reset release and the first sk_ready after it
    if (core_rst_n && core_frozen && core_flushed) begin
      core_frozen = 1'b0;
      hypotheses[0].vote_min = config_shadow;
      release_first_edge = core_edge;
      last_event_time = $realtime;
    end
    if (core_rst_n && !core_frozen && !core_ready && sk_ready) begin
      core_ready = 1'b1;
      sk_ready_dropped = 1'b0;
      if (core_edge - release_first_edge < 256)
        fail($sformatf("sk_ready rose %0d core edges after the core reset ended, before a bank clear could finish",
                       core_edge - release_first_edge));
    end

    // results
    if (res_valid && pending.size() == 0) begin
      if (core_rst_n && core_flushed)
        fail($sformatf("res_valid high with no sketch outstanding, res_data %h", res_data));
    end else if (res_valid) begin
      if (!head_shown) begin
        head_shown = 1'b1;
        pending[0].shown_edge = core_edge - 1;
        check_latency(pending[0]);
      end
      if (res_ready) begin
        record = pending.pop_front();
        head_shown = 1'b0;
        resolve(record, res_data);
        results_total++;
        if (res_data[58])
          found_count++;
        if (res_data[59])
          insert_count++;
        last_progress_edge = core_edge;
      end
    end
    if (hold_armed && core_rst_n && (!res_valid || res_data != held_result))
      fail($sformatf("result link dropped or changed before its transfer: held %h, now valid %0d data %h",
                     held_result, res_valid, res_data));
    hold_armed = res_valid && !res_ready && core_rst_n && pending.size() > 0;
    held_result = res_data;

    // sketches
    accepted = sk_valid && sk_ready;
    if (accepted) begin
      if (sk_ready_dropped)
        fail("sketch transferred after sk_ready fell in the core reset, before the index was ready");
      else if (core_rst_n && !core_ready)
        fail("sketch accepted after core reset before the index was ready");
      record = new(sk_data);
      record.accept_edge = core_edge;
      record.accept_time = $realtime;
      classify(record);
      pending.push_back(record);
      recent.push_back(record);
      if (recent.size() > 64)
        void'(recent.pop_front());
      accepted_total++;
      sketch_count++;
      if (record_accepts) begin
        accept_edges.push_back(core_edge);
        accepted_records.push_back(record);
      end
      void'(stimulus_data.pop_front());
      void'(stimulus_gap.pop_front());
      last_progress_edge = core_edge;
    end

    // core reset: flush once the ports are quiet
    if (!core_rst_n && core_reset_edges == 5 && !core_flushed)
      flush_core();

    // watchdog on progress
    if (core_rst_n && (pending.size() > 0 || stimulus_data.size() > 0)) begin
      if (core_edge - last_progress_edge > 20000) begin
        fail($sformatf("no transfer on either link for 20000 core cycles, %0d sketches outstanding",
                       pending.size()));
        finish_run();
      end
    end else begin
      last_progress_edge = core_edge;
    end

    // sketch driver
    if (sk_valid && !accepted) begin
      sk_valid <= 1'b1;
    end else if (stimulus_data.size() > 0) begin
      if (stimulus_gap[0] > 0) begin
        stimulus_gap[0]--;
        sk_valid <= 1'b0;
      end else begin
        sk_valid <= 1'b1;
        sk_data <= stimulus_data[0];
      end
    end else begin
      sk_valid <= 1'b0;
    end

    // result-side ready
    case (res_ready_mode)
      READY_HIGH: res_ready <= 1'b1;
      READY_LOW: res_ready <= 1'b0;
      default: res_ready <= driver_random.chance(res_ready_percent);
    endcase
  end

  // link outputs come from core_clk flip-flops, so they never move between core edges
  always @(sk_ready or res_valid or res_data)
    if ($time > 0 && core_edge > 0 && $realtime != last_core_edge_time)
      fail($sformatf("link output changed at %0t ps, between core_clk edges", $time));

  // AHB master, and a second slave that can stretch its data phase. The slave leaves the fabric
  // reset at the third fab_clk edge after the pin rises, so the master drives its first address
  // phase right after that edge.

  assign ahb_hready = other_phase_q ? (other_waits_q == 0) : ahb_hreadyout;

  function automatic void complete_transfer(ahb_transfer transfer, bit error, bit [31:0] read_data);
    transfer.error = error;
    transfer.read_data = read_data;
    transfer.done = 1'b1;
    if (error || !transfer.write || transfer.size != 3'b010)
      return;
    if (transfer.address == REG_CONFIG) begin
      config_shadow = transfer.write_data[1:0];
      push_event(EVENT_VOTE_MIN, transfer.write_data[1:0], event_deadline_from($realtime));
    end
    if (transfer.address == REG_CONTROL && transfer.write_data[0])
      push_event(EVENT_CLEAR, 2'd0, event_deadline_from($realtime));
  endfunction

  task automatic drive_address(ahb_transfer transfer);
    ahb_haddr <= transfer.address;
    ahb_hwrite <= transfer.write;
    ahb_hsize <= transfer.size;
    ahb_hburst <= 3'(driver_random.below(2));
    ahb_hprot <= 4'(driver_random.below(16));
    ahb_hmastlock <= driver_random.chance(10);
    case (transfer.kind)
      TRANSFER_NONSEQ: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
      end
      TRANSFER_IDLE: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b00;
      end
      TRANSFER_BUSY: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b01;
      end
      default: begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b10;
        ahb_haddr <= 12'(driver_random.next());
      end
    endcase
  endtask

  task automatic drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_haddr <= 12'(driver_random.next());
    ahb_hsize <= 3'b010;
    ahb_hburst <= 3'b000;
    ahb_hprot <= 4'b0011;
    ahb_hmastlock <= 1'b0;
  endtask

  always @(posedge fab_clk) begin : ahb_master
    bit ready;
    if (!fab_rst_n) begin
      if (address_phase != null) begin
        address_phase.aborted = 1'b1;
        address_phase.done = 1'b1;
        address_phase = null;
      end
      if (data_phase != null) begin
        data_phase.aborted = 1'b1;
        data_phase.done = 1'b1;
        data_phase = null;
      end
      while (ahb_queue.size() > 0) begin
        ahb_transfer dropped;
        dropped = ahb_queue.pop_front();
        dropped.aborted = 1'b1;
        dropped.done = 1'b1;
      end
      drive_idle();
      ahb_hwdata <= '0;
      other_phase_q <= 1'b0;
      other_waits_q <= 0;
      error_first = 1'b0;
      idle_check = 1'b0;
      master_sync = 2'b00;
    end else if ($realtime == fab_release_time) begin
      master_sync = 2'b00;
    end else if (master_sync != 2'b11) begin
      master_sync = {master_sync[0], 1'b1};
    end else begin
      ready = ahb_hready;

      // data phase of the dut
      if (data_phase != null && data_phase.kind == TRANSFER_NONSEQ) begin
        if (!ahb_hreadyout) begin
          data_phase.waits++;
          if (ahb_hresp) begin
            if (error_first)
              fail($sformatf("ERROR response to %h held hreadyout low for more than one cycle", data_phase.address));
            error_first = 1'b1;
          end else if (error_first) begin
            fail($sformatf("hresp fell in the middle of the ERROR response to %h", data_phase.address));
          end
          if (data_phase.waits > 400) begin
            fail($sformatf("AHB transfer to %h waited 400 fab_clk cycles", data_phase.address));
            finish_run();
          end
        end else begin
          if (ahb_hresp && !error_first)
            fail($sformatf("one-cycle ERROR response to %h", data_phase.address));
          if (!ahb_hresp && error_first)
            fail($sformatf("ERROR response to %h ended with OKAY", data_phase.address));
          complete_transfer(data_phase, ahb_hresp, ahb_hrdata);
          error_first = 1'b0;
        end
      end else begin
        if (idle_check && (!ahb_hreadyout || ahb_hresp))
          fail("IDLE or BUSY transfer answered with a wait state or ERROR");
        if (data_phase != null && ready)
          data_phase.done = 1'b1;
      end

      if (ready) begin
        idle_check = 1'b0;
        data_phase = null;
        other_phase_q <= 1'b0;
        ahb_hwdata <= driver_random.next();
        if (address_phase != null) begin
          case (address_phase.kind)
            TRANSFER_NONSEQ: begin
              data_phase = address_phase;
              if (address_phase.write)
                ahb_hwdata <= address_phase.write_data;
            end
            TRANSFER_OTHER: begin
              data_phase = address_phase;
              other_phase_q <= 1'b1;
              other_waits_q <= address_phase.other_waits;
            end
            default: begin
              idle_check = 1'b1;
              address_phase.done = 1'b1;
            end
          endcase
        end
        if (ahb_queue.size() > 0) begin
          address_phase = ahb_queue.pop_front();
          drive_address(address_phase);
        end else begin
          address_phase = null;
          drive_idle();
        end
      end else if (other_phase_q && other_waits_q > 0) begin
        other_waits_q <= other_waits_q - 1;
      end
    end
  end

  // the slave must answer ready and OKAY at every fab_clk edge from the fall of fab_rst_n until
  // it leaves reset at the third edge after the rise

  always @(posedge fab_clk) begin : fabric_reset_rules
    if (fab_reset_watch && $realtime > fab_fall_time) begin
      fab_reset_edges++;
      if (fab_rst_n && $realtime > fab_release_time)
        fab_release_edges++;
      if (!ahb_hreadyout)
        fail($sformatf("ahb_hreadyout low in fabric reset, %0d fab_clk edges after fab_rst_n fell", fab_reset_edges));
      else if (ahb_hresp)
        fail($sformatf("ahb_hresp high in fabric reset, %0d fab_clk edges after fab_rst_n fell", fab_reset_edges));
      if (fab_release_edges == 3)
        fab_reset_watch = 1'b0;
    end
  end

`include "rsi_tb_tasks.svh"
`include "rsi_tb_tests.svh"

  // clocks: fab_clk runs 1 ps slow so that its phase sweeps across core_clk

  initial begin
    core_clk = 1'b0;
    #(0.3);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #(0.7);
    forever begin
      #(1.250);
      fab_clk = 1'b1;
      #(1.251);
      fab_clk = 1'b0;
    end
  end

  initial begin
    #(1.0);
    #(time_limit_ns);
    fail($sformatf("watchdog: run %s exceeded %0.0f ns", test_name, time_limit_ns));
    finish_run();
  end

  // main sequence

  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    time_limit_ns = 400000.0 * core_period;

    random = new(64'(seed) * 64'd7919 + 64'd17);
    driver_random = new(64'(seed) * 64'd104729 + 64'd3);
    empty_model = new();
    error_count = 0;
    core_edge = 0;
    last_core_edge_time = -1.0;
    next_chunk = 28'h100_0000 + 28'(random.below(1 << 20));
    head_shown = 1'b0;
    hold_armed = 1'b0;
    held_result = '0;
    res_ready_mode = READY_HIGH;
    res_ready_percent = 100;
    last_ready_low_edge = 0;
    last_progress_edge = 0;
    record_accepts = 1'b0;
    advance_unheld = 1'b0;
    quiet_after_time = 0.0;
    last_event_time = 0.0;
    hypothesis_peak = 1;
    config_shadow = 2'd1;
    core_frozen = 1'b1;
    core_flushed = 1'b0;
    core_ready = 1'b0;
    core_reset_edges = 0;
    core_fall_time = -1.0;
    release_first_edge = 0;
    sk_ready_dropped = 1'b0;
    accepted_total = 0;
    results_total = 0;
    sketch_count = 0;
    found_count = 0;
    insert_count = 0;
    clean_checked = 0;
    clean_latency_max = 0;
    clean_latency_sum = 0;
    stalled_checked = 0;
    stalled_latency_max = 0;
    stalled_excess_max = 0;
    unchecked_results = 0;
    unchecked_latency_max = 0;
    address_phase = null;
    data_phase = null;
    other_phase_q = 1'b0;
    other_waits_q = 0;
    error_first = 1'b0;
    idle_check = 1'b0;
    master_sync = 2'b00;
    fab_release_time = -1.0;
    fab_fall_time = -1.0;
    fab_reset_watch = 1'b0;
    fab_reset_edges = 0;
    fab_release_edges = 0;
    reset_model();

    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    sk_valid = 1'b0;
    sk_data = '0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;

    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    release_fab();
    wait_core_ready();

    case (test_name)
      "workload": test_workload();
      "dedup": test_dedup();
      "backpressure": test_backpressure();
      "collide": test_collide();
      "epoch": begin
        test_pressure();
        test_epoch();
      end
      "weight": test_weight();
      "clear": test_clear();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_fab": test_reset_fab();
      "reset_both": test_reset_both();
      "mixed": test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    final_check();
    finish_run();
  end

endmodule
