module rsi_index
  import rsi_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   fab_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_rst_n,

  input  logic                   sk_valid,
  output logic                   sk_ready,
  input  logic [SK_W-1:0]        sk_data,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RES_W-1:0]       res_data,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic                   ahb_hmastlock,
  input  logic                   ahb_hready,
  input  logic [31:0]            ahb_hwdata,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int INFO_W = CHUNK_W + 4 + EPOCH_W + SLOT_W + (1 + 2 + ENTRY_W + BANK_W) * NUM_LANES;
  localparam int TOP_CHAINS = SCAN_CHAINS - NUM_BANKS * BANK_CHAINS;

  // resets
  logic                 rst_n;
  logic                 fab_sync_rst_n;
  logic [NUM_BANKS-1:0] bank_rst_n;

  rsi_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_pin_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n    (rst_n)
  );

  rsi_reset_sync u_fab_reset_sync (
    .clk      (fab_clk),
    .rst_pin_n(fab_rst_n),
    .scan_mode(scan_mode),
    .rst_n    (fab_sync_rst_n)
  );

  rsi_reset_tree u_reset_tree (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .bank_rst_n(bank_rst_n)
  );

  // configuration
  logic              fab_ready;
  logic              cfg_req;
  logic [1:0]        cfg_value;
  logic              clear_req;
  logic              snap_req;
  logic [2:0]        snap_select;
  logic              core_ready;
  logic              cfg_ack;
  logic              clear_ack;
  logic              snap_ack;
  logic [31:0]       snap_value;
  logic [1:0]        cfg_vote_min;
  logic              cfg_loaded;
  logic              cfg_hold;
  logic              pipe_idle;
  logic              clear_start;
  logic              clear_busy;
  logic              ev_sketch;
  logic              ev_found;
  logic              ev_inserted;
  logic              ev_stall;
  logic [EPOCH_W-1:0] epoch;

  rsi_ahb_regs u_ahb_regs (
    .clk          (fab_clk),
    .rst_n        (fab_sync_rst_n),
    .rst_pin_n    (fab_rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hready   (ahb_hready),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .fab_ready    (fab_ready),
    .cfg_req      (cfg_req),
    .cfg_value    (cfg_value),
    .clear_req    (clear_req),
    .snap_req     (snap_req),
    .snap_select  (snap_select),
    .core_ready   (core_ready),
    .cfg_ack      (cfg_ack),
    .clear_ack    (clear_ack),
    .snap_ack     (snap_ack),
    .snap_value   (snap_value)
  );

  rsi_config_core u_config_core (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .fab_ready   (fab_ready),
    .cfg_req     (cfg_req),
    .cfg_value   (cfg_value),
    .clear_req   (clear_req),
    .snap_req    (snap_req),
    .snap_select (snap_select),
    .core_ready  (core_ready),
    .cfg_ack     (cfg_ack),
    .clear_ack   (clear_ack),
    .snap_ack    (snap_ack),
    .snap_value  (snap_value),
    .cfg_vote_min(cfg_vote_min),
    .cfg_loaded  (cfg_loaded),
    .cfg_hold    (cfg_hold),
    .pipe_idle   (pipe_idle),
    .clear_start (clear_start),
    .clear_busy  (clear_busy),
    .ev_sketch   (ev_sketch),
    .ev_found    (ev_found),
    .ev_inserted (ev_inserted),
    .ev_stall    (ev_stall),
    .epoch       (epoch)
  );

  // intake and tracker
  logic [NUM_LANES-1:0][BANK_W+BUCKET_W-1:0] head_bucket;
  logic [1:0][NUM_LANES-1:0][BANK_W+BUCKET_W-1:0] entry_bucket;
  logic                                      head_select;
  logic                                      conflict;
  logic                                      slot_free;
  logic [SLOT_W-1:0]                         alloc_slot;
  logic                                      tracker_empty;
  logic                                      issue;
  logic [EPOCH_W-1:0]                        issue_epoch;
  logic [EPOCH_W-1:0]                        scr_epoch;
  logic                                      clear_request;
  logic                                      result_taken;
  logic [NUM_LANES-1:0]                      release_valid;
  logic [SLOT_W-1:0]                         release_slot;
  logic [NUM_BANKS-1:0]                      busy;
  logic [NUM_BANKS-1:0][1:0]                 credit_return;
  logic [NUM_BANKS-1:0][EPOCH_W-1:0]         pass_epoch;

  logic [NUM_LANES-1:0]                      lkp_valid;
  logic [NUM_LANES-1:0][BANK_W-1:0]          lkp_bank;
  logic [NUM_LANES-1:0][BUCKET_W-1:0]        lkp_bucket;
  logic [NUM_LANES-1:0][TAG_W-1:0]           lkp_tag;
  logic [EPOCH_W-1:0]                        lkp_epoch;
  logic [SLOT_W-1:0]                         lkp_slot;
  logic                                      desc_valid;
  logic [CHUNK_W-1:0]                        desc_chunk;
  logic [3:0]                                desc_stream;
  logic [NUM_LANES-1:0]                      desc_dup;
  logic [NUM_LANES-1:0][1:0]                 desc_offset;

  rsi_intake u_intake (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .sk_valid          (sk_valid),
    .sk_ready          (sk_ready),
    .sk_data           (sk_data),
    .cfg_loaded        (cfg_loaded),
    .cfg_hold          (cfg_hold),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .pipe_idle         (pipe_idle),
    .epoch             (epoch),
    .ev_sketch         (ev_sketch),
    .ev_stall          (ev_stall),
    .bank_busy         (busy),
    .bank_credit_return(credit_return),
    .bank_pass_epoch   (pass_epoch),
    .clear_request     (clear_request),
    .head_bucket       (head_bucket),
    .entry_bucket      (entry_bucket),
    .head_select       (head_select),
    .conflict          (conflict),
    .slot_free         (slot_free),
    .alloc_slot        (alloc_slot),
    .tracker_empty     (tracker_empty),
    .issue             (issue),
    .issue_epoch       (issue_epoch),
    .result_taken      (result_taken),
    .lkp_valid         (lkp_valid),
    .lkp_bank          (lkp_bank),
    .lkp_bucket        (lkp_bucket),
    .lkp_tag           (lkp_tag),
    .lkp_epoch         (lkp_epoch),
    .lkp_slot          (lkp_slot),
    .desc_valid        (desc_valid),
    .desc_chunk        (desc_chunk),
    .desc_stream       (desc_stream),
    .desc_dup          (desc_dup),
    .desc_offset       (desc_offset)
  );

  rsi_tracker u_tracker (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .head_bucket  (head_bucket),
    .entry_bucket (entry_bucket),
    .head_select  (head_select),
    .conflict     (conflict),
    .alloc        (issue),
    .alloc_epoch  (issue_epoch),
    .alloc_slot   (alloc_slot),
    .slot_free    (slot_free),
    .empty        (tracker_empty),
    .release_valid(release_valid),
    .release_slot (release_slot),
    .current_epoch(epoch),
    .scr_epoch    (scr_epoch)
  );

  // request crossbar
  logic [NUM_LANES-1:0]                      upd_valid;
  logic [NUM_LANES-1:0][BANK_W-1:0]          upd_bank;
  logic [NUM_LANES-1:0][ENTRY_W-1:0]         upd_entry;
  logic [NUM_LANES-1:0][1:0]                 upd_op;
  logic [BASE_W-1:0]                         upd_base;
  logic [EPOCH_W-1:0]                        upd_epoch;

  logic [NUM_BANKS-1:0]                      bank_lkp_valid;
  logic [NUM_BANKS-1:0][BUCKET_W-1:0]        bank_lkp_bucket;
  logic [NUM_BANKS-1:0][TAG_W-1:0]           bank_lkp_tag;
  logic [NUM_BANKS-1:0][EPOCH_W-1:0]         bank_lkp_epoch;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]          bank_lkp_slot;
  logic [NUM_BANKS-1:0][LANE_W-1:0]          bank_lkp_lane;
  logic [NUM_BANKS-1:0]                      bank_upd_valid;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]         bank_upd_entry;
  logic [NUM_BANKS-1:0][1:0]                 bank_upd_op;
  logic [NUM_BANKS-1:0][BASE_W-1:0]          bank_upd_base;
  logic [NUM_BANKS-1:0][EPOCH_W-1:0]         bank_upd_epoch;
  logic [EPOCH_W-1:0]                        bank_scr_epoch;
  logic                                      bank_clr_req;

  rsi_request_xbar u_request_xbar (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .lkp_valid      (lkp_valid),
    .lkp_bank       (lkp_bank),
    .lkp_bucket     (lkp_bucket),
    .lkp_tag        (lkp_tag),
    .lkp_epoch      (lkp_epoch),
    .lkp_slot       (lkp_slot),
    .upd_valid      (upd_valid),
    .upd_bank       (upd_bank),
    .upd_entry      (upd_entry),
    .upd_op         (upd_op),
    .upd_base       (upd_base),
    .upd_epoch      (upd_epoch),
    .scr_epoch      (scr_epoch),
    .clear_request  (clear_request),
    .bank_lkp_valid (bank_lkp_valid),
    .bank_lkp_bucket(bank_lkp_bucket),
    .bank_lkp_tag   (bank_lkp_tag),
    .bank_lkp_epoch (bank_lkp_epoch),
    .bank_lkp_slot  (bank_lkp_slot),
    .bank_lkp_lane  (bank_lkp_lane),
    .bank_upd_valid (bank_upd_valid),
    .bank_upd_entry (bank_upd_entry),
    .bank_upd_op    (bank_upd_op),
    .bank_upd_base  (bank_upd_base),
    .bank_upd_epoch (bank_upd_epoch),
    .bank_scr_epoch (bank_scr_epoch),
    .bank_clr_req   (bank_clr_req)
  );

  // banks
  logic [NUM_BANKS-1:0]                        bank_rsp_valid;
  logic [NUM_BANKS-1:0][NUM_WAYS-1:0]          bank_rsp_hit;
  logic [NUM_BANKS-1:0][NUM_WAYS*BASE_W-1:0]   bank_rsp_base;
  logic [NUM_BANKS-1:0][NUM_WAYS*EPOCH_W-1:0]  bank_rsp_epoch;
  logic [NUM_BANKS-1:0][NUM_WAYS*WEIGHT_W-1:0] bank_rsp_weight;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]           bank_rsp_entry;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]            bank_rsp_slot;
  logic [NUM_BANKS-1:0][LANE_W-1:0]            bank_rsp_lane;
  logic [NUM_BANKS-1:0][1:0]                   bank_crd_count;
  logic [NUM_BANKS-1:0]                        bank_clr_busy;
  logic [NUM_BANKS-1:0][EPOCH_W-1:0]           bank_scr_pass_epoch;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    rsi_bank u_bank (
      .core_clk      (core_clk),
      .rst_n         (bank_rst_n[b]),
      .lkp_valid     (bank_lkp_valid[b]),
      .lkp_bucket    (bank_lkp_bucket[b]),
      .lkp_tag       (bank_lkp_tag[b]),
      .lkp_epoch     (bank_lkp_epoch[b]),
      .lkp_slot      (bank_lkp_slot[b]),
      .lkp_lane      (bank_lkp_lane[b]),
      .upd_valid     (bank_upd_valid[b]),
      .upd_entry     (bank_upd_entry[b]),
      .upd_op        (bank_upd_op[b]),
      .upd_base      (bank_upd_base[b]),
      .upd_epoch     (bank_upd_epoch[b]),
      .rsp_valid     (bank_rsp_valid[b]),
      .rsp_hit       (bank_rsp_hit[b]),
      .rsp_base      (bank_rsp_base[b]),
      .rsp_epoch     (bank_rsp_epoch[b]),
      .rsp_weight    (bank_rsp_weight[b]),
      .rsp_entry     (bank_rsp_entry[b]),
      .rsp_slot      (bank_rsp_slot[b]),
      .rsp_lane      (bank_rsp_lane[b]),
      .crd_count     (bank_crd_count[b]),
      .clr_req       (bank_clr_req),
      .clr_busy      (bank_clr_busy[b]),
      .scr_epoch     (bank_scr_epoch),
      .scr_pass_epoch(bank_scr_pass_epoch[b]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[BANK_CHAINS*b +: BANK_CHAINS]),
      .scan_out      (scan_out[BANK_CHAINS*b +: BANK_CHAINS])
    );
  end

  // the top chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // return crossbar
  logic [NUM_LANES-1:0][NUM_WAYS-1:0]          lane_hit;
  logic [NUM_LANES-1:0][NUM_WAYS*BASE_W-1:0]   lane_base;
  logic [NUM_LANES-1:0][NUM_WAYS*EPOCH_W-1:0]  lane_epoch;
  logic [NUM_LANES-1:0][NUM_WAYS*WEIGHT_W-1:0] lane_weight;
  logic [NUM_LANES-1:0][ENTRY_W-1:0]           lane_entry;
  logic [SLOT_W-1:0]                           lane_slot;

  rsi_return_xbar u_return_xbar (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bank_rsp_valid     (bank_rsp_valid),
    .bank_rsp_hit       (bank_rsp_hit),
    .bank_rsp_base      (bank_rsp_base),
    .bank_rsp_epoch     (bank_rsp_epoch),
    .bank_rsp_weight    (bank_rsp_weight),
    .bank_rsp_entry     (bank_rsp_entry),
    .bank_rsp_slot      (bank_rsp_slot),
    .bank_rsp_lane      (bank_rsp_lane),
    .bank_crd_count     (bank_crd_count),
    .bank_clr_busy      (bank_clr_busy),
    .bank_scr_pass_epoch(bank_scr_pass_epoch),
    .lane_hit           (lane_hit),
    .lane_base          (lane_base),
    .lane_epoch         (lane_epoch),
    .lane_weight        (lane_weight),
    .lane_entry         (lane_entry),
    .lane_slot          (lane_slot),
    .credit_return      (credit_return),
    .busy               (busy),
    .pass_epoch         (pass_epoch)
  );

  // collector
  logic                                cand_set_valid;
  logic [NUM_CANDIDATES-1:0]           cand_valid;
  logic [NUM_CANDIDATES*BASE_W-1:0]    cand_base;
  logic [NUM_CANDIDATES*EPOCH_W-1:0]   cand_epoch;
  logic [NUM_CANDIDATES*WEIGHT_W-1:0]  cand_weight;
  logic [EPOCH_W-1:0]                  sketch_epoch;
  logic                                force_insert;
  logic [INFO_W-1:0]                   cand_info;

  rsi_collect #(
    .INFO_W(INFO_W)
  ) u_collect (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_chunk    (desc_chunk),
    .desc_stream   (desc_stream),
    .desc_epoch    (lkp_epoch),
    .desc_dup      (desc_dup),
    .desc_offset   (desc_offset),
    .desc_bank     (lkp_bank),
    .lane_hit      (lane_hit),
    .lane_base     (lane_base),
    .lane_epoch    (lane_epoch),
    .lane_weight   (lane_weight),
    .lane_entry    (lane_entry),
    .lane_slot     (lane_slot),
    .cand_set_valid(cand_set_valid),
    .cand_valid    (cand_valid),
    .cand_base     (cand_base),
    .cand_epoch    (cand_epoch),
    .cand_weight   (cand_weight),
    .sketch_epoch  (sketch_epoch),
    .force_insert  (force_insert),
    .info          (cand_info)
  );

  // ranker
  logic                 rank_valid;
  logic                 rank_found;
  logic [BASE_W-1:0]    rank_base;
  logic [VOTES_W-1:0]   rank_votes;
  logic [NUM_LANES-1:0] rank_vote_lanes;
  logic [INFO_W-1:0]    rank_info;

  rsi_rank #(
    .INFO_W(INFO_W)
  ) u_rank (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .in_valid       (cand_set_valid),
    .in_cand_valid  (cand_valid),
    .in_cand_base   (cand_base),
    .in_cand_epoch  (cand_epoch),
    .in_cand_weight (cand_weight),
    .in_epoch       (sketch_epoch),
    .in_vote_min    (cfg_vote_min),
    .in_force_insert(force_insert),
    .in_info        (cand_info),
    .out_valid      (rank_valid),
    .out_found      (rank_found),
    .out_base       (rank_base),
    .out_votes      (rank_votes),
    .out_vote_lanes (rank_vote_lanes),
    .out_info       (rank_info)
  );

  // update unit
  logic [CHUNK_W-1:0] result_chunk;
  logic [3:0]         result_stream;

  rsi_update #(
    .INFO_W(INFO_W)
  ) u_update (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .rank_valid     (rank_valid),
    .rank_found     (rank_found),
    .rank_base      (rank_base),
    .rank_vote_lanes(rank_vote_lanes),
    .rank_info      (rank_info),
    .upd_valid      (upd_valid),
    .upd_bank       (upd_bank),
    .upd_entry      (upd_entry),
    .upd_op         (upd_op),
    .upd_base       (upd_base),
    .upd_epoch      (upd_epoch),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .result_chunk   (result_chunk),
    .result_stream  (result_stream),
    .ev_found       (ev_found),
    .ev_inserted    (ev_inserted)
  );

  // results
  rsi_result u_result (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (rank_valid),
    .in_found (rank_found),
    .in_base  (rank_base),
    .in_votes (rank_votes),
    .in_chunk (result_chunk),
    .in_stream(result_stream),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data (res_data),
    .taken    (result_taken)
  );

endmodule
