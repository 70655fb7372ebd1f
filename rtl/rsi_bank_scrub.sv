module rsi_bank_scrub
  import rsi_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           clear_start,
  input  logic                           port_free,
  input  logic [EPOCH_W-1:0]             reference_epoch,
  input  logic [NUM_WAYS-1:0][ROW_W-1:0] sram_row,
  input  logic                           conflict,

  output logic                           sram_read,
  output logic [NUM_WAYS-1:0]            sram_write,
  output logic [BUCKET_W-1:0]            row,
  output logic                           clear_busy,
  output logic [EPOCH_W-1:0]             pass_epoch
);

  typedef enum logic [1:0] {
    SCRUB_READ,
    SCRUB_CHECK,
    SCRUB_WRITE
  } scrub_state_t;

  scrub_state_t              state;
  logic [BUCKET_W-1:0]       clear_row;
  logic [BUCKET_W-1:0]       scrub_row;
  logic [NUM_WAYS-1:0]       stale;
  logic [NUM_WAYS-1:0]       stale_next;
  logic                      drop;
  logic [EPOCH_W-1:0]        start_epoch;
  logic                      clear_write;
  logic                      scrub_write;
  logic                      row_done;
  logic [NUM_WAYS-1:0][EPOCH_W-1:0] age;

  // ways too old for every sketch in flight
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
    assign age[w] = reference_epoch - sram_row[w][ROW_EPOCH_LSB +: EPOCH_W];
    assign stale_next[w] = sram_row[w][ROW_VALID] && age[w][EPOCH_W-1];
  end

  assign clear_write = clear_busy && port_free;
  assign sram_read = !clear_busy && port_free && state == SCRUB_READ;
  assign scrub_write = !clear_busy && port_free && state == SCRUB_WRITE && !drop && !conflict;
  assign sram_write = clear_write ? '1 : (stale & {NUM_WAYS{scrub_write}});
  assign row = clear_busy ? clear_row : scrub_row;

  assign row_done = (state == SCRUB_CHECK && stale_next == '0) || scrub_write;

  // clear after reset and on request, counted as a pass
  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      clear_busy <= 1'b1;
      clear_row <= '0;
    end else if (clear_write) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1)
        clear_busy <= 1'b0;
    end
  end

  // a live queue entry on the row at any time from read to write drops the
  // clear, because its pending write or row image may be newer than the read
  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      state <= SCRUB_READ;
      scrub_row <= '0;
      drop <= 1'b0;
    end else if (!clear_busy) begin
      case (state)
        SCRUB_READ: begin
          if (sram_read) begin
            state <= SCRUB_CHECK;
            drop <= conflict;
          end
        end
        SCRUB_CHECK: begin
          if (stale_next == '0)
            state <= SCRUB_READ;
          else
            state <= SCRUB_WRITE;
          drop <= drop || conflict;
        end
        default: begin
          if (port_free)
            state <= SCRUB_READ;
          drop <= drop || conflict;
        end
      endcase
      if (row_done)
        scrub_row <= scrub_row + 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (state == SCRUB_CHECK)
      stale <= stale_next;

  // pass start epoch
  always_ff @(posedge clk) begin
    if (reset)
      pass_epoch <= '0;
    else if (clear_write && clear_row == '1)
      pass_epoch <= start_epoch;
    else if (row_done && scrub_row == '1)
      pass_epoch <= start_epoch;
  end

  always_ff @(posedge clk)
    if ((clear_write && clear_row == '0) || (sram_read && scrub_row == '0))
      start_epoch <= reference_epoch;

endmodule
