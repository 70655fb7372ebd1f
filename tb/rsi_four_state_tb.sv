`timescale 1ns/1ps

module rsi_four_state_tb;

  localparam int BANKS = 8;
  localparam int CORE_RESET_CYCLES = 50;
  localparam int FAB_RESET_CYCLES = 20;
  localparam int DEFINED_EDGES = 4;
  localparam int BANK_DEFINED_EDGES = 2;
  localparam int TAIL_CYCLES = 200;
  localparam int READY_TIMEOUT = 2000;
  localparam int CHECKS = 4 + 3 * BANKS;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         sk_valid = 1'b0;
  logic [127:0] sk_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  wire          sk_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [36:0]  scan_out;

  // core_clk 1.0 ns, fab_clk 2.5 ns with its own phase
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // the only slave on the bus, so its own ready closes each data phase
  rsi_index dut (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .fab_rst_n    (fab_rst_n),
    .sk_valid     (sk_valid),
    .sk_ready     (sk_ready),
    .sk_data      (sk_data),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_data     (res_data),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd0),
    .ahb_hmastlock(1'b0),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (37'd0),
    .scan_out     (scan_out)
  );

  // bank pins
  logic [BANKS-1:0]      bank_rst_n;
  logic [BANKS-1:0]      bank_rsp_valid;
  logic [BANKS-1:0][1:0] bank_crd_count;
  logic [BANKS-1:0]      bank_clr_busy;

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
    assign bank_rst_n[b] = dut.g_bank[b].u_bank.rst_n;
    assign bank_rsp_valid[b] = dut.g_bank[b].u_bank.rsp_valid;
    assign bank_crd_count[b] = dut.g_bank[b].u_bank.crd_count;
    assign bank_clr_busy[b] = dut.g_bank[b].u_bank.clr_busy;
  end

  // negative test: one bank keeps its reset pin high
  int skipped_bank = -1;

  initial begin
    if ($value$plusargs("no_reset_bank=%d", skipped_bank)) begin
      case (skipped_bank)
        0: force dut.g_bank[0].u_bank.rst_n = 1'b1;
        1: force dut.g_bank[1].u_bank.rst_n = 1'b1;
        2: force dut.g_bank[2].u_bank.rst_n = 1'b1;
        3: force dut.g_bank[3].u_bank.rst_n = 1'b1;
        4: force dut.g_bank[4].u_bank.rst_n = 1'b1;
        5: force dut.g_bank[5].u_bank.rst_n = 1'b1;
        6: force dut.g_bank[6].u_bank.rst_n = 1'b1;
        7: force dut.g_bank[7].u_bank.rst_n = 1'b1;
        default: $fatal(1, "no bank %0d", skipped_bank);
      endcase
      $display("negative test: reset of bank %0d held off", skipped_bank);
    end
  end

  // checks
  string   check_name [CHECKS];
  string   check_rule [CHECKS];
  int      bad_count [CHECKS];
  realtime first_bad [CHECKS];
  int      samples [CHECKS];
  int      bank_start [BANKS];
  int      core_edges = 0;
  int      fab_edges = 0;
  int      other_errors = 0;

  task automatic sample(int index, logic [1:0] value, logic [1:0] required, logic enforce);
    samples[index]++;
    if ($isunknown(value) || (enforce && value !== required)) begin
      if (bad_count[index] == 0)
        first_bad[index] = $realtime;
      bad_count[index]++;
    end
  endtask

  initial begin
    check_name[0] = "sk_ready";
    check_name[1] = "res_valid";
    check_name[2] = "ahb_hreadyout";
    check_name[3] = "ahb_hresp";
    check_rule[0] = "0/1 from core_clk edge 4, low in reset";
    check_rule[1] = "0/1 from core_clk edge 4, low in reset";
    check_rule[2] = "0/1 from fab_clk edge 4, high in reset";
    check_rule[3] = "0/1 from fab_clk edge 4";
    for (int b = 0; b < BANKS; b++) begin
      check_name[4 + 3*b] = $sformatf("bank %0d rsp_valid", b);
      check_name[5 + 3*b] = $sformatf("bank %0d crd_count", b);
      check_name[6 + 3*b] = $sformatf("bank %0d clr_busy", b);
      for (int k = 0; k < 3; k++)
        check_rule[4 + 3*b + k] = "0/1 from 2 edges after rst_n is low at the bank";
      bank_start[b] = -1;
    end
    for (int i = 0; i < CHECKS; i++) begin
      bad_count[i] = 0;
      samples[i] = 0;
    end
  end

  always @(posedge core_clk)
    core_edges++;

  always @(posedge fab_clk)
    fab_edges++;

  // both pins fall at time 0, a synchronizer passes the reset at the second or third edge
  // and the registers behind it take it one edge later, so the outputs are defined from edge 4
  always @(negedge core_clk) begin
    if (core_edges >= DEFINED_EDGES) begin
      sample(0, {1'b0, sk_ready}, 2'd0, !core_rst_n);
      sample(1, {1'b0, res_valid}, 2'd0, !core_rst_n);
    end

    for (int b = 0; b < BANKS; b++) begin
      if (bank_start[b] < 0 && bank_rst_n[b] === 1'b0)
        bank_start[b] = core_edges + BANK_DEFINED_EDGES;
    end

    if (core_edges == CORE_RESET_CYCLES) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_start[b] < 0) begin
          $display("bank %0d: rst_n never low during the reset", b);
          other_errors++;
          foreach (bank_start[other])
            bank_start[b] = bank_start[other] > bank_start[b] ? bank_start[other] : bank_start[b];
        end
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      if (bank_start[b] >= 0 && core_edges >= bank_start[b]) begin
        sample(4 + 3*b, {1'b0, bank_rsp_valid[b]}, 2'd0, 1'b0);
        sample(5 + 3*b, bank_crd_count[b], 2'd0, 1'b0);
        sample(6 + 3*b, {1'b0, bank_clr_busy[b]}, 2'd0, 1'b0);
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fab_edges >= DEFINED_EDGES) begin
      sample(2, {1'b0, ahb_hreadyout}, 2'd1, !fab_rst_n);
      sample(3, {1'b0, ahb_hresp}, 2'd0, 1'b0);
    end
  end

  // results, taken every cycle
  logic [63:0] results [$];

  always @(negedge core_clk) begin
    if (res_valid === 1'b1)
      results.push_back(res_data);
  end

  // stimulus
  task automatic send(logic [127:0] word);
    @(negedge core_clk);
    sk_valid = 1'b1;
    sk_data = word;
    while (sk_ready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    sk_valid = 1'b0;
  endtask

  task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data,
                            output logic error);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    while (ahb_hreadyout !== 1'b1)
      @(negedge fab_clk);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    @(negedge fab_clk);
  endtask

  function automatic logic [127:0] sketch(logic [3:0] flags, logic [27:0] chunk);
    // one feature in each of banks 1, 2 and 3, bucket 5, tag 9
    logic [31:0] feature [3];
    for (int lane = 0; lane < 3; lane++)
      feature[lane] = {21'd9, 8'd5, 3'(lane + 1)};
    return {flags, chunk, feature[2], feature[1], feature[0]};
  endfunction

  task automatic expect_value(string what, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) begin
      $display("%s: 0x%0h, expected 0x%0h", what, actual, expected);
      other_errors++;
    end
  endtask

  logic [31:0] read_data;
  logic        error;
  int          waited;

  initial begin
    #(CORE_RESET_CYCLES * 1.0);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    $display("resets released at %0t ps after %0d core_clk and at least %0d fab_clk cycles", $time,
             CORE_RESET_CYCLES, FAB_RESET_CYCLES);

    // the slave serves transfers from the third fab_clk edge after the release
    repeat (3)
      @(posedge fab_clk);
    ahb_access(1'b0, 12'h000, '0, read_data, error);
    expect_value("ID", {error, read_data}, {1'b0, 32'h5253_4901});
    ahb_access(1'b1, 12'h004, 32'd1, read_data, error);
    expect_value("CONFIG write response", error, 0);
    ahb_access(1'b0, 12'h00C, '0, read_data, error);
    expect_value("STATUS response", error, 0);

    waited = 0;
    while (sk_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (sk_ready !== 1'b1) begin
      $display("sk_ready not high %0d cycles after the release", READY_TIMEOUT);
      other_errors++;
    end else begin
      $display("sk_ready high at core_clk edge %0d", core_edges);
      send(sketch(4'b0000, 28'h123));
      send(sketch(4'b0000, 28'h124));
      send(sketch(4'b0010, 28'h125));
      repeat (40)
        @(negedge core_clk);
      ahb_access(1'b0, 12'h014, '0, read_data, error);
      expect_value("SKETCH_COUNT", {error, read_data}, {1'b0, 32'd3});

      // insert, then found by three votes, then found again without insert (lookup only)
      expect_value("result count", results.size(), 3);
      if (results.size() == 3) begin
        expect_value("result 0", results[0], {4'b0000, 1'b1, 1'b0, 2'd0, 28'h123, 28'h0});
        expect_value("result 1", results[1], {4'b0000, 1'b0, 1'b1, 2'd3, 28'h124, 28'h123});
        expect_value("result 2", results[2], {4'b0010, 1'b0, 1'b1, 2'd3, 28'h125, 28'h123});
      end
      $display("%0d results, sketch count read over AHB: %0d", results.size(), read_data);
    end

    repeat (TAIL_CYCLES)
      @(negedge core_clk);

    for (int i = 0; i < CHECKS; i++) begin
      if (bad_count[i] == 0)
        $display("%-20s %-50s %5d samples  PASS", check_name[i], check_rule[i], samples[i]);
      else
        $display("%-20s %-50s %5d samples  FAIL (%0d bad, first at %0.3f ns)", check_name[i], check_rule[i], samples[i],
                 bad_count[i], first_bad[i]);
      if (bad_count[i] != 0 || samples[i] == 0)
        other_errors++;
    end
    $display("run: %0d core_clk cycles, %0d fab_clk cycles", core_edges, fab_edges);
    if (other_errors == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d errors", other_errors);
    $finish;
  end

endmodule
