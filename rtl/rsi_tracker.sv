module rsi_tracker
  import rsi_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic [NUM_LANES-1:0][BANK_W+BUCKET_W-1:0] head_bucket,
  input  logic [1:0][NUM_LANES-1:0][BANK_W+BUCKET_W-1:0] entry_bucket,
  input  logic                                      head_select,
  output logic                                      conflict,

  input  logic                                      alloc,
  input  logic [EPOCH_W-1:0]                        alloc_epoch,
  output logic [SLOT_W-1:0]                         alloc_slot,
  output logic                                      slot_free,
  output logic                                      empty,

  input  logic [NUM_LANES-1:0]                      release_valid,
  input  logic [SLOT_W-1:0]                         release_slot,

  input  logic [EPOCH_W-1:0]                        current_epoch,
  output logic [EPOCH_W-1:0]                        scr_epoch
);

  localparam int BB_W = BANK_W + BUCKET_W;

  logic [NUM_SLOTS-1:0][NUM_LANES-1:0]           busy;
  logic [NUM_SLOTS-1:0][NUM_LANES-1:0][BB_W-1:0] bucket;
  logic [NUM_SLOTS-1:0][EPOCH_W-1:0]             slot_epoch;
  logic [SLOT_W-1:0]                             head;
  logic [SLOT_W-1:0]                             tail;
  logic [SLOT_W:0]                               count;
  logic [NUM_SLOTS-1:0][NUM_LANES-1:0]           held;
  logic                                          retire;

  // bank and bucket compare
  // Both entries of the intake's input buffer are compared and the head's result is
  // selected last, so that the entry registers drive the comparators directly.
  logic [1:0][NUM_SLOTS-1:0][NUM_LANES-1:0][NUM_LANES-1:0] match;

  // the compare reads the registered busy bits, so a waiting sketch issues one cycle after the
  // update that frees it; the release bypass from the update unit made the stall path too long
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_compare
    for (genvar j = 0; j < NUM_LANES; j++) begin : g_stored
      assign held[s][j] = busy[s][j] & ~(release_valid[j] & (release_slot == SLOT_W'(s)));
      for (genvar i = 0; i < NUM_LANES; i++) begin : g_head
        assign match[0][s][j][i] = busy[s][j] & (bucket[s][j] == entry_bucket[0][i]);
        assign match[1][s][j][i] = busy[s][j] & (bucket[s][j] == entry_bucket[1][i]);
      end
    end
  end

  assign conflict = head_select ? |match[1] : |match[0];

  // slot allocation in issue order
  assign alloc_slot = tail;
  assign empty = count == '0;
  assign slot_free = count != (SLOT_W+1)'(NUM_SLOTS);
  assign retire = ~empty & ~|held[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (alloc & (tail == SLOT_W'(s))) begin
          busy[s] <= '1;
        end else begin
          busy[s] <= held[s];
        end
      end
      if (alloc) begin
        tail <= tail + SLOT_W'(1);
      end
      if (retire) begin
        head <= head + SLOT_W'(1);
      end
      count <= count + (SLOT_W+1)'(alloc) - (SLOT_W+1)'(retire);
    end
  end

  // slot contents
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic                                slot_clk;
    logic [NUM_LANES-1:0][BB_W-1:0]      stored_bucket;
    logic [EPOCH_W-1:0]                  stored_epoch;

    // The free tail slot takes the head sketch's buckets in every cycle, without waiting
    // for alloc, which is the intake's issue and arrives too late for a gate enable. The
    // slot is neither compared nor read until alloc marks it busy.
    rsi_clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (slot_free & (tail == SLOT_W'(s))),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_bucket <= head_bucket;
      stored_epoch <= alloc_epoch;
    end

    assign bucket[s] = stored_bucket;
    assign slot_epoch[s] = stored_epoch;
  end

  // scrub reference: oldest sketch in flight, else the current epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scr_epoch <= '0;
    end else if (empty) begin
      scr_epoch <= current_epoch;
    end else begin
      scr_epoch <= slot_epoch[head];
    end
  end

endmodule
