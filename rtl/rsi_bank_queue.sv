module rsi_bank_queue
  import rsi_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,

  input  logic                                     alloc_valid,
  input  logic [BUCKET_W-1:0]                      alloc_bucket,
  input  logic [TAG_W-1:0]                         alloc_tag,
  output logic [QUEUE_DEPTH-1:0]                   alloc_select,
  output logic [QUEUE_DEPTH-1:0]                   alloc_match,

  input  logic [ENTRY_W-1:0]                       read_entry,
  output logic [NUM_WAYS-1:0][ROW_W-1:0]           read_row,
  output logic [TAG_W-1:0]                         read_tag,
  output logic [BUCKET_W-1:0]                      read_bucket,
  output logic [QUEUE_DEPTH-1:0]                   read_match,

  input  logic [QUEUE_DEPTH-1:0]                   forward_select,
  output logic [NUM_WAYS-1:0][ROW_W-1:0]           forward_row,

  input  logic [QUEUE_DEPTH-1:0]                   load_select,
  input  logic [NUM_WAYS-1:0][ROW_W-1:0]           load_row,
  input  logic [QUEUE_DEPTH-1:0]                   modify_select,
  input  logic [NUM_WAYS-1:0]                      modify_way,
  input  logic [NUM_WAYS-1:0][ROW_W-1:0]           modify_row,

  input  logic                                     release_valid,
  input  logic [ENTRY_W-1:0]                       release_entry,
  input  logic                                     retire_valid,
  input  logic [ENTRY_W-1:0]                       retire_entry,

  input  logic [BUCKET_W-1:0]                      scrub_bucket,
  output logic                                     scrub_conflict
);

  logic [QUEUE_DEPTH-1:0]                          live;
  logic [QUEUE_DEPTH-1:0][BUCKET_W-1:0]            bucket;
  logic [QUEUE_DEPTH-1:0][TAG_W-1:0]               tag;
  logic [QUEUE_DEPTH-1:0][NUM_WAYS-1:0][ROW_W-1:0] image;
  logic [QUEUE_DEPTH-1:0]                          read_select;

  // lowest free entry
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      alloc_select[e] = !live[e] && !taken;
      taken = taken || !live[e];
    end
  end

  // bucket compares
  always_comb begin
    scrub_conflict = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      alloc_match[e] = live[e] && bucket[e] == alloc_bucket;
      read_match[e] = live[e] && bucket[e] == read_bucket;
      scrub_conflict = scrub_conflict || (live[e] && bucket[e] == scrub_bucket);
    end
  end

  // entry read for the update
  always_comb begin
    read_row = '0;
    read_tag = '0;
    read_bucket = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      read_select[e] = read_entry == ENTRY_W'(e);
      read_row = read_row | (image[e] & {NUM_WAYS * ROW_W{read_select[e]}});
      read_tag = read_tag | (tag[e] & {TAG_W{read_select[e]}});
      read_bucket = read_bucket | (bucket[e] & {BUCKET_W{read_select[e]}});
    end
  end

  // forwarding from same-bucket entries, whose images are all equal
  always_comb begin
    forward_row = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++)
      forward_row = forward_row | (image[e] & {NUM_WAYS * ROW_W{forward_select[e]}});
  end

  // entry state
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (reset)
        live[e] <= 1'b0;
      else if (alloc_valid && alloc_select[e])
        live[e] <= 1'b1;
      else if ((release_valid && release_entry == ENTRY_W'(e)) || (retire_valid && retire_entry == ENTRY_W'(e)))
        live[e] <= 1'b0;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                key_clk;
    logic [BUCKET_W-1:0] stored_bucket;
    logic [TAG_W-1:0]    stored_tag;

    rsi_clock_gate u_key_gate (
      .clk(clk),
      .enable(alloc_valid && alloc_select[e]),
      .test_enable(scan_en),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      stored_bucket <= alloc_bucket;
      stored_tag <= alloc_tag;
    end

    assign bucket[e] = stored_bucket;
    assign tag[e] = stored_tag;

    // row image, one gate per way
    for (genvar w = 0; w < NUM_WAYS; w++) begin : g_way
      logic             way_clk;
      logic [ROW_W-1:0] stored_row;

      rsi_clock_gate u_way_gate (
        .clk(clk),
        .enable(load_select[e] || (modify_select[e] && modify_way[w])),
        .test_enable(scan_en),
        .gated_clk(way_clk)
      );

      always_ff @(posedge way_clk)
        stored_row <= load_select[e] ? load_row[w] : modify_row[w];

      assign image[e][w] = stored_row;
    end
  end

endmodule
