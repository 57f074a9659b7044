module tile_list_merge
  import jet_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [LIST_BITS-1:0]     list_in,
  input  logic                     list_valid_in,
  input  logic [LIST_BITS-1:0]     held_list,
  input  logic                     held_valid,
  input  logic [CROSSING_BITS-1:0] held_crossing,
  output logic                     release_held,
  output logic [LIST_BITS-1:0]     list_out,
  output logic                     list_valid_out,
  output logic [CROSSING_BITS-1:0] list_crossing_out
);

  logic [LIST_BITS-1:0]            hop_list;
  logic                            hop_valid;
  logic [KEPT-1:0][ENTRY_BITS-1:0] east_list;
  logic [KEPT-1:0][ENTRY_BITS-1:0] merged;
  logic [LIST_BITS-1:0]            merged_list;
  logic                            merged_valid;
  logic [CROSSING_BITS-1:0]        merged_crossing;
  logic                            merged_clk;
  logic                            output_clk;

  // hop register
  always_ff @(posedge clk) begin
    hop_list <= list_in;
    hop_valid <= list_valid_in;
  end

  assign release_held = hop_valid & held_valid & ~reset;

  // east entries move one column further away
  for (genvar slot = 0; slot < KEPT; slot++) begin : east_entry
    logic [ENTRY_BITS-1:0]  entry;
    logic                   occupied;
    logic [COUNT_BITS-1:0]  count;

    assign entry = hop_list[slot*ENTRY_BITS +: ENTRY_BITS];
    assign occupied = |entry[ENTRY_ET_LSB +: ET_BITS];
    assign count = entry[ENTRY_COUNT_LSB +: COUNT_BITS] + COUNT_BITS'(occupied);
    assign east_list[slot] = {entry[ENTRY_BITS-1:COUNT_BITS], count};
  end

  tile_top_four merge (
    .first_list(held_list),
    .second_list(east_list),
    .merged(merged)
  );

  // first merge register
  clock_gate merged_gate (
    .clk(clk),
    .enable(release_held | reset),
    .test_enable(scan_en),
    .gated_clk(merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_list <= merged;
    merged_crossing <= held_crossing;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= release_held;
    end
  end

  // list_out register, at the west edge
  clock_gate output_gate (
    .clk(clk),
    .enable(merged_valid | reset),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      list_out <= '0;
      list_crossing_out <= '0;
    end else begin
      list_out <= merged_list;
      list_crossing_out <= merged_crossing;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid_out <= 1'b0;
    end else begin
      list_valid_out <= merged_valid;
    end
  end

endmodule
