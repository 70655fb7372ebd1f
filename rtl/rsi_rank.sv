module rsi_rank
  import rsi_pkg::*;
#(
  parameter int INFO_W = 32
) (
  input  logic                                      core_clk,
  input  logic                                      rst_n,

  input  logic                                      in_valid,
  input  logic [NUM_CANDIDATES-1:0]                 in_cand_valid,
  input  logic [NUM_CANDIDATES*BASE_W-1:0]          in_cand_base,
  input  logic [NUM_CANDIDATES*EPOCH_W-1:0]         in_cand_epoch,
  input  logic [NUM_CANDIDATES*WEIGHT_W-1:0]        in_cand_weight,
  input  logic [EPOCH_W-1:0]                        in_epoch,
  input  logic [VOTES_W-1:0]                        in_vote_min,
  input  logic                                      in_force_insert,
  input  logic [INFO_W-1:0]                         in_info,

  output logic                                      out_valid,
  output logic                                      out_found,
  output logic [BASE_W-1:0]                         out_base,
  output logic [VOTES_W-1:0]                        out_votes,
  output logic [NUM_LANES-1:0]                      out_vote_lanes,
  output logic [INFO_W-1:0]                         out_info
);

  // the banks drop ways aged AGE_LIMIT or more, so every candidate age fits in AGE_W bits
  localparam int AGE_W = $clog2(AGE_LIMIT);
  localparam int KEY_W = VOTES_W + AGE_W + WEIGHT_W;
  localparam int DATA_W = NUM_LANES + BASE_W;

  function automatic logic [VOTES_W-1:0] lane_count(input logic [NUM_LANES-1:0] hits);
    lane_count = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_count = lane_count + VOTES_W'(hits[lane]);
    end
  endfunction

  logic [NUM_CANDIDATES-1:0]                        vote_from [NUM_CANDIDATES];
  logic [NUM_CANDIDATES-1:0][NUM_LANES-1:0]         lane_hit;
  logic [NUM_CANDIDATES-1:0][VOTES_W-1:0]           votes;
  logic [NUM_CANDIDATES-1:0][AGE_W-1:0]             age;
  logic [NUM_CANDIDATES-1:0][KEY_W-1:0]             key;
  logic [NUM_CANDIDATES-1:0][DATA_W-1:0]            data;

  logic                                             stage1_valid;
  logic [NUM_CANDIDATES-1:0][KEY_W-1:0]             stage1_key;
  logic [NUM_CANDIDATES-1:0][DATA_W-1:0]            stage1_data;
  logic [VOTES_W-1:0]                               stage1_vote_min;
  logic                                             stage1_force_insert;
  logic [INFO_W-1:0]                                stage1_info;

  logic [VOTES_W-1:0]                               vote_floor;
  logic [NUM_CANDIDATES-1:0]                        enough;
  logic [NUM_LANES-1:0][KEY_W-1:0]                  lane_key;
  logic [NUM_LANES-1:0][DATA_W-1:0]                 lane_data;

  logic                                             stage2_valid;
  logic                                             stage2_found;
  logic [NUM_LANES-1:0][KEY_W-1:0]                  stage2_key;
  logic [NUM_LANES-1:0][DATA_W-1:0]                 stage2_data;
  logic [INFO_W-1:0]                                stage2_info;

  logic [NUM_LANES-1:0]                             lane_best;
  logic [NUM_LANES-1:0][VOTES_W-1:0]                lane_votes;
  logic [VOTES_W-1:0]                               best_votes;
  logic [DATA_W-1:0]                                best_data;

  // pairwise base compare across lanes
  // vote_from[n][m] is set when candidate m adds its lane to the votes for the base of candidate n,
  // and the diagonal holds the valid bit of n so that a valid candidate counts its own lane
  for (genvar n = 0; n < NUM_CANDIDATES; n++) begin : g_row
    for (genvar m = 0; m < NUM_CANDIDATES; m++) begin : g_col
      if (m == n) begin : g_self
        assign vote_from[n][m] = in_cand_valid[n];
      end else if (m / NUM_WAYS == n / NUM_WAYS) begin : g_same_lane
        assign vote_from[n][m] = 1'b0;
      end else if (m > n) begin : g_compare
        assign vote_from[n][m] = in_cand_valid[n] && in_cand_valid[m]
                                 && (in_cand_base[BASE_W*n +: BASE_W] == in_cand_base[BASE_W*m +: BASE_W]);
      end else begin : g_mirror
        assign vote_from[n][m] = vote_from[m][n];
      end
    end
  end

  // votes and keys
  // an invalid candidate has no votes, so it ranks last and an empty set reports zero votes
  for (genvar n = 0; n < NUM_CANDIDATES; n++) begin : g_candidate
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      assign lane_hit[n][lane] = |vote_from[n][lane*NUM_WAYS +: NUM_WAYS];
    end

    assign votes[n] = lane_count(lane_hit[n]);
    assign age[n] = AGE_W'(in_epoch - in_cand_epoch[EPOCH_W*n +: EPOCH_W]);
    assign key[n] = {votes[n], ~age[n], in_cand_weight[WEIGHT_W*n +: WEIGHT_W]};
    assign data[n] = {lane_hit[n], in_cand_base[BASE_W*n +: BASE_W]};
  end

  // stage 1
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_key <= key;
    stage1_data <= data;
    stage1_vote_min <= in_vote_min;
    stage1_force_insert <= in_force_insert;
    stage1_info <= in_info;
  end

  // found check
  // the best base has the most votes of all candidates, so any candidate reaching the floor will do
  assign vote_floor = (stage1_vote_min == '0) ? VOTES_W'(1) : stage1_vote_min;

  for (genvar n = 0; n < NUM_CANDIDATES; n++) begin : g_enough
    assign enough[n] = stage1_key[n][KEY_W-1 -: VOTES_W] >= vote_floor;
  end

  // best way of each lane
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic [NUM_WAYS-1:0] best;
    logic [KEY_W-1:0]    way_key;
    logic [DATA_W-1:0]   way_data;

    rsi_rank_pick #(
      .COUNT(NUM_WAYS),
      .KEY_W(KEY_W)
    ) u_pick (
      .key(stage1_key[lane*NUM_WAYS +: NUM_WAYS]),
      .best(best)
    );

    always_comb begin
      way_key = '0;
      way_data = '0;
      for (int way = 0; way < NUM_WAYS; way++) begin
        way_key = way_key | (stage1_key[lane*NUM_WAYS+way] & {KEY_W{best[way]}});
        way_data = way_data | (stage1_data[lane*NUM_WAYS+way] & {DATA_W{best[way]}});
      end
    end

    assign lane_key[lane] = way_key;
    assign lane_data[lane] = way_data;
  end

  // stage 2
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage2_found <= !stage1_force_insert && (|enough);
    stage2_key <= lane_key;
    stage2_data <= lane_data;
    stage2_info <= stage1_info;
  end

  // best lane
  rsi_rank_pick #(
    .COUNT(NUM_LANES),
    .KEY_W(KEY_W)
  ) u_pick (
    .key(stage2_key),
    .best(lane_best)
  );

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_votes
    assign lane_votes[lane] = stage2_key[lane][KEY_W-1 -: VOTES_W];
  end

  always_comb begin
    best_votes = '0;
    best_data = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      best_votes = best_votes | (lane_votes[lane] & {VOTES_W{lane_best[lane]}});
      best_data = best_data | (stage2_data[lane] & {DATA_W{lane_best[lane]}});
    end
  end

  // outputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    out_found <= stage2_found;
    out_base <= stage2_found ? best_data[BASE_W-1:0] : '0;
    out_votes <= best_votes;
    out_vote_lanes <= stage2_found ? best_data[DATA_W-1 -: NUM_LANES] : '0;
    out_info <= stage2_info;
  end

endmodule
