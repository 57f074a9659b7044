module top_row_merge
  import jet_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [3:0][LIST_BITS-1:0] lists,
  input  logic                      list_valid,
  input  logic [CROSSING_BITS-1:0]  list_crossing,
  output logic                      cand_valid_next,
  output logic                      cand_valid,
  output logic [CROSSING_BITS-1:0]  cand_crossing,
  output logic [8*48-1:0]           cand_data
);

  localparam int ROWS = 4;
  localparam int ENTRIES = ROWS * KEPT;
  localparam int RANKS = 8;
  localparam int PAIRS = ROWS * (ROWS - 1) / 2;
  localparam int ROW_BITS = 2;
  localparam int CHOSEN_BITS = ROW_BITS + ENTRY_BITS;
  localparam int SECTOR_PHI = 18;

  // pairs of rows in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic int pair_index(int lower, int upper);
    return lower * (2 * ROWS - lower - 1) / 2 + upper - lower - 1;
  endfunction

  // a count n is coded as n ones from bit 0, as a sorted list gives it, and two
  // such codes add in two gate levels without a carry chain. Only counts up to 8
  // matter for the eight slots.
  function automatic logic [RANKS-1:0] count_sum(logic [RANKS-1:0] first, logic [RANKS-1:0] second);
    logic [RANKS:0]   first_at_least;
    logic [RANKS:0]   second_at_least;
    logic [RANKS-1:0] sum;
    first_at_least = {first, 1'b1};
    second_at_least = {second, 1'b1};
    sum = '0;
    for (int total = 1; total <= RANKS; total++) begin
      for (int part = 0; part <= total; part++) begin
        sum[total-1] = sum[total-1] | (first_at_least[part] & second_at_least[total-part]);
      end
    end
    return sum;
  endfunction

  function automatic logic [CHOSEN_BITS-1:0] any_offered(logic [ENTRIES-1:0][CHOSEN_BITS-1:0] offered);
    logic [CHOSEN_BITS-1:0] chosen;
    chosen = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      chosen = chosen | offered[index];
    end
    return chosen;
  endfunction

  logic [ROWS-1:0][KEPT-1:0][ENTRY_BITS-1:0] list_entries;
  logic [PAIRS-1:0][KEPT-1:0][KEPT-1:0]      at_least;
  logic                                      merge_clk;
  logic                                      select_clk;
  logic                                      output_clk;
  logic                                      compare_valid;
  logic [ROWS-1:0][KEPT-1:0][ENTRY_BITS-1:0] compare_entries;
  logic [PAIRS-1:0][KEPT-1:0][KEPT-1:0]      compare_at_least;
  logic [CROSSING_BITS-1:0]                  compare_crossing;
  logic [RANKS-1:0][CHOSEN_BITS-1:0]         chosen;
  logic [RANKS-1:0][CHOSEN_BITS-1:0]         select_chosen;
  logic [CROSSING_BITS-1:0]                  select_crossing;
  logic [RANKS-1:0][47:0]                    candidates;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      cand_valid_next <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      compare_valid <= list_valid;
      cand_valid_next <= compare_valid;
      cand_valid <= cand_valid_next;
    end
  end

  // pairwise compares
  assign list_entries = lists;

  // each list is sorted, and on equal ET the lower row ranks first, so one
  // compare of ET orders two entries of different rows
  for (genvar lower = 0; lower < ROWS; lower++) begin : g_lower
    for (genvar upper = lower + 1; upper < ROWS; upper++) begin : g_upper
      for (genvar first = 0; first < KEPT; first++) begin : g_first
        for (genvar second = 0; second < KEPT; second++) begin : g_second
          assign at_least[pair_index(lower, upper)][first][second] =
            list_entries[lower][first][ENTRY_ET_LSB +: ET_BITS] >= list_entries[upper][second][ENTRY_ET_LSB +: ET_BITS];
        end
      end
    end
  end

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(list_valid | reset),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    compare_entries <= list_entries;
    compare_at_least <= at_least;
    compare_crossing <= list_crossing;
  end

  // rank and select
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar entry = 0; entry < KEPT; entry++) begin : g_entry
      logic [ROWS-1:0][RANKS-1:0] row_ahead;
      logic [RANKS:0]             ahead;

      for (genvar other = 0; other < ROWS; other++) begin : g_other
        for (genvar position = 0; position < RANKS; position++) begin : g_position
          if (position < KEPT && other < row) begin : g_lower_row
            assign row_ahead[other][position] = compare_at_least[pair_index(other, row)][position][entry];
          end else if (position < KEPT && other > row) begin : g_upper_row
            assign row_ahead[other][position] = ~compare_at_least[pair_index(row, other)][entry][position];
          end else begin : g_none
            assign row_ahead[other][position] = 1'b0;
          end
        end
      end

      // bit n is set when at least n entries of other rows rank above
      assign ahead = {count_sum(count_sum(row_ahead[0], row_ahead[1]), count_sum(row_ahead[2], row_ahead[3])), 1'b1};

      // an entry at list position p has rank p or more, so it is offered to slots p to 7 only
      for (genvar slot = 0; slot < RANKS; slot++) begin : g_slot
        if (entry <= slot) begin : g_offered
          assign g_select[slot].offered[row*KEPT+entry] =
            (ahead[slot-entry] & ~ahead[slot-entry+1]) ? {ROW_BITS'(row), compare_entries[row][entry]} : '0;
        end else begin : g_not_offered
          assign g_select[slot].offered[row*KEPT+entry] = '0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < RANKS; slot++) begin : g_select
    logic [ENTRIES-1:0][CHOSEN_BITS-1:0] offered;
    assign chosen[slot] = any_offered(offered);
  end

  clock_gate u_select_gate (
    .clk(clk),
    .enable(compare_valid | reset),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_chosen <= chosen;
    select_crossing <= compare_crossing;
  end

  // candidate format, an empty entry leaves as zeros
  for (genvar slot = 0; slot < RANKS; slot++) begin : g_format
    logic [ROW_BITS-1:0]   row;
    logic [ENTRY_BITS-1:0] entry;
    logic [4:0]            eta;
    logic [6:0]            phi;

    assign {row, entry} = select_chosen[slot];
    assign eta = 5'(LANES * row) + 5'(entry[ENTRY_LANE_LSB +: LANE_BITS]);
    assign phi = 7'(SECTOR_PHI * entry[ENTRY_COUNT_LSB +: COUNT_BITS]) + 7'(entry[ENTRY_PHI_LSB +: PHI_BITS]);
    assign candidates[slot] = (entry[ENTRY_ET_LSB +: ET_BITS] == '0) ? '0
                            : {entry[ENTRY_ET_LSB +: ET_BITS], entry[ENTRY_EM_LSB +: EM_BITS], eta, phi, select_crossing[6:0]};
  end

  clock_gate u_output_gate (
    .clk(clk),
    .enable(cand_valid_next | reset),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      cand_crossing <= '0;
      cand_data <= '0;
    end else begin
      cand_crossing <= select_crossing;
      cand_data <= candidates;
    end
  end

endmodule
