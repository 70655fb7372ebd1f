module rsi_bank_update
  import rsi_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           upd_valid,
  input  logic [1:0]                     upd_op,
  input  logic [ENTRY_W-1:0]             upd_entry,
  input  logic [BASE_W-1:0]              upd_base,
  input  logic [EPOCH_W-1:0]             upd_epoch,

  input  logic [NUM_WAYS-1:0][ROW_W-1:0] entry_row,
  input  logic [TAG_W-1:0]               entry_tag,
  input  logic [BUCKET_W-1:0]            entry_bucket,
  input  logic [QUEUE_DEPTH-1:0]         entry_match,

  input  logic                           lkp_valid,
  input  logic [BUCKET_W-1:0]            lkp_bucket,
  input  logic [TAG_W-1:0]               lkp_tag,
  input  logic [EPOCH_W-1:0]             lkp_epoch,
  output logic                           lookup_same,
  output logic                           lookup_insert_hit,

  output logic                           modify_valid,
  output logic                           modify_insert,
  output logic [NUM_WAYS-1:0]            modify_way,
  output logic [NUM_WAYS-1:0][ROW_W-1:0] modify_row,
  output logic [QUEUE_DEPTH-1:0]         modify_select,

  output logic                           release_valid,
  output logic [ENTRY_W-1:0]             release_entry,

  output logic [ENTRY_W-1:0]             push_entry,
  output logic [BUCKET_W-1:0]            push_bucket,
  output logic [$clog2(NUM_WAYS)-1:0]    push_way,
  output logic [ROW_W-2:0]               push_row
);

  localparam int AGE_W = EPOCH_W - 1;
  localparam int WAY_W = $clog2(NUM_WAYS);

  // fields of the entry image
  logic [NUM_WAYS-1:0]                way_valid;
  logic [NUM_WAYS-1:0][TAG_W-1:0]     way_tag;
  logic [NUM_WAYS-1:0][BASE_W-1:0]    way_base;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0]   way_epoch;
  logic [NUM_WAYS-1:0][WEIGHT_W-1:0]  way_weight;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0]   way_age;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      way_valid[w] = entry_row[w][ROW_VALID];
      way_tag[w] = entry_row[w][ROW_TAG_LSB +: TAG_W];
      way_base[w] = entry_row[w][ROW_BASE_LSB +: BASE_W];
      way_epoch[w] = entry_row[w][ROW_EPOCH_LSB +: EPOCH_W];
      way_weight[w] = entry_row[w][ROW_WEIGHT_LSB +: WEIGHT_W];
      way_age[w] = upd_epoch - way_epoch[w];
    end
  end

  // first stage: ages and bump matches on the entry image
  logic                                  decide_valid;
  logic [1:0]                            decide_op;
  logic [ENTRY_W-1:0]                    decide_entry;
  logic [BUCKET_W-1:0]                   decide_bucket;
  logic [TAG_W-1:0]                      decide_tag;
  logic [BASE_W-1:0]                     decide_base;
  logic [EPOCH_W-1:0]                    decide_epoch;
  logic [QUEUE_DEPTH-1:0]                decide_match;
  logic [NUM_WAYS-1:0]                   decide_live;
  logic [NUM_WAYS-1:0]                   decide_hit;
  logic [NUM_WAYS-1:0][AGE_W-1:0]        decide_age;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0]      decide_way_epoch;
  logic [NUM_WAYS-1:0][WEIGHT_W-1:0]     decide_weight;

  // the previous update writes the images only at the end of this cycle, so
  // its outcome is kept to correct the way it changed in the second stage
  logic                                  follow;
  logic [AGE_W-1:0]                      follow_age;
  logic                                  follow_live;
  logic                                  follow_hit;
  logic [EPOCH_W-1:0]                    follow_epoch;
  logic                                  last_valid;
  logic                                  last_insert;
  logic [NUM_WAYS-1:0]                   last_way;
  logic [WEIGHT_W-1:0]                   last_weight;

  logic [EPOCH_W-1:0]                    lookup_age;
  logic [EPOCH_W-1:0]                    previous_age;

  assign lookup_same = lkp_valid && upd_valid && lkp_bucket == entry_bucket;
  assign lookup_age = lkp_epoch - upd_epoch;
  assign lookup_insert_hit = entry_tag == lkp_tag && !lookup_age[EPOCH_W-1];
  assign previous_age = upd_epoch - decide_epoch;

  always_ff @(posedge clk) begin
    if (reset)
      decide_valid <= 1'b0;
    else
      decide_valid <= upd_valid;
  end

  always_ff @(posedge clk) begin
    decide_op <= upd_op;
    decide_entry <= upd_entry;
    decide_bucket <= entry_bucket;
    decide_tag <= entry_tag;
    decide_base <= upd_base;
    decide_epoch <= upd_epoch;
    decide_match <= entry_match;
    for (int w = 0; w < NUM_WAYS; w++) begin
      decide_live[w] <= way_valid[w] && !way_age[w][EPOCH_W-1];
      decide_hit[w] <= way_valid[w] && !way_age[w][EPOCH_W-1] && way_tag[w] == entry_tag && way_base[w] == upd_base;
      decide_age[w] <= way_age[w][AGE_W-1:0];
      decide_way_epoch[w] <= way_epoch[w];
      decide_weight[w] <= way_weight[w];
    end

    follow <= decide_valid && (decide_op == OP_INSERT || decide_op == OP_BUMP) && decide_bucket == entry_bucket;
    follow_age <= previous_age[AGE_W-1:0];
    follow_live <= !previous_age[EPOCH_W-1];
    follow_hit <= !previous_age[EPOCH_W-1] && decide_tag == entry_tag && decide_base == upd_base;
    follow_epoch <= decide_epoch;
  end

  // second stage: correct for the previous update, then choose the way
  logic [NUM_WAYS-1:0]                   live;
  logic [NUM_WAYS-1:0]                   hit;
  logic [NUM_WAYS-1:0][AGE_W-1:0]        age;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0]      epoch;
  logic [NUM_WAYS-1:0][WEIGHT_W-1:0]     weight;
  logic [NUM_WAYS-1:0][WEIGHT_W-1:0]     weight_next;
  logic [NUM_WAYS-1:0][AGE_W+WEIGHT_W-1:0] rank;
  logic [NUM_WAYS-1:0]                   first_free;
  logic [NUM_WAYS-1:0]                   oldest;
  logic [NUM_WAYS-1:0]                   first_hit;
  logic                                  insert;
  logic                                  bump;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      live[w] = decide_live[w];
      hit[w] = decide_hit[w];
      age[w] = decide_age[w];
      epoch[w] = decide_way_epoch[w];
      weight[w] = decide_weight[w];
      if (follow && last_valid && last_way[w]) begin
        weight[w] = last_weight;
        if (last_insert) begin
          live[w] = follow_live;
          hit[w] = follow_hit;
          age[w] = follow_age;
          epoch[w] = follow_epoch;
        end
      end
      weight_next[w] = weight[w] == WEIGHT_MAX ? WEIGHT_MAX : weight[w] + 1'b1;
      rank[w] = {age[w], ~weight[w]};
    end
  end

  // insert victim: first way not live, else largest age, lowest weight, lowest way
  always_comb begin
    logic taken_free;
    logic taken_hit;
    taken_free = 1'b0;
    taken_hit = 1'b0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      first_free[w] = !live[w] && !taken_free;
      taken_free = taken_free || !live[w];
      first_hit[w] = hit[w] && !taken_hit;
      taken_hit = taken_hit || hit[w];
      oldest[w] = 1'b1;
      for (int v = 0; v < NUM_WAYS; v++) begin
        if (v < w)
          oldest[w] = oldest[w] && rank[w] > rank[v];
        else if (v > w)
          oldest[w] = oldest[w] && rank[w] >= rank[v];
      end
    end
  end

  assign insert = decide_op == OP_INSERT;
  assign bump = decide_op == OP_BUMP;
  assign modify_insert = insert;
  assign modify_valid = decide_valid && (insert || (bump && |hit));
  assign modify_way = insert ? (|first_free ? first_free : oldest) : first_hit;
  assign modify_select = decide_match & {QUEUE_DEPTH{modify_valid}};

  // a bump with no matching way is a release
  assign release_valid = decide_valid && !modify_valid;
  assign release_entry = decide_entry;

  always_comb begin
    for (int w = 0; w < NUM_WAYS; w++) begin
      modify_row[w][ROW_VALID] = 1'b1;
      modify_row[w][ROW_TAG_LSB +: TAG_W] = decide_tag;
      modify_row[w][ROW_BASE_LSB +: BASE_W] = decide_base;
      modify_row[w][ROW_EPOCH_LSB +: EPOCH_W] = insert ? decide_epoch : epoch[w];
      modify_row[w][ROW_WEIGHT_LSB +: WEIGHT_W] = insert ? WEIGHT_W'(1) : weight_next[w];
    end
  end

  // write queue entry
  always_comb begin
    push_row = '0;
    push_way = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      push_row = push_row | (modify_row[w][ROW_W-2:0] & {ROW_W - 1{modify_way[w]}});
      push_way = push_way | (WAY_W'(w) & {WAY_W{modify_way[w]}});
    end
  end

  assign push_entry = decide_entry;
  assign push_bucket = decide_bucket;

  always_ff @(posedge clk) begin
    if (reset)
      last_valid <= 1'b0;
    else
      last_valid <= modify_valid;
  end

  always_ff @(posedge clk) begin
    last_insert <= insert;
    last_way <= modify_way;
    last_weight <= push_row[ROW_WEIGHT_LSB +: WEIGHT_W];
  end

endmodule
