module rsi_result
  import rsi_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic               in_found,
  input  logic [BASE_W-1:0]  in_base,
  input  logic [VOTES_W-1:0] in_votes,
  input  logic [CHUNK_W-1:0] in_chunk,
  input  logic [3:0]         in_stream,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [RES_W-1:0]   res_data,
  output logic               taken
);

  localparam int PTR_W = $clog2(RESULT_DEPTH);

  // result word
  logic             inserted;
  logic [RES_W-1:0] word;

  assign inserted = ~in_found & ~in_stream[SK_LOOKUP_ONLY-SK_ADVANCE];
  assign word = {in_stream, inserted, in_found, in_votes, in_chunk, in_base};

  // fifo, never overflows because space is reserved when the sketch issues
  logic [RESULT_DEPTH-1:0][RES_W-1:0] fifo;
  logic [PTR_W-1:0]                   write_ptr;
  logic [PTR_W-1:0]                   read_ptr;
  logic [PTR_W:0]                     count;
  logic                               empty;
  logic                               pop;

  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [RES_W-1:0] stored;

    rsi_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (in_valid & (write_ptr == PTR_W'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= word;
    end

    assign fifo[e] = stored;
  end

  // an empty fifo passes the new result straight to the output register
  assign empty = count == '0;
  assign pop = (~empty | in_valid) & (~res_valid | res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= (write_ptr == PTR_W'(RESULT_DEPTH - 1)) ? '0 : write_ptr + PTR_W'(1);
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(RESULT_DEPTH - 1)) ? '0 : read_ptr + PTR_W'(1);
      end
      count <= count + (PTR_W+1)'(in_valid) - (PTR_W+1)'(pop);
    end
  end

  // output register
  logic out_clk;

  rsi_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    res_data <= empty ? word : fifo[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      res_valid <= pop | (res_valid & ~res_ready);
      taken <= res_valid & res_ready;
    end
  end

endmodule
