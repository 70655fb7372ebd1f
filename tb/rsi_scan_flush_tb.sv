`timescale 1ns/1ps

module rsi_scan_flush_tb;

  localparam int CHAINS = 37;
  localparam int LEAD = 16;
  localparam int GAP = 16;
  localparam int PATTERN = 64;
  localparam int TAIL = 16;
  localparam int STIMULUS = LEAD + 1 + GAP + PATTERN + TAIL;
  localparam int OVERRUN = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               sk_ready;
  wire               res_valid;
  wire  [63:0]       res_data;
  wire  [31:0]       ahb_hrdata;
  wire               ahb_hreadyout;
  wire               ahb_hresp;

  always #5 clk = ~clk;

  // both clocks at the shift period, resets held, scan_mode routes them past the synchronizers
  rsi_index dut (
    .core_clk     (clk),
    .fab_clk      (clk),
    .core_rst_n   (1'b0),
    .fab_rst_n    (1'b0),
    .sk_valid     (1'b0),
    .sk_ready     (sk_ready),
    .sk_data      (128'd0),
    .res_valid    (res_valid),
    .res_ready    (1'b0),
    .res_data     (res_data),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd0),
    .ahb_hmastlock(1'b0),
    .ahb_hready   (1'b1),
    .ahb_hwdata   (32'd0),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // stimulus per chain: zeros, a single marker, zeros, a pseudo-random pattern, zeros
  logic [PATTERN-1:0] pattern [CHAINS];

  function automatic logic stimulus(int chain, int cycle);
    if (cycle == LEAD)
      return 1'b1;
    if (cycle > LEAD + GAP && cycle <= LEAD + GAP + PATTERN)
      return pattern[chain][cycle - LEAD - GAP - 1];
    return 1'b0;
  endfunction

  int   expected_length [CHAINS];
  logic expected_invert [CHAINS];
  int   measured_length [CHAINS];
  int   errors [CHAINS];
  int   first_error [CHAINS];
  logic last_out [CHAINS];

  int          max_length;
  int          cycles;
  int          value;
  int          failures;
  logic [31:0] state;
  logic        expected;

  initial begin
    if (!$value$plusargs("max_length=%d", max_length))
      $fatal(1, "no +max_length");
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), value))
        $fatal(1, "no +length_%0d", c);
      expected_length[c] = value;
      if (!$value$plusargs($sformatf("invert_%0d=%%d", c), value))
        $fatal(1, "no +invert_%0d", c);
      expected_invert[c] = value[0];
      measured_length[c] = -1;
      errors[c] = 0;
      first_error[c] = -1;
      last_out[c] = 1'bx;
    end

    state = 32'h2545_f491;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < PATTERN; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][i] = state[7];
      end
    end

    // sample n is taken after edge n, and the bit driven after edge t reaches scan_out
    // after edge t + length, inverted once per flip-flop and inverter on the way
    cycles = max_length + STIMULUS + OVERRUN;
    for (int n = 0; n < cycles; n++) begin
      if (n > 0)
        @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (measured_length[c] < 0 && n > LEAD && !$isunknown(scan_out[c]) && !$isunknown(last_out[c]) &&
            scan_out[c] !== last_out[c])
          measured_length[c] = n - LEAD;
        last_out[c] = scan_out[c];

        if (expected_length[c] > 0 && n >= expected_length[c] && n < expected_length[c] + STIMULUS) begin
          expected = stimulus(c, n - expected_length[c]) ^ expected_invert[c];
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0)
              first_error[c] = n;
            errors[c]++;
          end
        end

        scan_in[c] = stimulus(c, n);
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (expected_length[c] > 0 && measured_length[c] == expected_length[c] && errors[c] == 0)
        $display("chain %0d measured %0d errors %0d PASS", c, measured_length[c], errors[c]);
      else begin
        $display("chain %0d measured %0d errors %0d first_error_cycle %0d FAIL", c, measured_length[c], errors[c],
                 first_error[c]);
        failures++;
      end
    end
    $display("shift done: %0d cycles, %0d chains failed", cycles, failures);
    $finish;
  end

endmodule
