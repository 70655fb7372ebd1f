module rsi_rank_pick #(
  parameter int COUNT = 4,
  parameter int KEY_W = 15
) (
  input  logic [COUNT-1:0][KEY_W-1:0] key,
  output logic [COUNT-1:0]            best
);

  logic [COUNT-1:0] beats [COUNT];

  // one comparator per pair, the lower position wins a tie
  for (genvar i = 0; i < COUNT; i++) begin : g_row
    for (genvar j = 0; j < COUNT; j++) begin : g_col
      if (j == i) begin : g_self
        assign beats[i][j] = 1'b1;
      end else if (j > i) begin : g_compare
        assign beats[i][j] = key[i] >= key[j];
      end else begin : g_mirror
        assign beats[i][j] = !beats[j][i];
      end
    end

    assign best[i] = &beats[i];
  end

endmodule
