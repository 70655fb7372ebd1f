package rsi_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = 8;
  localparam int BUCKETS = 256;
  localparam int WAYS = 4;
  localparam int ROWS = BANKS * BUCKETS * WAYS;
  localparam int QUEUE_DEPTH = 16;
  localparam int LATENCY_LIMIT = 16;

  localparam bit [31:0] ID_VALUE = 32'h5253_4901;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONFIG = 12'h004;
  localparam bit [11:0] REG_CONTROL = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_EPOCH = 12'h010;
  localparam bit [11:0] REG_SKETCH_COUNT = 12'h014;
  localparam bit [11:0] REG_FOUND_COUNT = 12'h018;
  localparam bit [11:0] REG_INSERT_COUNT = 12'h01C;
  localparam bit [11:0] REG_STALL_COUNT = 12'h020;

  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_CONFIG_BUSY = 1;
  localparam int STATUS_CLEAR_BUSY = 2;

  localparam int FLAG_ADVANCE = 124;
  localparam int FLAG_LOOKUP_ONLY = 125;
  localparam int FLAG_FORCE_INSERT = 126;
  localparam int FLAG_USER = 127;

  // sketch and feature fields

  function automatic int feature_bank(bit [31:0] feature);
    return int'(feature[2:0]);
  endfunction

  function automatic int feature_bucket(bit [31:0] feature);
    return int'(feature[10:3]);
  endfunction

  function automatic bit [20:0] feature_tag(bit [31:0] feature);
    return feature[31:11];
  endfunction

  function automatic bit [31:0] make_feature(int bank, int bucket, int tag);
    bit [31:0] feature;
    feature[2:0] = 3'(bank);
    feature[10:3] = 8'(bucket);
    feature[31:11] = 21'(tag);
    return feature;
  endfunction

  function automatic bit [31:0] sketch_feature(bit [127:0] sketch, int lane);
    return sketch[32*lane +: 32];
  endfunction

  function automatic bit [127:0] make_sketch(bit [31:0] feature0, bit [31:0] feature1, bit [31:0] feature2,
                                             bit [27:0] chunk, bit [3:0] flags);
    return {flags, chunk, feature2, feature1, feature0};
  endfunction

  function automatic int row_index(int bank, int bucket, int way);
    return (bank * BUCKETS + bucket) * WAYS + way;
  endfunction

  // xorshift generator, so that stimulus does not depend on the simulator's own random state

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return int'(product >> 32);
    endfunction

    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // sequential reference of the index

  class index_model;
    bit [63:0] rows [ROWS];
    bit [7:0] epoch;
    bit [1:0] vote_min;
    longint unsigned signature;
    int next_event;

    function new();
      clear();
      vote_min = 2'd1;
      next_event = 0;
    endfunction

    function void clear();
      foreach (rows[i])
        rows[i] = '0;
      epoch = 8'd0;
      signature = 0;
    endfunction

    function void copy_from(index_model other);
      rows = other.rows;
      epoch = other.epoch;
      vote_min = other.vote_min;
      signature = other.signature;
      next_event = other.next_event;
    endfunction

    // order-free digest of the rows, so that equal hypotheses can be merged
    static function longint unsigned row_digest(int index, bit [63:0] row);
      longint unsigned value;
      if (row == 0)
        return 0;
      value = row ^ (longint'(index) * 64'h9E37_79B9_7F4A_7C15);
      value ^= value >> 31;
      value *= 64'hBF58_476D_1CE4_E5B9;
      value ^= value >> 29;
      return value;
    endfunction

    function void write_row(int index, bit [63:0] row);
      signature ^= row_digest(index, rows[index]) ^ row_digest(index, row);
      rows[index] = row;
    endfunction

    function bit same_as(index_model other);
      return signature == other.signature && epoch == other.epoch && vote_min == other.vote_min
             && next_event == other.next_event;
    endfunction

    static function bit is_live(bit [63:0] row, bit [7:0] sketch_epoch);
      bit [7:0] age;
      age = sketch_epoch - row[13:6];
      return row[63] && age < 8'd128;
    endfunction

    // a way is dropped when its age reaches 128, as the scrubber and the epoch hold keep it from
    // reading young again after the epoch wraps
    function void advance_epoch();
      bit [7:0] age;
      epoch = epoch + 8'd1;
      foreach (rows[i]) begin
        age = epoch - rows[i][13:6];
        if (rows[i][63] && age == 8'd128)
          write_row(i, '0);
      end
    endfunction

    // result of one sketch, and with commit the update of the index
    function bit [63:0] process(bit [127:0] sketch, bit commit);
      bit [7:0] sketch_epoch;
      bit [31:0] feature [3];
      bit duplicate [3];
      bit [27:0] candidate_base [12];
      bit [7:0] candidate_age [12];
      bit [5:0] candidate_weight [12];
      bit candidate_valid [12];
      int candidate_votes [12];
      bit lane_has_base [3];
      int best;
      int best_votes;
      bit found;
      bit [27:0] chunk;
      bit [63:0] result;
      bit advance;
      bit lookup_only;
      bit force_insert;

      advance = sketch[FLAG_ADVANCE];
      lookup_only = sketch[FLAG_LOOKUP_ONLY];
      force_insert = sketch[FLAG_FORCE_INSERT];
      chunk = sketch[123:96];
      sketch_epoch = epoch + (advance ? 8'd1 : 8'd0);

      for (int lane = 0; lane < 3; lane++) begin
        feature[lane] = sketch_feature(sketch, lane);
        duplicate[lane] = 1'b0;
        for (int earlier = 0; earlier < lane; earlier++)
          if (feature[earlier] == feature[lane])
            duplicate[lane] = 1'b1;
      end

      // candidates
      for (int lane = 0; lane < 3; lane++)
        for (int way = 0; way < WAYS; way++) begin
          int slot;
          bit [63:0] row;
          slot = 4 * lane + way;
          row = rows[row_index(feature_bank(feature[lane]), feature_bucket(feature[lane]), way)];
          candidate_valid[slot] = !duplicate[lane] && is_live(row, sketch_epoch)
                                  && row[62:42] == feature_tag(feature[lane]);
          candidate_base[slot] = row[41:14];
          candidate_age[slot] = sketch_epoch - row[13:6];
          candidate_weight[slot] = row[5:0];
        end

      // votes
      for (int slot = 0; slot < 12; slot++) begin
        candidate_votes[slot] = 0;
        if (candidate_valid[slot])
          for (int lane = 0; lane < 3; lane++) begin
            bit hit;
            hit = 1'b0;
            for (int way = 0; way < WAYS; way++)
              if (candidate_valid[4 * lane + way] && candidate_base[4 * lane + way] == candidate_base[slot])
                hit = 1'b1;
            if (hit)
              candidate_votes[slot]++;
          end
      end

      // ranking in lane and way order, so only a strictly better key replaces the best
      best = -1;
      for (int slot = 0; slot < 12; slot++)
        if (candidate_valid[slot]) begin
          bit better;
          if (best < 0)
            better = 1'b1;
          else if (candidate_votes[slot] != candidate_votes[best])
            better = candidate_votes[slot] > candidate_votes[best];
          else if (candidate_age[slot] != candidate_age[best])
            better = candidate_age[slot] < candidate_age[best];
          else
            better = candidate_weight[slot] > candidate_weight[best];
          if (better)
            best = slot;
        end

      best_votes = best >= 0 ? candidate_votes[best] : 0;
      found = best >= 0 && best_votes >= ((vote_min == 0) ? 1 : int'(vote_min)) && !force_insert;

      result = '0;
      result[27:0] = found ? candidate_base[best] : 28'd0;
      result[55:28] = chunk;
      result[57:56] = 2'(best_votes);
      result[58] = found;
      result[59] = !found && !lookup_only;
      result[63:60] = sketch[127:124];

      if (!commit)
        return result;

      if (advance)
        advance_epoch();

      if (lookup_only)
        return result;

      if (found) begin
        for (int lane = 0; lane < 3; lane++) begin
          lane_has_base[lane] = 1'b0;
          for (int way = 0; way < WAYS; way++)
            if (candidate_valid[4 * lane + way] && candidate_base[4 * lane + way] == candidate_base[best])
              lane_has_base[lane] = 1'b1;
        end
        for (int lane = 0; lane < 3; lane++)
          if (lane_has_base[lane])
            bump(feature[lane], candidate_base[best]);
      end else begin
        for (int lane = 0; lane < 3; lane++)
          if (!duplicate[lane])
            insert(feature[lane], chunk);
      end
      return result;
    endfunction

    function void bump(bit [31:0] feature, bit [27:0] base);
      for (int way = 0; way < WAYS; way++) begin
        int index;
        bit [63:0] row;
        index = row_index(feature_bank(feature), feature_bucket(feature), way);
        row = rows[index];
        if (is_live(row, epoch) && row[62:42] == feature_tag(feature) && row[41:14] == base) begin
          if (row[5:0] != 6'd63)
            row[5:0] = row[5:0] + 6'd1;
          write_row(index, row);
          return;
        end
      end
    endfunction

    function void insert(bit [31:0] feature, bit [27:0] chunk);
      int victim;
      bit [7:0] victim_age;
      bit [63:0] row;
      victim = -1;
      for (int way = 0; way < WAYS && victim < 0; way++)
        if (!is_live(rows[row_index(feature_bank(feature), feature_bucket(feature), way)], epoch))
          victim = way;
      if (victim < 0) begin
        victim = 0;
        victim_age = epoch - rows[row_index(feature_bank(feature), feature_bucket(feature), 0)][13:6];
        for (int way = 1; way < WAYS; way++) begin
          bit [63:0] candidate;
          bit [7:0] age;
          candidate = rows[row_index(feature_bank(feature), feature_bucket(feature), way)];
          age = epoch - candidate[13:6];
          if (age > victim_age
              || (age == victim_age
                  && candidate[5:0] < rows[row_index(feature_bank(feature), feature_bucket(feature), victim)][5:0])) begin
            victim = way;
            victim_age = age;
          end
        end
      end
      row = '0;
      row[63] = 1'b1;
      row[62:42] = feature_tag(feature);
      row[41:14] = chunk;
      row[13:6] = epoch;
      row[5:0] = 6'd1;
      write_row(row_index(feature_bank(feature), feature_bucket(feature), victim), row);
    endfunction
  endclass

  // one accepted sketch and what the bench saw of it

  class sketch_record;
    bit [127:0] data;
    longint accept_edge;
    realtime accept_time;
    longint shown_edge;
    bit own_ok;
    bit clean;
    bit checkable;
    sketch_record blockers [$];

    function new(bit [127:0] sketch);
      data = sketch;
      shown_edge = -1;
    endfunction
  endclass

  // one AHB transfer as the bench master sees it

  typedef enum int {TRANSFER_NONSEQ, TRANSFER_IDLE, TRANSFER_BUSY, TRANSFER_OTHER} transfer_kind_t;

  class ahb_transfer;
    transfer_kind_t kind;
    bit write;
    bit [11:0] address;
    bit [31:0] write_data;
    bit [2:0] size;
    int other_waits;
    bit done;
    bit aborted;
    bit error;
    bit [31:0] read_data;
    int waits;

    function new(transfer_kind_t transfer_kind, bit is_write, bit [11:0] transfer_address,
                 bit [31:0] data, bit [2:0] transfer_size);
      kind = transfer_kind;
      write = is_write;
      address = transfer_address;
      write_data = data;
      size = transfer_size;
      other_waits = 0;
      done = 1'b0;
      aborted = 1'b0;
      error = 1'b0;
      read_data = '0;
      waits = 0;
    endfunction
  endclass

endpackage
