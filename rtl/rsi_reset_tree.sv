module rsi_reset_tree
  import rsi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [NUM_BANKS-1:0] bank_rst_n
);

  localparam int HALVES = 2;
  localparam int BANKS_PER_HALF = NUM_BANKS / HALVES;

  logic [HALVES-1:0] half_rst_n;

  // one stage per spine half, then one beside each bank
  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      half_rst_n[h] <= rst_n;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_rst_n[b] <= half_rst_n[b / BANKS_PER_HALF];
    end
  end

endmodule
