module rsi_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        fab_ready,
  output logic        cfg_req,
  output logic [1:0]  cfg_value,
  output logic        clear_req,
  output logic        snap_req,
  output logic [2:0]  snap_select,
  input  logic        core_ready,
  input  logic        cfg_ack,
  input  logic        clear_ack,
  input  logic        snap_ack,
  input  logic [31:0] snap_value
);

  localparam logic [31:0] ID_VALUE = 32'h5253_4901;

  localparam logic [9:0] OFFSET_ID = 10'd0;
  localparam logic [9:0] OFFSET_CONFIG = 10'd1;
  localparam logic [9:0] OFFSET_CONTROL = 10'd2;
  localparam logic [9:0] OFFSET_STATUS = 10'd3;
  localparam logic [9:0] OFFSET_EPOCH = 10'd4;
  localparam logic [9:0] OFFSET_LAST = 10'd8;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  logic       core_ready_sync;
  logic       cfg_ack_sync;
  logic       clear_ack_sync;
  logic       snap_ack_sync;

  logic [9:0] offset;
  logic       transfer;
  logic       hit_config;
  logic       hit_control;
  logic       hit_status;
  logic       hit_id;
  logic       hit_snapshot;
  logic       needs_core;
  logic       access_error;
  logic       snapshot_read;
  logic [31:0] read_value;

  logic       hreadyout_q;
  logic       hresp_q;
  logic       error_first;
  logic       snap_wait;
  logic       write_config;
  logic       write_control;

  logic [1:0] vote_min;
  logic       cfg_dirty;
  logic       cfg_send;
  logic       clear_pending;
  logic       clear_send;
  logic       snap_done;
  logic [31:0] status;

  // core-side handshakes
  rsi_sync u_sync_core_ready (
    .clk(clk),
    .d(core_ready),
    .q(core_ready_sync)
  );

  rsi_sync u_sync_cfg_ack (
    .clk(clk),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  rsi_sync u_sync_clear_ack (
    .clk(clk),
    .d(clear_ack),
    .q(clear_ack_sync)
  );

  rsi_sync u_sync_snap_ack (
    .clk(clk),
    .d(snap_ack),
    .q(snap_ack_sync)
  );

  // reset state for the core
  always_ff @(posedge clk) begin
    fab_ready <= rst_n;
  end

  // address phase decode
  assign offset = ahb_haddr[11:2];
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

  assign hit_id = offset == OFFSET_ID;
  assign hit_config = offset == OFFSET_CONFIG;
  assign hit_control = offset == OFFSET_CONTROL;
  assign hit_status = offset == OFFSET_STATUS;
  assign hit_snapshot = (offset >= OFFSET_EPOCH) & (offset <= OFFSET_LAST);

  assign needs_core = ahb_hwrite ? hit_control : hit_snapshot;
  assign access_error = (ahb_hsize != SIZE_WORD) | (ahb_haddr[1:0] != 2'b00) | (offset > OFFSET_LAST) | (needs_core & ~core_ready_sync);
  assign snapshot_read = ~ahb_hwrite & hit_snapshot;

  // a read right behind a write to the same register sees the write, whose data phase
  // ends at the edge that registers the read
  assign status[0] = ~core_ready_sync;
  assign status[1] = cfg_dirty | cfg_req | write_config;
  assign status[2] = clear_pending | clear_req | (write_control & ahb_hwdata[0]);
  assign status[31:3] = '0;

  always_comb begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_config) begin
      read_value = {30'd0, write_config ? ahb_hwdata[1:0] : vote_min};
    end
    if (hit_status) begin
      read_value = status;
    end
  end

  // response and data phase
  assign error_first = hresp_q & ~hreadyout_q;
  assign snap_done = snap_req & snap_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      snap_wait <= 1'b0;
      write_config <= 1'b0;
      write_control <= 1'b0;
    end else begin
      write_config <= 1'b0;
      write_control <= 1'b0;

      if (error_first) begin
        hreadyout_q <= 1'b1;
      end else if (snap_wait) begin
        if (!core_ready_sync) begin
          hresp_q <= 1'b1;
          snap_wait <= 1'b0;
        end else if (snap_done) begin
          hreadyout_q <= 1'b1;
          snap_wait <= 1'b0;
        end
      end else if (ahb_hready) begin
        hreadyout_q <= ~(transfer & (access_error | snapshot_read));
        hresp_q <= transfer & access_error;
        snap_wait <= transfer & ~access_error & snapshot_read;
        write_config <= transfer & ~access_error & ahb_hwrite & hit_config;
        write_control <= transfer & ~access_error & ahb_hwrite & hit_control;
      end
    end
  end

  // The reset pin ends any wait with OKAY as soon as it falls, because the synchronized
  // reset reaches the response registers only at the third fab_clk edge.
  assign ahb_hreadyout = hreadyout_q | ~rst_pin_n;
  assign ahb_hresp = hresp_q & rst_pin_n;

  // read data, no reset because it is only looked at when a read ends OKAY
  always_ff @(posedge clk) begin
    if (snap_done) begin
      ahb_hrdata <= snap_value;
    end else if (~error_first & ~snap_wait & transfer & ~ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // snapshot handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
    end else if (!core_ready_sync) begin
      snap_req <= 1'b0;
    end else if (snap_req) begin
      snap_req <= ~snap_ack_sync;
    end else if (snap_wait) begin
      snap_req <= ~snap_ack_sync;
    end else if (~error_first & transfer) begin
      snap_req <= ~access_error & snapshot_read & ~snap_ack_sync;
    end
  end

  // held select and configuration value keep their value through reset because the
  // core may still be capturing them from a request raised before the reset
  always_ff @(posedge clk) begin
    if (~error_first & ~snap_wait & transfer & snapshot_read) begin
      snap_select <= {ahb_haddr[5], ahb_haddr[3:2]};
    end
  end

  // configuration register and transfer
  assign cfg_send = cfg_dirty & ~cfg_req & ~cfg_ack_sync & core_ready_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vote_min <= 2'd1;
      cfg_dirty <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      if (write_config) begin
        vote_min <= ahb_hwdata[1:0];
      end

      if (write_config | ~core_ready_sync) begin
        cfg_dirty <= 1'b1;
      end else if (cfg_send) begin
        cfg_dirty <= 1'b0;
      end

      if (!core_ready_sync) begin
        cfg_req <= 1'b0;
      end else if (cfg_req) begin
        cfg_req <= ~cfg_ack_sync;
      end else begin
        cfg_req <= cfg_send;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_send) begin
      cfg_value <= vote_min;
    end
  end

  // clear command transfer
  assign clear_send = clear_pending & ~clear_req & ~clear_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_req <= 1'b0;
    end else if (!core_ready_sync) begin
      clear_pending <= 1'b0;
      clear_req <= 1'b0;
    end else begin
      if (write_control & ahb_hwdata[0]) begin
        clear_pending <= 1'b1;
      end else if (clear_send) begin
        clear_pending <= 1'b0;
      end

      if (clear_req) begin
        clear_req <= ~clear_ack_sync;
      end else begin
        clear_req <= clear_send;
      end
    end
  end

endmodule
