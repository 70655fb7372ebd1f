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

  localparam int WAY_W = $clog2(NUM_WAYS);
  localparam int PAIRS = NUM_WAYS * (NUM_WAYS - 1) / 2;

  function automatic logic [WEIGHT_W-1:0] raise(input logic [WEIGHT_W-1:0] weight);
    return weight == WEIGHT_MAX ? WEIGHT_MAX : weight + 1'b1;
  endfunction

  function automatic int pair_index(input int low, input int high);
    return low * NUM_WAYS - low * (low + 1) / 2 + high - low - 1;
  endfunction

  logic [NUM_WAYS-1:0]                way_valid;
  logic [NUM_WAYS-1:0][TAG_W-1:0]     way_tag;
  logic [NUM_WAYS-1:0][BASE_W-1:0]    way_base;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0]   way_epoch;
  logic [NUM_WAYS-1:0][WEIGHT_W-1:0]  way_weight;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0]   way_age;
  logic [NUM_WAYS-1:0]                way_live;
  logic [NUM_WAYS-1:0]                way_hit;
  logic [PAIRS-1:0]                   pair_beat;
  logic [PAIRS-1:0]                   pair_beat_low_raised;
  logic [PAIRS-1:0]                   pair_beat_high_raised;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0]   inserted_distance;
  logic [NUM_WAYS-1:0]                inserted_beat;
  logic [NUM_WAYS-1:1]                inserted_tie;

  // first stage registers
  logic                               decide_valid;
  logic [1:0]                         decide_op;
  logic [ENTRY_W-1:0]                 decide_entry;
  logic [BUCKET_W-1:0]                decide_bucket;
  logic [TAG_W-1:0]                   decide_tag;
  logic [BASE_W-1:0]                  decide_base;
  logic [EPOCH_W-1:0]                 decide_epoch;
  logic [QUEUE_DEPTH-1:0]             decide_match;
  logic [NUM_WAYS-1:0]                decide_live;
  logic [NUM_WAYS-1:0]                decide_hit;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0]   decide_way_epoch;
  logic [NUM_WAYS-1:0][WEIGHT_W-1:0]  decide_weight;
  logic [PAIRS-1:0]                   decide_beat;
  logic [PAIRS-1:0]                   decide_beat_low_raised;
  logic [PAIRS-1:0]                   decide_beat_high_raised;

  // ways of the entry image
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    assign way_valid[w] = entry_row[w][ROW_VALID];
    assign way_tag[w] = entry_row[w][ROW_TAG_LSB +: TAG_W];
    assign way_base[w] = entry_row[w][ROW_BASE_LSB +: BASE_W];
    assign way_epoch[w] = entry_row[w][ROW_EPOCH_LSB +: EPOCH_W];
    assign way_weight[w] = entry_row[w][ROW_WEIGHT_LSB +: WEIGHT_W];
    assign way_age[w] = upd_epoch - way_epoch[w];
    assign way_live[w] = way_valid[w] && !way_age[w][EPOCH_W-1];
    assign way_hit[w] = way_live[w] && way_tag[w] == entry_tag && way_base[w] == upd_base;

    // victim order of each pair (lower way first) is taken from the epoch
    // difference so that it does not wait for the ages, and only counts when both are live
    for (genvar v = w + 1; v < NUM_WAYS; v++) begin : g_pair
      localparam int P = pair_index(w, v);
      logic [EPOCH_W-1:0] distance;
      logic               older;
      logic               same;
      logic               lighter;
      logic               heavier;
      logic               heavier_by_one;

      assign distance = way_epoch[v] - way_epoch[w];
      assign older = distance != '0 && !distance[EPOCH_W-1];
      assign same = distance == '0;
      assign lighter = way_weight[w] < way_weight[v];
      assign heavier = way_weight[v] < way_weight[w];
      assign heavier_by_one = way_weight[w] == way_weight[v] + 1'b1;

      // compares with either weight raised by a bump, kept free of an adder in series
      assign pair_beat[P] = older || (same && !heavier);
      assign pair_beat_low_raised[P] = older || (same && (lighter || (way_weight[w] == WEIGHT_MAX && !heavier)));
      assign pair_beat_high_raised[P] = older || (same && (!heavier || heavier_by_one));
    end

    // the same against the row that the previous update inserts
    assign inserted_distance[w] = way_epoch[w] - decide_epoch;
    assign inserted_beat[w] = (inserted_distance[w] != '0 && !inserted_distance[w][EPOCH_W-1])
                           || (inserted_distance[w] == '0 && way_weight[w] > WEIGHT_W'(1));

    // a tie goes to the lower way, so way 0 never needs it
    if (w > 0) begin : g_tie
      assign inserted_tie[w] = inserted_distance[w] == '0 && way_weight[w] == WEIGHT_W'(1);
    end
  end

  // the previous update writes the images only at the end of this cycle, so
  // its outcome is kept to correct the way it changed in the second stage
  logic                               follow;
  logic                               follow_live;
  logic                               follow_hit;
  logic [EPOCH_W-1:0]                 follow_epoch;
  logic [NUM_WAYS-1:0]                follow_beat;
  logic [NUM_WAYS-1:1]                follow_tie;
  logic                               last_insert;
  logic [NUM_WAYS-1:0]                last_way;
  logic [WEIGHT_W-1:0]                last_weight;
  logic [EPOCH_W-1:0]                 previous_age;
  logic [EPOCH_W-1:0]                 lookup_age;

  assign previous_age = upd_epoch - decide_epoch;

  assign lookup_same = lkp_bucket == entry_bucket;
  assign lookup_age = lkp_epoch - upd_epoch;
  assign lookup_insert_hit = entry_tag == lkp_tag && !lookup_age[EPOCH_W-1];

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
    decide_live <= way_live;
    decide_hit <= way_hit;
    decide_way_epoch <= way_epoch;
    decide_weight <= way_weight;
    decide_beat <= pair_beat;
    decide_beat_low_raised <= pair_beat_low_raised;
    decide_beat_high_raised <= pair_beat_high_raised;

    follow <= decide_valid && (decide_op == OP_INSERT || decide_op == OP_BUMP) && decide_bucket == entry_bucket;
    follow_live <= !previous_age[EPOCH_W-1];
    follow_hit <= !previous_age[EPOCH_W-1] && decide_tag == entry_tag && decide_base == upd_base;
    follow_epoch <= decide_epoch;
    follow_beat <= inserted_beat;
    follow_tie <= inserted_tie;
  end

  // second stage
  logic [NUM_WAYS-1:0]                changed;
  logic [NUM_WAYS-1:0]                live;
  logic [NUM_WAYS-1:0]                hit;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0]   epoch;
  logic [NUM_WAYS-1:0][WEIGHT_W-1:0]  weight;
  logic [PAIRS-1:0]                   beat;
  logic [NUM_WAYS-1:0]                first_free;
  logic [NUM_WAYS-1:0]                first_hit;
  logic [NUM_WAYS-1:0]                oldest;
  logic                               insert;
  logic                               bump;

  assign insert = decide_op == OP_INSERT;
  assign bump = decide_op == OP_BUMP;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_choose
    assign changed[w] = follow && last_way[w];
    assign live[w] = changed[w] && last_insert ? follow_live : decide_live[w];
    assign hit[w] = changed[w] && last_insert ? follow_hit : decide_hit[w];
    assign epoch[w] = changed[w] && last_insert ? follow_epoch : decide_way_epoch[w];
    assign weight[w] = changed[w] ? last_weight : decide_weight[w];

    for (genvar v = w + 1; v < NUM_WAYS; v++) begin : g_pair
      localparam int P = pair_index(w, v);

      assign beat[P] = changed[w] ? (last_insert ? follow_beat[v] || follow_tie[v] : decide_beat_low_raised[P])
                     : changed[v] ? (last_insert ? !follow_beat[w] : decide_beat_high_raised[P])
                     : decide_beat[P];
    end

    // insert victim and bump way
    logic free_below;
    logic hit_below;
    logic beats_all;

    always_comb begin
      free_below = 1'b0;
      hit_below = 1'b0;
      beats_all = 1'b1;
      for (int v = 0; v < NUM_WAYS; v++) begin
        if (v < w) begin
          free_below = free_below || !live[v];
          hit_below = hit_below || hit[v];
          beats_all = beats_all && !beat[pair_index(v, w)];
        end else if (v > w) begin
          beats_all = beats_all && beat[pair_index(w, v)];
        end
      end
    end

    assign first_free[w] = !live[w] && !free_below;
    assign first_hit[w] = hit[w] && !hit_below;
    assign oldest[w] = beats_all;

    assign modify_row[w][ROW_VALID] = 1'b1;
    assign modify_row[w][ROW_TAG_LSB +: TAG_W] = decide_tag;
    assign modify_row[w][ROW_BASE_LSB +: BASE_W] = decide_base;
    assign modify_row[w][ROW_EPOCH_LSB +: EPOCH_W] = insert ? decide_epoch : epoch[w];
    assign modify_row[w][ROW_WEIGHT_LSB +: WEIGHT_W] = insert ? WEIGHT_W'(1) : raise(weight[w]);
  end

  assign modify_insert = insert;
  assign modify_valid = decide_valid && (insert || (bump && |hit));
  assign modify_way = insert ? (|first_free ? first_free : oldest) : first_hit;
  assign modify_select = decide_match & {QUEUE_DEPTH{modify_valid}};

  // a bump with no matching way is a release
  assign release_valid = decide_valid && !modify_valid;
  assign release_entry = decide_entry;

  // write queue entry
  logic [NUM_WAYS-1:0][EPOCH_W-1:0]  bump_epoch;
  logic [NUM_WAYS-1:0][WEIGHT_W-1:0] bump_weight;
  logic [EPOCH_W-1:0]                push_epoch;
  logic [WEIGHT_W-1:0]               push_weight;

  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_push
    assign bump_epoch[w] = epoch[w] & {EPOCH_W{first_hit[w]}};
    assign bump_weight[w] = raise(weight[w]) & {WEIGHT_W{first_hit[w]}};
  end

  always_comb begin
    push_epoch = '0;
    push_weight = '0;
    push_way = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      push_epoch = push_epoch | bump_epoch[w];
      push_weight = push_weight | bump_weight[w];
      push_way = push_way | (WAY_W'(w) & {WAY_W{modify_way[w]}});
    end
    if (insert) begin
      push_epoch = decide_epoch;
      push_weight = WEIGHT_W'(1);
    end
  end

  assign push_row[ROW_TAG_LSB +: TAG_W] = decide_tag;
  assign push_row[ROW_BASE_LSB +: BASE_W] = decide_base;
  assign push_row[ROW_EPOCH_LSB +: EPOCH_W] = push_epoch;
  assign push_row[ROW_WEIGHT_LSB +: WEIGHT_W] = push_weight;
  assign push_entry = decide_entry;
  assign push_bucket = decide_bucket;

  always_ff @(posedge clk) begin
    last_insert <= insert;
    last_way <= modify_way;
    last_weight <= push_weight;
  end

endmodule
