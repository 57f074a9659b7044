module tile_local_sort
  import jet_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic [LANES-1:0]              window_pass,
  input  logic [LANES-1:0][ET_BITS-1:0] window_et,
  input  logic [LANES-1:0][EM_BITS-1:0] window_em,
  input  logic [LANE_PAIRS-1:0]         lane_above,
  input  logic [PHI_BITS-1:0]           window_phi,
  input  logic                          sort_first,
  input  logic                          kept_last,
  input  logic                          malformed,
  input  logic [CROSSING_BITS-1:0]      crossing,
  input  logic                          release_held,
  output logic [LIST_BITS-1:0]          held_list,
  output logic                          held_valid,
  output logic [CROSSING_BITS-1:0]      held_crossing
);

  localparam int PAYLOAD_BITS = ENTRY_BITS - COUNT_BITS;
  localparam int RANK_BITS = $clog2(LANES);

  logic [LANES-1:0][ENTRY_BITS-1:0]    column_entry;
  logic [LANES-1:0][RANK_BITS-1:0]     rank;
  logic [SORTED-1:0][PAYLOAD_BITS-1:0] sorted_payload;
  logic                                sorted_any;
  logic [SORTED-1:0][ENTRY_BITS-1:0]   sorted_list;
  logic [KEPT-1:0][PAYLOAD_BITS-1:0]   kept_payload;
  logic [KEPT-1:0][ENTRY_BITS-1:0]     kept_list;
  logic [KEPT-1:0][ENTRY_BITS-1:0]     kept_merged;
  logic [KEPT-1:0][ENTRY_BITS-1:0]     kept_next;
  logic                                kept_clk;
  logic                                held_clk;

  // windows of one column
  for (genvar lane = 0; lane < LANES; lane++) begin : entry
    assign column_entry[lane] = {window_et[lane], window_em[lane], LANE_BITS'(lane), window_phi, COUNT_BITS'(0)};
  end

  // rank among the passing windows of the column
  for (genvar lane = 0; lane < LANES; lane++) begin : rank_lane
    logic [LANES-1:0]               ahead;
    logic [LANES:0][RANK_BITS-1:0]  count;

    for (genvar other = 0; other < LANES; other++) begin : against
      if (other < lane) begin : lower_lane
        assign ahead[other] = window_pass[other] & lane_above[lane_pair(other, lane)];
      end else if (other > lane) begin : higher_lane
        assign ahead[other] = window_pass[other] & ~lane_above[lane_pair(lane, other)];
      end else begin : same_lane
        assign ahead[other] = 1'b0;
      end
    end

    assign count[0] = '0;

    for (genvar other = 0; other < LANES; other++) begin : tally
      assign count[other + 1] = count[other] + RANK_BITS'(ahead[other]);
    end

    assign rank[lane] = count[LANES];
  end

  // lane sort
  for (genvar slot = 0; slot < SORTED; slot++) begin : sort_slot
    logic [LANES:0][PAYLOAD_BITS-1:0] gathered;

    assign gathered[0] = '0;

    for (genvar lane = 0; lane < LANES; lane++) begin : source
      logic chosen;

      assign chosen = window_pass[lane] & (rank[lane] == RANK_BITS'(slot));
      assign gathered[lane + 1] = gathered[lane] | ({PAYLOAD_BITS{chosen}} & column_entry[lane][ENTRY_BITS-1:COUNT_BITS]);
    end

    always_ff @(posedge clk) begin
      sorted_payload[slot] <= gathered[LANES];
    end
  end

  always_ff @(posedge clk) begin
    sorted_any <= |window_pass;
  end

  // insertion into the kept list
  for (genvar slot = 0; slot < SORTED; slot++) begin : sorted_entry
    assign sorted_list[slot] = {sorted_payload[slot], COUNT_BITS'(0)};
  end

  for (genvar slot = 0; slot < KEPT; slot++) begin : kept_entry
    assign kept_list[slot] = {kept_payload[slot], COUNT_BITS'(0)};
  end

  tile_top_four #(
    .SECOND_ENTRIES(SORTED)
  ) insertion (
    .first_list(kept_list),
    .second_list(sorted_list),
    .merged(kept_merged)
  );

  // the first column of a crossing replaces the kept list, so no reset is needed
  for (genvar slot = 0; slot < KEPT; slot++) begin : kept_choice
    if (slot < SORTED) begin : sorted_slot
      assign kept_next[slot] = sort_first ? sorted_list[slot] : kept_merged[slot];
    end else begin : empty_slot
      assign kept_next[slot] = sort_first ? '0 : kept_merged[slot];
    end
  end

  clock_gate kept_gate (
    .clk(clk),
    .enable(sorted_any | sort_first | reset),
    .test_enable(scan_en),
    .gated_clk(kept_clk)
  );

  for (genvar slot = 0; slot < KEPT; slot++) begin : kept_register
    always_ff @(posedge kept_clk) begin
      kept_payload[slot] <= kept_next[slot][ENTRY_BITS-1:COUNT_BITS];
    end
  end

  // held list, waiting for the east list
  clock_gate held_gate (
    .clk(clk),
    .enable(kept_last | reset),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_list <= malformed ? '0 : kept_list;
    held_crossing <= crossing;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (kept_last) begin
      held_valid <= 1'b1;
    end else if (release_held) begin
      held_valid <= 1'b0;
    end
  end

endmodule
