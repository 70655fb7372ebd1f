module rsi_request_xbar
  import rsi_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [NUM_LANES-1:0]                   lkp_valid,
  input  logic [NUM_LANES-1:0][BANK_W-1:0]       lkp_bank,
  input  logic [NUM_LANES-1:0][BUCKET_W-1:0]     lkp_bucket,
  input  logic [NUM_LANES-1:0][TAG_W-1:0]        lkp_tag,
  input  logic [EPOCH_W-1:0]                     lkp_epoch,
  input  logic [SLOT_W-1:0]                      lkp_slot,

  input  logic [NUM_LANES-1:0]                   upd_valid,
  input  logic [NUM_LANES-1:0][BANK_W-1:0]       upd_bank,
  input  logic [NUM_LANES-1:0][ENTRY_W-1:0]      upd_entry,
  input  logic [NUM_LANES-1:0][1:0]              upd_op,
  input  logic [BASE_W-1:0]                      upd_base,
  input  logic [EPOCH_W-1:0]                     upd_epoch,

  input  logic [EPOCH_W-1:0]                     scr_epoch,
  input  logic                                   clear_request,

  output logic [NUM_BANKS-1:0]                   bank_lkp_valid,
  output logic [NUM_BANKS-1:0][BUCKET_W-1:0]     bank_lkp_bucket,
  output logic [NUM_BANKS-1:0][TAG_W-1:0]        bank_lkp_tag,
  output logic [NUM_BANKS-1:0][EPOCH_W-1:0]      bank_lkp_epoch,
  output logic [NUM_BANKS-1:0][SLOT_W-1:0]       bank_lkp_slot,
  output logic [NUM_BANKS-1:0][LANE_W-1:0]       bank_lkp_lane,

  output logic [NUM_BANKS-1:0]                   bank_upd_valid,
  output logic [NUM_BANKS-1:0][ENTRY_W-1:0]      bank_upd_entry,
  output logic [NUM_BANKS-1:0][1:0]              bank_upd_op,
  output logic [NUM_BANKS-1:0][BASE_W-1:0]       bank_upd_base,
  output logic [NUM_BANKS-1:0][EPOCH_W-1:0]      bank_upd_epoch,

  output logic [EPOCH_W-1:0]                     bank_scr_epoch,
  output logic                                   bank_clr_req
);

  // spine repeaters
  logic [NUM_LANES-1:0]               lkp_valid_q;
  logic [NUM_LANES-1:0][BANK_W-1:0]   lkp_bank_q;
  logic [NUM_LANES-1:0][BUCKET_W-1:0] lkp_bucket_q;
  logic [NUM_LANES-1:0][TAG_W-1:0]    lkp_tag_q;
  logic [EPOCH_W-1:0]                 lkp_epoch_q;
  logic [SLOT_W-1:0]                  lkp_slot_q;
  logic [NUM_LANES-1:0]               upd_valid_q;
  logic [NUM_LANES-1:0][BANK_W-1:0]   upd_bank_q;
  logic [NUM_LANES-1:0][ENTRY_W-1:0]  upd_entry_q;
  logic [NUM_LANES-1:0][1:0]          upd_op_q;
  logic [BASE_W-1:0]                  upd_base_q;
  logic [EPOCH_W-1:0]                 upd_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkp_valid_q <= '0;
      upd_valid_q <= '0;
      bank_clr_req <= 1'b0;
      bank_scr_epoch <= '0;
    end else begin
      lkp_valid_q <= lkp_valid;
      upd_valid_q <= upd_valid;
      bank_clr_req <= clear_request;
      bank_scr_epoch <= scr_epoch;
    end
  end

  always_ff @(posedge clk) begin
    lkp_bank_q <= lkp_bank;
    lkp_bucket_q <= lkp_bucket;
    lkp_tag_q <= lkp_tag;
    lkp_epoch_q <= lkp_epoch;
    lkp_slot_q <= lkp_slot;
    upd_bank_q <= upd_bank;
    upd_entry_q <= upd_entry;
    upd_op_q <= upd_op;
    upd_base_q <= upd_base;
    upd_epoch_q <= upd_epoch;
  end

  // fields common to all banks, one copy per spine half
  localparam int HALVES = 2;
  localparam int BANKS_PER_HALF = NUM_BANKS / HALVES;

  logic [HALVES-1:0][EPOCH_W-1:0] half_lkp_epoch;
  logic [HALVES-1:0][SLOT_W-1:0]  half_lkp_slot;
  logic [HALVES-1:0][BASE_W-1:0]  half_upd_base;
  logic [HALVES-1:0][EPOCH_W-1:0] half_upd_epoch;

  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      half_lkp_epoch[h] <= lkp_epoch_q;
      half_lkp_slot[h] <= lkp_slot_q;
      half_upd_base[h] <= upd_base_q;
      half_upd_epoch[h] <= upd_epoch_q;
    end
  end

  // bank decode beside each bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_LANES-1:0] lkp_select;
    logic [NUM_LANES-1:0] upd_select;
    logic [BUCKET_W-1:0]  lkp_bucket_mux;
    logic [TAG_W-1:0]     lkp_tag_mux;
    logic [LANE_W-1:0]    lkp_lane_mux;
    logic [ENTRY_W-1:0]   upd_entry_mux;
    logic [1:0]           upd_op_mux;

    always_comb begin
      lkp_bucket_mux = '0;
      lkp_tag_mux = '0;
      lkp_lane_mux = '0;
      upd_entry_mux = '0;
      upd_op_mux = '0;
      for (int i = 0; i < NUM_LANES; i++) begin
        lkp_select[i] = lkp_valid_q[i] & (lkp_bank_q[i] == BANK_W'(b));
        upd_select[i] = upd_valid_q[i] & (upd_bank_q[i] == BANK_W'(b));
        lkp_bucket_mux = lkp_bucket_mux | (lkp_bucket_q[i] & {BUCKET_W{lkp_select[i]}});
        lkp_tag_mux = lkp_tag_mux | (lkp_tag_q[i] & {TAG_W{lkp_select[i]}});
        lkp_lane_mux = lkp_lane_mux | (LANE_W'(i) & {LANE_W{lkp_select[i]}});
        upd_entry_mux = upd_entry_mux | (upd_entry_q[i] & {ENTRY_W{upd_select[i]}});
        upd_op_mux = upd_op_mux | (upd_op_q[i] & {2{upd_select[i]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_lkp_valid[b] <= 1'b0;
        bank_upd_valid[b] <= 1'b0;
      end else begin
        bank_lkp_valid[b] <= |lkp_select;
        bank_upd_valid[b] <= |upd_select;
      end
    end

    always_ff @(posedge clk) begin
      bank_lkp_bucket[b] <= lkp_bucket_mux;
      bank_lkp_tag[b] <= lkp_tag_mux;
      bank_lkp_lane[b] <= lkp_lane_mux;
      bank_upd_entry[b] <= upd_entry_mux;
      bank_upd_op[b] <= upd_op_mux;
    end

    assign bank_lkp_epoch[b] = half_lkp_epoch[b / BANKS_PER_HALF];
    assign bank_lkp_slot[b] = half_lkp_slot[b / BANKS_PER_HALF];
    assign bank_upd_base[b] = half_upd_base[b / BANKS_PER_HALF];
    assign bank_upd_epoch[b] = half_upd_epoch[b / BANKS_PER_HALF];
  end

endmodule
