module merge_equiv
  import jet_pkg::*;
(
  input logic [KEPT-1:0][ENTRY_BITS-1:0]   kept_list,
  input logic [SORTED-1:0][ENTRY_BITS-1:0] sorted_list
);

  logic [KEPT-1:0][ENTRY_BITS-1:0] sorted_padded;
  logic [KEPT-1:0][ENTRY_BITS-1:0] merged_short;
  logic [KEPT-1:0][ENTRY_BITS-1:0] merged_padded;

  // the insertion as built, and the four by four merge with the missing sorted entries empty
  tile_top_four #(
    .SECOND_ENTRIES(SORTED)
  ) short_merge (
    .first_list(kept_list),
    .second_list(sorted_list),
    .merged(merged_short)
  );

  for (genvar slot = 0; slot < KEPT; slot++) begin : pad
    if (slot < SORTED) begin : sorted_slot
      assign sorted_padded[slot] = sorted_list[slot];
    end else begin : empty_slot
      assign sorted_padded[slot] = '0;
    end
  end

  tile_top_four padded_merge (
    .first_list(kept_list),
    .second_list(sorted_padded),
    .merged(merged_padded)
  );

  // no kept entry ranks below an empty one
  // a kept entry is empty or a passing window, and no passing window has ET 0, so the rule holds in the tile
  for (genvar slot = 0; slot < KEPT; slot++) begin : kept_rule
    logic [ET_BITS-1:0]   et;
    logic [LANE_BITS-1:0] lane;

    assign et = kept_list[slot][ENTRY_ET_LSB +: ET_BITS];
    assign lane = kept_list[slot][ENTRY_LANE_LSB +: LANE_BITS];

    always_comb begin
      kept_not_below_empty: assume (et != '0 || lane == '0);
    end
  end

  // equal merges
  always_comb begin
    same_merge: assert (merged_short == merged_padded);
  end

endmodule
