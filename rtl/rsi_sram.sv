module rsi_sram
  import rsi_pkg::*;
(
  input  logic                clk,
  input  logic                enable,
  input  logic                write,
  input  logic [BUCKET_W-1:0] address,
  input  logic [ROW_W-1:0]    write_data,
  output logic [ROW_W-1:0]    read_data
);

  fakeram_256x64 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
