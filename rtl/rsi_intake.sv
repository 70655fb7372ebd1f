module rsi_intake
  import rsi_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      sk_valid,
  output logic                                      sk_ready,
  input  logic [SK_W-1:0]                           sk_data,

  input  logic                                      cfg_loaded,
  input  logic                                      cfg_hold,
  input  logic                                      clear_start,
  output logic                                      clear_busy,
  output logic                                      pipe_idle,
  output logic [EPOCH_W-1:0]                        epoch,
  output logic                                      ev_sketch,
  output logic                                      ev_stall,

  input  logic [NUM_BANKS-1:0]                      bank_busy,
  input  logic [NUM_BANKS-1:0][1:0]                 bank_credit_return,
  input  logic [NUM_BANKS-1:0][EPOCH_W-1:0]         bank_pass_epoch,
  output logic                                      clear_request,

  output logic [NUM_LANES-1:0][BANK_W+BUCKET_W-1:0] head_bucket,
  output logic [1:0][NUM_LANES-1:0][BANK_W+BUCKET_W-1:0] entry_bucket,
  output logic                                      head_select,
  input  logic                                      conflict,
  input  logic                                      slot_free,
  input  logic [SLOT_W-1:0]                         alloc_slot,
  input  logic                                      tracker_empty,
  output logic                                      issue,
  output logic [EPOCH_W-1:0]                        issue_epoch,

  input  logic                                      result_taken,

  output logic [NUM_LANES-1:0]                      lkp_valid,
  output logic [NUM_LANES-1:0][BANK_W-1:0]          lkp_bank,
  output logic [NUM_LANES-1:0][BUCKET_W-1:0]        lkp_bucket,
  output logic [NUM_LANES-1:0][TAG_W-1:0]           lkp_tag,
  output logic [EPOCH_W-1:0]                        lkp_epoch,
  output logic [SLOT_W-1:0]                         lkp_slot,

  output logic                                      desc_valid,
  output logic [CHUNK_W-1:0]                        desc_chunk,
  output logic [3:0]                                desc_stream,
  output logic [NUM_LANES-1:0]                      desc_dup,
  output logic [NUM_LANES-1:0][1:0]                 desc_offset
);

  localparam int RESULT_SPACE = RESULT_DEPTH + 1;
  localparam int RESULT_COUNT_W = $clog2(RESULT_SPACE + 1);

  // intake reset
  // sk_ready falls at the edge at which the spine's reset first acts, and the rest of the
  // intake takes the reset one edge later. A sketch taken at that edge is then lost with
  // the sketches in flight instead of being taken while its buffer is being cleared.
  logic intake_rst_n;

  always_ff @(posedge clk) begin
    intake_rst_n <= rst_n;
  end

  // input buffer
  // Two entries in arrival order behind a write and a read pointer. issue moves only the
  // read pointer, so the stall never reaches the 128 data bits of an entry, and each
  // entry's gate opens on an accepted sketch alone. sk_ready is low while both entries are
  // full, so the entry under the write pointer is always free when a sketch is accepted.
  logic [1:0]           entry_valid;
  logic [1:0]           entry_valid_next;
  logic [1:0][SK_W-1:0] entry;
  logic                 write_pointer;
  logic                 read_pointer;
  logic                 check_pointer;
  logic [SK_W-1:0]      check_head;
  logic                 accept;
  logic                 head_valid;
  logic [SK_W-1:0]      head;
  logic                 core_ready;

  assign accept = sk_valid & sk_ready;
  assign head = entry[read_pointer];

  // The intake check reads the head's valid, bank and advance bits through a copy of the
  // read pointer, because the pointer's buffer tree to the 256 data selects sat at the
  // start of the stall path (run top-place-6). The copy has its own feedback, so that
  // synthesis does not merge the two. The tracker compares both entries' buckets and
  // selects the result with the copy.
  assign head_valid = entry_valid[check_pointer];
  assign check_head = entry[check_pointer];
  assign head_select = check_pointer;

  always_comb begin
    entry_valid_next = entry_valid;
    if (issue) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (accept) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      check_pointer <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ issue;
      check_pointer <= check_pointer ^ issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !intake_rst_n) begin
      sk_ready <= 1'b0;
    end else begin
      sk_ready <= core_ready & ~&entry_valid_next;
    end
  end

  // no sketch is taken at an edge that resets the input buffer
  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      assert (!accept);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic            entry_clk;
    logic [SK_W-1:0] stored;

    rsi_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (accept & (write_pointer == 1'(k))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= sk_data;
    end

    assign entry[k] = stored;
  end

  // features of the head sketch
  logic [NUM_LANES-1:0][FEATURE_W-1:0] feature;
  logic [NUM_LANES-1:0][BANK_W-1:0]    feature_bank;
  logic                                advance;

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_feature
    assign feature[i] = head[FEATURE_W*i +: FEATURE_W];
    assign feature_bank[i] = check_head[FEATURE_W*i +: BANK_W];
    assign head_bucket[i] = head[FEATURE_W*i +: BANK_W+BUCKET_W];
    assign entry_bucket[0][i] = entry[0][FEATURE_W*i +: BANK_W+BUCKET_W];
    assign entry_bucket[1][i] = entry[1][FEATURE_W*i +: BANK_W+BUCKET_W];
  end

  assign advance = check_head[SK_ADVANCE];

  // issue offsets and duplicates
  logic [NUM_LANES-1:0][1:0] offset;
  logic [1:0]                last_offset;
  logic [NUM_LANES-1:0]      dup;
  logic                      same_01;
  logic                      same_02;
  logic                      same_12;

  assign same_01 = feature_bank[1] == feature_bank[0];
  assign same_02 = feature_bank[2] == feature_bank[0];
  assign same_12 = feature_bank[2] == feature_bank[1];

  assign offset[0] = 2'd0;
  assign offset[1] = {1'b0, same_01};
  assign offset[2] = {same_02 & same_12, same_02 ^ same_12};
  assign last_offset = (offset[2] > offset[1]) ? offset[2] : offset[1];

  assign dup[0] = 1'b0;
  assign dup[1] = feature[1] == feature[0];
  assign dup[2] = (feature[2] == feature[0]) | (feature[2] == feature[1]);

  // queue credits per bank
  logic [NUM_BANKS-1:0][CREDIT_W-1:0] credit;
  logic [NUM_BANKS-1:0][1:0]          need;
  logic [NUM_BANKS-1:0]               credit_ok;
  logic                               credits_ok;
  logic                               credits_full;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      need[b] = 2'd0;
      for (int i = 0; i < NUM_LANES; i++) begin
        need[b] = need[b] + 2'(feature_bank[i] == BANK_W'(b));
      end
      credit_ok[b] = credit[b] >= CREDIT_W'(need[b]);
    end
  end

  assign credits_ok = &credit_ok;

  always_comb begin
    credits_full = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      credits_full = credits_full & (credit[b] == CREDIT_W'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!intake_rst_n) begin
        credit[b] <= CREDIT_W'(QUEUE_DEPTH);
      end else if (issue) begin
        credit[b] <= credit[b] - CREDIT_W'(need[b]) + CREDIT_W'(bank_credit_return[b]);
      end else begin
        credit[b] <= credit[b] + CREDIT_W'(bank_credit_return[b]);
      end
    end
  end

  // epoch and epoch hold
  logic [NUM_BANKS-1:0] hold_next_ok;
  logic [NUM_BANKS-1:0] hold_after_ok;
  logic                 advanced;
  logic                 epoch_ok;
  logic [NUM_BANKS-1:0][EPOCH_W-1:0] distance_next;
  logic [NUM_BANKS-1:0][EPOCH_W-1:0] distance_after;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      distance_next[b] = epoch + EPOCH_W'(1) - bank_pass_epoch[b];
      distance_after[b] = epoch + EPOCH_W'(2) - bank_pass_epoch[b];
    end
  end

  // the flags see the epoch one cycle late, so right after an advance the check for the next one uses epoch + 2
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      hold_next_ok[b] <= distance_next[b] <= EPOCH_W'(AGE_LIMIT);
      hold_after_ok[b] <= distance_after[b] <= EPOCH_W'(AGE_LIMIT);
    end
  end

  assign epoch_ok = ~advance | (advanced ? &hold_after_ok : &hold_next_ok);
  assign issue_epoch = epoch + EPOCH_W'(advance);

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      epoch <= '0;
      advanced <= 1'b0;
    end else begin
      if (clear_start) begin
        epoch <= '0;
      end else if (issue) begin
        epoch <= issue_epoch;
      end
      advanced <= issue & advance;
    end
  end

  // result space reserved at issue
  logic [RESULT_COUNT_W-1:0] result_used;
  logic                      result_room;

  assign result_room = (result_used < RESULT_COUNT_W'(RESULT_SPACE)) | result_taken;

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      result_used <= '0;
    end else begin
      result_used <= result_used + RESULT_COUNT_W'(issue) - RESULT_COUNT_W'(result_taken);
    end
  end

  // clear sequence
  logic clear_pending;
  logic clear_delayed;
  logic banks_ready;

  assign banks_ready = ~clear_pending & ~|bank_busy;
  assign clear_busy = clear_pending | |bank_busy;

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      clear_pending <= 1'b0;
      clear_delayed <= 1'b0;
      clear_request <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (clear_start) begin
        clear_pending <= 1'b1;
      end else if (|bank_busy) begin
        clear_pending <= 1'b0;
      end
      clear_delayed <= clear_start;
      clear_request <= clear_delayed;
      if (cfg_loaded & banks_ready) begin
        core_ready <= 1'b1;
      end
    end
  end

  // issue check
  logic       issue_active;
  logic [1:0] phase;
  logic [1:0] desc_offset_last;
  logic       issue_free;

  assign issue_free = ~issue_active | (phase == desc_offset_last);
  assign issue = head_valid & issue_free & ~conflict & credits_ok & slot_free & result_room & epoch_ok & ~cfg_hold & cfg_loaded & banks_ready;

  // issue stage
  // The gate opens whenever a head sketch could issue, without waiting for issue itself.
  // A load without issue is harmless, because issue_active is then low from the same edge.
  logic issue_clk;

  rsi_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (head_valid & issue_free),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    for (int i = 0; i < NUM_LANES; i++) begin
      lkp_bank[i] <= feature_bank[i];
      lkp_bucket[i] <= head[FEATURE_W*i+BANK_W +: BUCKET_W];
      lkp_tag[i] <= head[FEATURE_W*i+BANK_W+BUCKET_W +: TAG_W];
    end
    lkp_epoch <= issue_epoch;
    lkp_slot <= alloc_slot;
    desc_chunk <= head[SK_CHUNK_LSB +: CHUNK_W];
    desc_stream <= head[SK_W-1 -: 4];
    desc_dup <= dup;
    desc_offset <= offset;
    desc_offset_last <= last_offset;
  end

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      issue_active <= 1'b0;
      phase <= 2'd0;
    end else if (issue) begin
      issue_active <= 1'b1;
      phase <= 2'd0;
    end else if (issue_free) begin
      issue_active <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      lkp_valid[i] = issue_active & (desc_offset[i] == phase);
    end
  end

  assign desc_valid = issue_active & (phase == desc_offset_last);
  assign pipe_idle = tracker_empty & ~issue_active & credits_full;

  // counter events
  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      ev_sketch <= 1'b0;
      ev_stall <= 1'b0;
    end else begin
      ev_sketch <= accept;
      ev_stall <= head_valid & ~issue;
    end
  end

endmodule
