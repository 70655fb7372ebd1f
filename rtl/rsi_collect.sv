module rsi_collect
  import rsi_pkg::*;
#(
  parameter int INFO_W = CHUNK_W + 4 + EPOCH_W + SLOT_W + (1 + 2 + ENTRY_W + BANK_W) * NUM_LANES
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  input  logic                                        desc_valid,
  input  logic [CHUNK_W-1:0]                          desc_chunk,
  input  logic [3:0]                                  desc_stream,
  input  logic [EPOCH_W-1:0]                          desc_epoch,
  input  logic [NUM_LANES-1:0]                        desc_dup,
  input  logic [NUM_LANES-1:0][1:0]                   desc_offset,
  input  logic [NUM_LANES-1:0][BANK_W-1:0]            desc_bank,

  input  logic [NUM_LANES-1:0][NUM_WAYS-1:0]          lane_hit,
  input  logic [NUM_LANES-1:0][NUM_WAYS*BASE_W-1:0]   lane_base,
  input  logic [NUM_LANES-1:0][NUM_WAYS*EPOCH_W-1:0]  lane_epoch,
  input  logic [NUM_LANES-1:0][NUM_WAYS*WEIGHT_W-1:0] lane_weight,
  input  logic [NUM_LANES-1:0][ENTRY_W-1:0]           lane_entry,
  input  logic [SLOT_W-1:0]                           lane_slot,

  output logic                                        cand_set_valid,
  output logic [NUM_CANDIDATES-1:0]                   cand_valid,
  output logic [NUM_CANDIDATES*BASE_W-1:0]            cand_base,
  output logic [NUM_CANDIDATES*EPOCH_W-1:0]           cand_epoch,
  output logic [NUM_CANDIDATES*WEIGHT_W-1:0]          cand_weight,
  output logic [EPOCH_W-1:0]                          sketch_epoch,
  output logic                                        force_insert,
  output logic [INFO_W-1:0]                           info
);

  // the descriptor leaves the intake with the last lookup of its sketch and meets that lookup's response here
  localparam int DESC_DELAY = 2 + BANK_LATENCY + 2;
  localparam int DESC_W = CHUNK_W + 4 + EPOCH_W + NUM_LANES + 2 * NUM_LANES + BANK_W * NUM_LANES;

  logic [DESC_DELAY-1:0]             pipe_valid;
  logic [DESC_DELAY-1:0][DESC_W-1:0] pipe_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DESC_DELAY-2:0], desc_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_desc[0] <= {desc_chunk, desc_stream, desc_epoch, desc_dup, desc_offset, desc_bank};
    for (int d = 1; d < DESC_DELAY; d++) begin
      pipe_desc[d] <= pipe_desc[d-1];
    end
  end

  // candidate set
  logic [CHUNK_W-1:0]               chunk;
  logic [3:0]                       stream;
  logic [NUM_LANES-1:0]             dup;
  logic [NUM_LANES-1:0][1:0]        offset;
  logic [NUM_LANES-1:0][BANK_W-1:0] bank;

  assign cand_set_valid = pipe_valid[DESC_DELAY-1];
  assign {chunk, stream, sketch_epoch, dup, offset, bank} = pipe_desc[DESC_DELAY-1];

  // a duplicate feature adds no candidates
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    assign cand_valid[NUM_WAYS*i +: NUM_WAYS] = lane_hit[i] & ~{NUM_WAYS{dup[i]}};
    assign cand_base[NUM_WAYS*BASE_W*i +: NUM_WAYS*BASE_W] = lane_base[i];
    assign cand_epoch[NUM_WAYS*EPOCH_W*i +: NUM_WAYS*EPOCH_W] = lane_epoch[i];
    assign cand_weight[NUM_WAYS*WEIGHT_W*i +: NUM_WAYS*WEIGHT_W] = lane_weight[i];
  end

  assign force_insert = stream[SK_FORCE_INSERT-SK_ADVANCE];
  assign info = {chunk, stream, sketch_epoch, lane_slot, dup, offset, lane_entry, bank};

endmodule
