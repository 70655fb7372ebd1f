module rsi_bank
  import rsi_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,

  input  logic                           lkp_valid,
  input  logic [BUCKET_W-1:0]            lkp_bucket,
  input  logic [TAG_W-1:0]               lkp_tag,
  input  logic [EPOCH_W-1:0]             lkp_epoch,
  input  logic [SLOT_W-1:0]              lkp_slot,
  input  logic [LANE_W-1:0]              lkp_lane,

  input  logic                           upd_valid,
  input  logic [ENTRY_W-1:0]             upd_entry,
  input  logic [1:0]                     upd_op,
  input  logic [BASE_W-1:0]              upd_base,
  input  logic [EPOCH_W-1:0]             upd_epoch,

  output logic                           rsp_valid,
  output logic [NUM_WAYS-1:0]            rsp_hit,
  output logic [NUM_WAYS*BASE_W-1:0]     rsp_base,
  output logic [NUM_WAYS*EPOCH_W-1:0]    rsp_epoch,
  output logic [NUM_WAYS*WEIGHT_W-1:0]   rsp_weight,
  output logic [ENTRY_W-1:0]             rsp_entry,
  output logic [SLOT_W-1:0]              rsp_slot,
  output logic [LANE_W-1:0]              rsp_lane,

  output logic [1:0]                     crd_count,

  input  logic                           clr_req,
  output logic                           clr_busy,

  input  logic [EPOCH_W-1:0]             scr_epoch,
  output logic [EPOCH_W-1:0]             scr_pass_epoch,

  input  logic                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BANK_CHAINS-1:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [BANK_CHAINS-1:0]         scan_out
);

  localparam int WAY_W = $clog2(NUM_WAYS);

  // input registers
  logic                  rst_q;
  logic                  reset;
  logic                  lkp_valid_q;
  logic [BUCKET_W-1:0]   lkp_bucket_q;
  logic [TAG_W-1:0]      lkp_tag_q;
  logic [EPOCH_W-1:0]    lkp_epoch_q;
  logic [SLOT_W-1:0]     lkp_slot_q;
  logic [LANE_W-1:0]     lkp_lane_q;
  logic                  upd_valid_q;
  logic [ENTRY_W-1:0]    upd_entry_q;
  logic [1:0]            upd_op_q;
  logic [BASE_W-1:0]     upd_base_q;
  logic [EPOCH_W-1:0]    upd_epoch_q;
  logic                  clr_req_q;
  logic [EPOCH_W-1:0]    scr_epoch_q;

  always_ff @(posedge core_clk)
    rst_q <= rst_n;

  assign reset = !rst_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      lkp_valid_q <= 1'b0;
      upd_valid_q <= 1'b0;
      clr_req_q <= 1'b0;
    end else begin
      lkp_valid_q <= lkp_valid;
      upd_valid_q <= upd_valid;
      clr_req_q <= clr_req;
    end
  end

  always_ff @(posedge core_clk) begin
    lkp_bucket_q <= lkp_bucket;
    lkp_tag_q <= lkp_tag;
    lkp_epoch_q <= lkp_epoch;
    lkp_slot_q <= lkp_slot;
    lkp_lane_q <= lkp_lane;
    upd_entry_q <= upd_entry;
    upd_op_q <= upd_op;
    upd_base_q <= upd_base;
    upd_epoch_q <= upd_epoch;
    scr_epoch_q <= scr_epoch;
  end

  // queue entries
  logic [QUEUE_DEPTH-1:0]                alloc_select;
  logic [QUEUE_DEPTH-1:0]                alloc_match;
  logic [ENTRY_W-1:0]                    alloc_entry;
  logic [NUM_WAYS-1:0][ROW_W-1:0]        entry_row;
  logic [TAG_W-1:0]                      entry_tag;
  logic [BUCKET_W-1:0]                   entry_bucket;
  logic [QUEUE_DEPTH-1:0]                entry_match;
  logic [NUM_WAYS-1:0][ROW_W-1:0]        forward_row;
  logic [NUM_WAYS-1:0][ROW_W-1:0]        load_row;
  logic                                  modify_valid;
  logic                                  modify_insert;
  logic [NUM_WAYS-1:0]                   modify_way;
  logic [NUM_WAYS-1:0][ROW_W-1:0]        modify_row;
  logic [QUEUE_DEPTH-1:0]                modify_select;
  logic                                  release_valid;
  logic [ENTRY_W-1:0]                    release_entry;
  logic                                  scrub_conflict;
  logic                                  lookup_same;
  logic                                  lookup_insert_hit;

  // lookup second stage registers
  logic                                  merge_valid;
  logic [QUEUE_DEPTH-1:0]                merge_load;
  logic [ENTRY_W-1:0]                    merge_entry;
  logic [QUEUE_DEPTH-1:0]                merge_forward;
  logic                                  merge_any_forward;
  logic                                  merge_same;
  logic                                  merge_insert_hit;
  logic [TAG_W-1:0]                      merge_tag;
  logic [EPOCH_W-1:0]                    merge_epoch;
  logic [SLOT_W-1:0]                     merge_slot;
  logic [LANE_W-1:0]                     merge_lane;

  // write queue and sram port
  logic [ENTRY_W-1:0]                    push_entry;
  logic [BUCKET_W-1:0]                   push_bucket;
  logic [WAY_W-1:0]                      push_way;
  logic [ROW_W-2:0]                      push_row;
  logic                                  write_empty;
  logic [ENTRY_W-1:0]                    head_entry;
  logic [BUCKET_W-1:0]                   head_bucket;
  logic [WAY_W-1:0]                      head_way;
  logic [ROW_W-2:0]                      head_row;
  logic                                  write_queued;
  logic                                  port_free;
  logic                                  maintain_read;
  logic [NUM_WAYS-1:0]                   maintain_write;
  logic [BUCKET_W-1:0]                   maintain_row;
  logic [BUCKET_W-1:0]                   sram_address;
  logic [ROW_W-1:0]                      sram_write_data;
  logic [NUM_WAYS-1:0]                   sram_write;
  logic [NUM_WAYS-1:0]                   sram_enable;
  logic [NUM_WAYS-1:0][ROW_W-1:0]        sram_row;

  rsi_bank_queue u_queue (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .alloc_valid(lkp_valid_q),
    .alloc_bucket(lkp_bucket_q),
    .alloc_tag(lkp_tag_q),
    .alloc_select(alloc_select),
    .alloc_match(alloc_match),
    .read_entry(upd_entry_q),
    .read_row(entry_row),
    .read_tag(entry_tag),
    .read_bucket(entry_bucket),
    .read_match(entry_match),
    .forward_select(merge_forward),
    .forward_row(forward_row),
    .load_select(merge_load),
    .load_row(load_row),
    .modify_select(modify_select),
    .modify_way(modify_way),
    .modify_row(modify_row),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .retire_valid(write_queued),
    .retire_entry(head_entry),
    .scrub_bucket(maintain_row),
    .scrub_conflict(scrub_conflict)
  );

  rsi_bank_update u_update (
    .clk(core_clk),
    .reset(reset),
    .upd_valid(upd_valid_q),
    .upd_op(upd_op_q),
    .upd_entry(upd_entry_q),
    .upd_base(upd_base_q),
    .upd_epoch(upd_epoch_q),
    .entry_row(entry_row),
    .entry_tag(entry_tag),
    .entry_bucket(entry_bucket),
    .entry_match(entry_match),
    .lkp_bucket(lkp_bucket_q),
    .lkp_tag(lkp_tag_q),
    .lkp_epoch(lkp_epoch_q),
    .lookup_same(lookup_same),
    .lookup_insert_hit(lookup_insert_hit),
    .modify_valid(modify_valid),
    .modify_insert(modify_insert),
    .modify_way(modify_way),
    .modify_row(modify_row),
    .modify_select(modify_select),
    .release_valid(release_valid),
    .release_entry(release_entry),
    .push_entry(push_entry),
    .push_bucket(push_bucket),
    .push_way(push_way),
    .push_row(push_row)
  );

  rsi_bank_write_fifo u_write_fifo (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_valid(modify_valid),
    .push_entry(push_entry),
    .push_bucket(push_bucket),
    .push_way(push_way),
    .push_row(push_row),
    .pop(write_queued),
    .empty(write_empty),
    .head_entry(head_entry),
    .head_bucket(head_bucket),
    .head_way(head_way),
    .head_row(head_row)
  );

  rsi_bank_scrub u_scrub (
    .clk(core_clk),
    .reset(reset),
    .clear_start(clr_req_q),
    .port_free(port_free),
    .reference_epoch(scr_epoch_q),
    .sram_row(sram_row),
    .conflict(scrub_conflict),
    .sram_read(maintain_read),
    .sram_write(maintain_write),
    .row(maintain_row),
    .clear_busy(clr_busy),
    .pass_epoch(scr_pass_epoch)
  );

  // lookup first stage
  always_comb begin
    alloc_entry = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++)
      alloc_entry = alloc_entry | (ENTRY_W'(e) & {ENTRY_W{alloc_select[e]}});
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_load <= '0;
    end else begin
      merge_valid <= lkp_valid_q;
      merge_load <= alloc_select & {QUEUE_DEPTH{lkp_valid_q}};
    end
  end

  always_ff @(posedge core_clk) begin
    merge_entry <= alloc_entry;
    merge_forward <= alloc_match;
    merge_any_forward <= |alloc_match;
    merge_same <= lookup_same;
    merge_insert_hit <= lookup_insert_hit;
    merge_tag <= lkp_tag_q;
    merge_epoch <= lkp_epoch_q;
    merge_slot <= lkp_slot_q;
    merge_lane <= lkp_lane_q;
  end

  // sram port, lookup read first, then queued writes, then clear or scrub
  assign write_queued = !lkp_valid_q && !write_empty;
  assign port_free = !lkp_valid_q && write_empty && !reset;
  assign sram_address = lkp_valid_q ? lkp_bucket_q : (write_empty ? maintain_row : head_bucket);
  assign sram_write_data = write_queued ? {1'b1, head_row} : '0;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    assign sram_write[w] = (write_queued && head_way == WAY_W'(w)) || maintain_write[w];
    assign sram_enable[w] = lkp_valid_q || maintain_read || sram_write[w];

    rsi_sram u_sram (
      .clk(core_clk),
      .enable(sram_enable[w]),
      .write(sram_write[w]),
      .address(sram_address),
      .write_data(sram_write_data),
      .read_data(sram_row[w])
    );
  end

  // lookup second stage
  logic [NUM_WAYS-1:0][ROW_W-1:0]   merged_row;
  logic [NUM_WAYS-1:0]              override;
  logic [NUM_WAYS-1:0]              hit;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0] sram_age;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0] forward_age;
  logic [NUM_WAYS-1:0]              sram_hit;
  logic [NUM_WAYS-1:0]              forward_hit;

  // hits are compared on both sources and selected last to keep the sram read path short
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_merge
    assign sram_age[w] = merge_epoch - sram_row[w][ROW_EPOCH_LSB +: EPOCH_W];
    assign forward_age[w] = merge_epoch - forward_row[w][ROW_EPOCH_LSB +: EPOCH_W];
    assign sram_hit[w] = sram_row[w][ROW_VALID] && !sram_age[w][EPOCH_W-1] && sram_row[w][ROW_TAG_LSB +: TAG_W] == merge_tag;
    assign forward_hit[w] = forward_row[w][ROW_VALID] && !forward_age[w][EPOCH_W-1] && forward_row[w][ROW_TAG_LSB +: TAG_W] == merge_tag;

    // an entry allocated in the same cycle as an update of its bucket takes the
    // change through this load, so the update does not select it
    assign merged_row[w] = merge_any_forward ? forward_row[w] : sram_row[w];
    assign override[w] = merge_same && modify_valid && modify_way[w];
    assign load_row[w] = override[w] ? modify_row[w] : merged_row[w];
    assign hit[w] = override[w] && modify_insert ? merge_insert_hit
                  : merge_any_forward ? forward_hit[w]
                  : sram_hit[w];
  end

  // response
  logic response_clk;

  rsi_clock_gate u_response_gate (
    .clk(core_clk),
    .enable(merge_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_hit <= hit;
    rsp_entry <= merge_entry;
    rsp_slot <= merge_slot;
    rsp_lane <= merge_lane;
  end

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_response
    always_ff @(posedge response_clk) begin
      rsp_base[w*BASE_W +: BASE_W] <= load_row[w][ROW_BASE_LSB +: BASE_W];
      rsp_epoch[w*EPOCH_W +: EPOCH_W] <= load_row[w][ROW_EPOCH_LSB +: EPOCH_W];
      rsp_weight[w*WEIGHT_W +: WEIGHT_W] <= load_row[w][ROW_WEIGHT_LSB +: WEIGHT_W];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      crd_count <= '0;
    end else begin
      rsp_valid <= merge_valid;
      crd_count <= 2'(release_valid) + 2'(write_queued);
    end
  end

  assign scan_out = '0;

endmodule
