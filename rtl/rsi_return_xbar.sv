module rsi_return_xbar
  import rsi_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,

  input  logic [NUM_BANKS-1:0]                            bank_rsp_valid,
  input  logic [NUM_BANKS-1:0][NUM_WAYS-1:0]              bank_rsp_hit,
  input  logic [NUM_BANKS-1:0][NUM_WAYS*BASE_W-1:0]       bank_rsp_base,
  input  logic [NUM_BANKS-1:0][NUM_WAYS*EPOCH_W-1:0]      bank_rsp_epoch,
  input  logic [NUM_BANKS-1:0][NUM_WAYS*WEIGHT_W-1:0]     bank_rsp_weight,
  input  logic [NUM_BANKS-1:0][ENTRY_W-1:0]               bank_rsp_entry,
  input  logic [NUM_BANKS-1:0][SLOT_W-1:0]                bank_rsp_slot,
  input  logic [NUM_BANKS-1:0][LANE_W-1:0]                bank_rsp_lane,
  input  logic [NUM_BANKS-1:0][1:0]                       bank_crd_count,
  input  logic [NUM_BANKS-1:0]                            bank_clr_busy,
  input  logic [NUM_BANKS-1:0][EPOCH_W-1:0]               bank_scr_pass_epoch,

  output logic [NUM_LANES-1:0][NUM_WAYS-1:0]              lane_hit,
  output logic [NUM_LANES-1:0][NUM_WAYS*BASE_W-1:0]       lane_base,
  output logic [NUM_LANES-1:0][NUM_WAYS*EPOCH_W-1:0]      lane_epoch,
  output logic [NUM_LANES-1:0][NUM_WAYS*WEIGHT_W-1:0]     lane_weight,
  output logic [NUM_LANES-1:0][ENTRY_W-1:0]               lane_entry,
  output logic [SLOT_W-1:0]                               lane_slot,
  output logic [NUM_BANKS-1:0][1:0]                       credit_return,
  output logic [NUM_BANKS-1:0]                            busy,
  output logic [NUM_BANKS-1:0][EPOCH_W-1:0]               pass_epoch
);

  // first stage: and-or of the eight banks per lane
  logic [NUM_LANES-1:0]                        take_valid;
  logic [NUM_LANES-1:0][NUM_WAYS-1:0]          take_hit;
  logic [NUM_LANES-1:0][NUM_WAYS*BASE_W-1:0]   take_base;
  logic [NUM_LANES-1:0][NUM_WAYS*EPOCH_W-1:0]  take_epoch;
  logic [NUM_LANES-1:0][NUM_WAYS*WEIGHT_W-1:0] take_weight;
  logic [NUM_LANES-1:0][ENTRY_W-1:0]           take_entry;
  logic [SLOT_W-1:0]                           take_slot;

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_take
    logic [NUM_BANKS-1:0]         take;
    logic [NUM_WAYS-1:0]          hit_sum;
    logic [NUM_WAYS*BASE_W-1:0]   base_sum;
    logic [NUM_WAYS*EPOCH_W-1:0]  epoch_sum;
    logic [NUM_WAYS*WEIGHT_W-1:0] weight_sum;
    logic [ENTRY_W-1:0]           entry_sum;

    always_comb begin
      hit_sum = '0;
      base_sum = '0;
      epoch_sum = '0;
      weight_sum = '0;
      entry_sum = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        take[b] = bank_rsp_valid[b] & (bank_rsp_lane[b] == LANE_W'(i));
        hit_sum = hit_sum | (bank_rsp_hit[b] & {NUM_WAYS{take[b]}});
        base_sum = base_sum | (bank_rsp_base[b] & {NUM_WAYS*BASE_W{take[b]}});
        epoch_sum = epoch_sum | (bank_rsp_epoch[b] & {NUM_WAYS*EPOCH_W{take[b]}});
        weight_sum = weight_sum | (bank_rsp_weight[b] & {NUM_WAYS*WEIGHT_W{take[b]}});
        entry_sum = entry_sum | (bank_rsp_entry[b] & {ENTRY_W{take[b]}});
      end
    end

    assign take_valid[i] = |take;
    assign take_hit[i] = hit_sum;
    assign take_base[i] = base_sum;
    assign take_epoch[i] = epoch_sum;
    assign take_weight[i] = weight_sum;
    assign take_entry[i] = entry_sum;
  end

  always_comb begin
    take_slot = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      take_slot = take_slot | (bank_rsp_slot[b] & {SLOT_W{bank_rsp_valid[b]}});
    end
  end

  logic [NUM_LANES-1:0]                        spine_valid;
  logic [NUM_LANES-1:0][NUM_WAYS-1:0]          spine_hit;
  logic [NUM_LANES-1:0][NUM_WAYS*BASE_W-1:0]   spine_base;
  logic [NUM_LANES-1:0][NUM_WAYS*EPOCH_W-1:0]  spine_epoch;
  logic [NUM_LANES-1:0][NUM_WAYS*WEIGHT_W-1:0] spine_weight;
  logic [NUM_LANES-1:0][ENTRY_W-1:0]           spine_entry;
  logic [SLOT_W-1:0]                           spine_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_hit <= take_hit;
    spine_base <= take_base;
    spine_epoch <= take_epoch;
    spine_weight <= take_weight;
    spine_entry <= take_entry;
    spine_slot <= take_slot;
  end

  // second stage holds each lane until the next response on it, so the lanes of a sketch that
  // issued over two or three cycles are all present when its last response arrives
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    logic                         lane_clk;
    logic [NUM_WAYS-1:0]          held_hit;
    logic [NUM_WAYS*BASE_W-1:0]   held_base;
    logic [NUM_WAYS*EPOCH_W-1:0]  held_epoch;
    logic [NUM_WAYS*WEIGHT_W-1:0] held_weight;
    logic [ENTRY_W-1:0]           held_entry;

    rsi_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (spine_valid[i]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      held_hit <= spine_hit[i];
      held_base <= spine_base[i];
      held_epoch <= spine_epoch[i];
      held_weight <= spine_weight[i];
      held_entry <= spine_entry[i];
    end

    assign lane_hit[i] = held_hit;
    assign lane_base[i] = held_base;
    assign lane_epoch[i] = held_epoch;
    assign lane_weight[i] = held_weight;
    assign lane_entry[i] = held_entry;
  end

  logic slot_clk;

  rsi_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (|spine_valid),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    lane_slot <= spine_slot;
  end

  // credits, clear status and scrub passes, two stages to the intake
  logic [NUM_BANKS-1:0][1:0]         credit_near;
  logic [NUM_BANKS-1:0]              busy_near;
  logic [NUM_BANKS-1:0][EPOCH_W-1:0] pass_near;

  // busy resets high so that the intake never sees an idle bank before the bank has cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_near <= '0;
      credit_return <= '0;
      busy_near <= '1;
      busy <= '1;
      pass_near <= '0;
      pass_epoch <= '0;
    end else begin
      credit_near <= bank_crd_count;
      credit_return <= credit_near;
      busy_near <= bank_clr_busy;
      busy <= busy_near;
      pass_near <= bank_scr_pass_epoch;
      pass_epoch <= pass_near;
    end
  end

endmodule
