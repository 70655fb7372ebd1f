module rsi_update
  import rsi_pkg::*;
#(
  parameter int INFO_W = CHUNK_W + 4 + EPOCH_W + SLOT_W + (1 + 2 + ENTRY_W + BANK_W) * NUM_LANES
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              rank_valid,
  input  logic                              rank_found,
  input  logic [BASE_W-1:0]                 rank_base,
  input  logic [NUM_LANES-1:0]              rank_vote_lanes,
  input  logic [INFO_W-1:0]                 rank_info,

  output logic [NUM_LANES-1:0]              upd_valid,
  output logic [NUM_LANES-1:0][BANK_W-1:0]  upd_bank,
  output logic [NUM_LANES-1:0][ENTRY_W-1:0] upd_entry,
  output logic [NUM_LANES-1:0][1:0]         upd_op,
  output logic [BASE_W-1:0]                 upd_base,
  output logic [EPOCH_W-1:0]                upd_epoch,

  output logic [NUM_LANES-1:0]              release_valid,
  output logic [SLOT_W-1:0]                 release_slot,

  output logic [CHUNK_W-1:0]                result_chunk,
  output logic [3:0]                        result_stream,
  output logic                              ev_found,
  output logic                              ev_inserted
);

  localparam int STAGES = 3;

  // sketch fields carried through the ranker
  logic [CHUNK_W-1:0]               chunk;
  logic [3:0]                       stream;
  logic [EPOCH_W-1:0]               epoch;
  logic [SLOT_W-1:0]                slot;
  logic [NUM_LANES-1:0]             dup;
  logic [NUM_LANES-1:0][1:0]        offset;
  logic [NUM_LANES-1:0][ENTRY_W-1:0] entry;
  logic [NUM_LANES-1:0][BANK_W-1:0] bank;
  logic                             lookup_only;

  assign {chunk, stream, epoch, slot, dup, offset, entry, bank} = rank_info;
  assign lookup_only = stream[SK_LOOKUP_ONLY-SK_ADVANCE];
  assign result_chunk = chunk;
  assign result_stream = stream;
  assign ev_found = rank_valid & rank_found;
  assign ev_inserted = rank_valid & ~rank_found & ~lookup_only;

  // operation per lane
  logic [NUM_LANES-1:0][1:0] op;
  logic [BASE_W-1:0]         base;

  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      if (lookup_only) begin
        op[i] = OP_RELEASE;
      end else if (rank_found) begin
        op[i] = rank_vote_lanes[i] ? OP_BUMP : OP_RELEASE;
      end else begin
        op[i] = dup[i] ? OP_RELEASE : OP_INSERT;
      end
    end
  end

  assign base = rank_found ? rank_base : chunk;

  // each lane enters the stage from which it leaves exactly as long after its own lookup as every other lane
  logic [1:0]                           last_offset;
  logic [STAGES-1:0][NUM_LANES-1:0]     write;
  logic [STAGES-1:0]                    write_any;

  assign last_offset = (offset[2] > offset[1]) ? offset[2] : offset[1];

  for (genvar j = 0; j < STAGES; j++) begin : g_write
    for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
      assign write[j][i] = rank_valid & ((last_offset - offset[i]) == 2'(j));
    end
    assign write_any[j] = |write[j];
  end

  // alignment stages, the last one drives the request crossbar
  logic [STAGES-1:0][NUM_LANES-1:0]              stage_valid;
  logic [STAGES-1:0][NUM_LANES-1:0][BANK_W-1:0]  stage_bank;
  logic [STAGES-1:0][NUM_LANES-1:0][ENTRY_W-1:0] stage_entry;
  logic [STAGES-1:0][NUM_LANES-1:0][1:0]         stage_op;
  logic [STAGES-1:0][BASE_W-1:0]                 stage_base;
  logic [STAGES-1:0][EPOCH_W-1:0]                stage_epoch;
  logic [STAGES-1:0][SLOT_W-1:0]                 stage_slot;
  logic [STAGES-1:0][NUM_LANES-1:0]              valid_next;

  assign valid_next[0] = write[0];

  for (genvar j = 1; j < STAGES; j++) begin : g_valid
    assign valid_next[j] = write[j] | stage_valid[j-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= valid_next;
    end
  end

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_first
    always_ff @(posedge clk) begin
      if (write[0][i]) begin
        stage_bank[0][i] <= bank[i];
        stage_entry[0][i] <= entry[i];
        stage_op[0][i] <= op[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_any[0]) begin
      stage_base[0] <= base;
      stage_epoch[0] <= epoch;
      stage_slot[0] <= slot;
    end
  end

  // lanes that leave in one cycle belong to one sketch and share base, epoch and slot
  for (genvar j = 1; j < STAGES; j++) begin : g_stage
    for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
      always_ff @(posedge clk) begin
        if (write[j][i]) begin
          stage_bank[j][i] <= bank[i];
          stage_entry[j][i] <= entry[i];
          stage_op[j][i] <= op[i];
        end else begin
          stage_bank[j][i] <= stage_bank[j-1][i];
          stage_entry[j][i] <= stage_entry[j-1][i];
          stage_op[j][i] <= stage_op[j-1][i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_any[j]) begin
        stage_base[j] <= base;
        stage_epoch[j] <= epoch;
        stage_slot[j] <= slot;
      end else begin
        stage_base[j] <= stage_base[j-1];
        stage_epoch[j] <= stage_epoch[j-1];
        stage_slot[j] <= stage_slot[j-1];
      end
    end
  end

  assign upd_valid = stage_valid[STAGES-1];
  assign upd_bank = stage_bank[STAGES-1];
  assign upd_entry = stage_entry[STAGES-1];
  assign upd_op = stage_op[STAGES-1];
  assign upd_base = stage_base[STAGES-1];
  assign upd_epoch = stage_epoch[STAGES-1];

  // the tracker frees each feature at the edge that issues its update
  assign release_valid = valid_next[STAGES-1];
  assign release_slot = write_any[STAGES-1] ? slot : stage_slot[STAGES-2];

endmodule
