module rsi_bank_write_fifo
  import rsi_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       push_valid,
  input  logic [ENTRY_W-1:0]         push_entry,
  input  logic [BUCKET_W-1:0]        push_bucket,
  input  logic [$clog2(NUM_WAYS)-1:0] push_way,
  input  logic [ROW_W-2:0]           push_row,

  input  logic                       pop,
  output logic                       empty,
  output logic [ENTRY_W-1:0]         head_entry,
  output logic [BUCKET_W-1:0]        head_bucket,
  output logic [$clog2(NUM_WAYS)-1:0] head_way,
  output logic [ROW_W-2:0]           head_row
);

  localparam int WAY_W = $clog2(NUM_WAYS);
  localparam int RECORD_W = ENTRY_W + BUCKET_W + WAY_W + ROW_W - 1;
  localparam logic [ENTRY_W-1:0] LAST = ENTRY_W'(QUEUE_DEPTH - 1);

  logic [QUEUE_DEPTH-1:0][RECORD_W-1:0] slot;
  logic [ENTRY_W-1:0]                 head;
  logic [ENTRY_W-1:0]                 tail;
  logic [CREDIT_W-1:0]                count;
  logic [RECORD_W-1:0]                  head_slot;

  // one slot per queue entry, so it never overflows
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push_valid)
        tail <= tail == LAST ? '0 : tail + 1'b1;
      if (pop)
        head <= head == LAST ? '0 : head + 1'b1;
      if (push_valid && !pop)
        count <= count + 1'b1;
      else if (pop && !push_valid)
        count <= count - 1'b1;
    end
  end

  assign empty = count == '0;

  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_slot
    logic                slot_clk;
    logic [RECORD_W-1:0] record;

    rsi_clock_gate u_slot_gate (
      .clk(clk),
      .enable(push_valid && tail == ENTRY_W'(s)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk)
      record <= {push_entry, push_bucket, push_way, push_row};

    assign slot[s] = record;
  end

  always_comb begin
    head_slot = '0;
    for (int s = 0; s < QUEUE_DEPTH; s++)
      head_slot = head_slot | (slot[s] & {RECORD_W{head == ENTRY_W'(s)}});
  end

  assign {head_entry, head_bucket, head_way, head_row} = head_slot;

endmodule
