module rsi_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic rst_sync_n;

  // assertion and release both pass the synchronizer
  rsi_sync u_sync (
    .clk(clk),
    .d(rst_pin_n),
    .q(rst_sync_n)
  );

  assign rst_n = scan_mode ? rst_pin_n : rst_sync_n;

endmodule
