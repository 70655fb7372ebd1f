module rsi_config_core (
  input  logic        clk,
  input  logic        rst_n,

  output logic [1:0]  cfg_vote_min,
  output logic        cfg_loaded,
  output logic        cfg_hold,
  input  logic        pipe_idle,
  output logic        clear_start,
  input  logic        clear_busy,

  input  logic        ev_sketch,
  input  logic        ev_found,
  input  logic        ev_inserted,
  input  logic        ev_stall,
  input  logic [7:0]  epoch,

  input  logic        fab_ready,
  input  logic        cfg_req,
  input  logic [1:0]  cfg_value,
  input  logic        clear_req,
  input  logic        snap_req,
  input  logic [2:0]  snap_select,
  output logic        core_ready,
  output logic        cfg_ack,
  output logic        clear_ack,
  output logic        snap_ack,
  output logic [31:0] snap_value
);

  logic        fab_ready_sync;
  logic        cfg_req_sync;
  logic        clear_req_sync;
  logic        snap_req_sync;

  logic        cfg_capture;
  logic        cfg_pending;
  logic        cfg_pending_next;
  logic        cfg_apply;
  logic [1:0]  cfg_next;

  logic        clear_take;
  logic        clear_wait;
  logic        clear_wait_next;
  logic        clear_run;
  logic        clear_run_next;
  logic        clear_seen;
  logic        clear_go;
  logic        clear_done;

  logic        snap_capture;

  logic        sketch_event;
  logic        found_event;
  logic        inserted_event;
  logic        stall_event;
  logic [31:0] sketch_count;
  logic [31:0] found_count;
  logic [31:0] insert_count;
  logic [31:0] stall_count;

  // fabric-side handshakes
  rsi_sync u_sync_fab_ready (
    .clk(clk),
    .d(fab_ready),
    .q(fab_ready_sync)
  );

  rsi_sync u_sync_cfg_req (
    .clk(clk),
    .d(cfg_req),
    .q(cfg_req_sync)
  );

  rsi_sync u_sync_clear_req (
    .clk(clk),
    .d(clear_req),
    .q(clear_req_sync)
  );

  rsi_sync u_sync_snap_req (
    .clk(clk),
    .d(snap_req),
    .q(snap_req_sync)
  );

  // reset state for the fabric
  always_ff @(posedge clk) begin
    core_ready <= rst_n;
  end

  // configuration fetch
  assign cfg_capture = cfg_req_sync & fab_ready_sync & ~cfg_ack;
  assign cfg_apply = cfg_pending & pipe_idle & fab_ready_sync;
  assign cfg_pending_next = fab_ready_sync & (cfg_capture | (cfg_pending & ~cfg_apply));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_pending <= 1'b0;
      cfg_loaded <= 1'b0;
      cfg_vote_min <= 2'd1;
    end else begin
      cfg_ack <= cfg_req_sync & fab_ready_sync;
      cfg_pending <= cfg_pending_next;
      cfg_loaded <= fab_ready_sync & (cfg_loaded | cfg_apply);

      if (cfg_apply) begin
        cfg_vote_min <= cfg_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_capture) begin
      cfg_next <= cfg_value;
    end
  end

  // clear command
  // a request that arrives while a clear is waiting or running is answered by that
  // clear, because issue has been held since the clear was taken
  assign clear_take = clear_req_sync & fab_ready_sync & ~clear_ack & ~clear_wait & ~clear_run;
  assign clear_go = clear_wait & pipe_idle & ~clear_busy;
  assign clear_done = clear_run & clear_seen & ~clear_busy;

  assign clear_wait_next = clear_take | (clear_wait & ~clear_go);
  assign clear_run_next = clear_go | (clear_run & ~clear_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_wait <= 1'b0;
      clear_run <= 1'b0;
      clear_seen <= 1'b0;
      clear_start <= 1'b0;
      clear_ack <= 1'b0;
    end else begin
      clear_wait <= clear_wait_next;
      clear_run <= clear_run_next;
      clear_seen <= clear_run_next & (clear_seen | clear_busy);
      clear_start <= clear_go;
      clear_ack <= clear_req_sync & fab_ready_sync & (clear_ack | clear_done);
    end
  end

  // issue hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hold <= 1'b0;
    end else begin
      cfg_hold <= cfg_pending_next | clear_wait_next | clear_run_next;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sketch_event <= 1'b0;
      found_event <= 1'b0;
      inserted_event <= 1'b0;
      stall_event <= 1'b0;
      sketch_count <= 32'd0;
      found_count <= 32'd0;
      insert_count <= 32'd0;
      stall_count <= 32'd0;
    end else begin
      sketch_event <= ev_sketch;
      found_event <= ev_found;
      inserted_event <= ev_inserted;
      stall_event <= ev_stall;
      sketch_count <= sketch_count + 32'(sketch_event);
      found_count <= found_count + 32'(found_event);
      insert_count <= insert_count + 32'(inserted_event);
      stall_count <= stall_count + 32'(stall_event);
    end
  end

  // snapshot
  assign snap_capture = snap_req_sync & fab_ready_sync & ~snap_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync & fab_ready_sync;
    end
  end

  // the snapshot word has no reset because the fabric side may be capturing it when
  // the core enters reset
  always_ff @(posedge clk) begin
    if (snap_capture) begin
      case (snap_select)
        3'd0: snap_value <= {24'd0, epoch};
        3'd1: snap_value <= sketch_count;
        3'd2: snap_value <= found_count;
        3'd3: snap_value <= insert_count;
        default: snap_value <= stall_count;
      endcase
    end
  end

endmodule
