module tile_top_four
  import jet_pkg::*;
#(
  parameter int SECOND_ENTRIES = KEPT
)
(
  input  logic [KEPT-1:0][ENTRY_BITS-1:0]           first_list,
  input  logic [SECOND_ENTRIES-1:0][ENTRY_BITS-1:0] second_list,
  output logic [KEPT-1:0][ENTRY_BITS-1:0]           merged
);

  localparam int KEY_BITS = ET_BITS + LANE_BITS;

  // higher ET, then lower lane rank first
  // on equal ET and lane the first list wins, because its entries come from lower columns or a lower column count
  function automatic logic [KEY_BITS-1:0] rank_key(logic [ENTRY_BITS-1:0] entry);
    return {entry[ENTRY_ET_LSB +: ET_BITS], ~entry[ENTRY_LANE_LSB +: LANE_BITS]};
  endfunction

  // both lists are sorted, so each row and column of the compare matrix is a thermometer code
  logic [KEPT-1:0][SECOND_ENTRIES-1:0] second_wins;
  logic [KEPT-1:0][KEPT-1:0]           first_at;
  logic [SECOND_ENTRIES-1:0][KEPT-1:0] second_at;

  for (genvar a = 0; a < KEPT; a++) begin : compare_first
    for (genvar b = 0; b < SECOND_ENTRIES; b++) begin : compare_second
      assign second_wins[a][b] = rank_key(second_list[b]) > rank_key(first_list[a]);
    end
  end

  // entry a of the first list lands at a plus the number of second entries above it
  for (genvar a = 0; a < KEPT; a++) begin : place_first
    for (genvar slot = 0; slot < KEPT; slot++) begin : at
      if (slot < a || slot - a > SECOND_ENTRIES) begin : unreachable
        assign first_at[a][slot] = 1'b0;
      end else if (slot == a) begin : none_above
        assign first_at[a][slot] = ~second_wins[a][0];
      end else if (slot - a == SECOND_ENTRIES) begin : all_above
        assign first_at[a][slot] = second_wins[a][SECOND_ENTRIES - 1];
      end else begin : between
        assign first_at[a][slot] = second_wins[a][slot - a - 1] & ~second_wins[a][slot - a];
      end
    end
  end

  // entry b of the second list lands at b plus the number of first entries at or above it
  for (genvar b = 0; b < SECOND_ENTRIES; b++) begin : place_second
    for (genvar slot = 0; slot < KEPT; slot++) begin : at
      if (slot < b) begin : unreachable
        assign second_at[b][slot] = 1'b0;
      end else if (slot == b) begin : none_above
        assign second_at[b][slot] = second_wins[0][b];
      end else begin : between
        assign second_at[b][slot] = ~second_wins[slot - b - 1][b] & second_wins[slot - b][b];
      end
    end
  end

  // one entry lands in each slot
  for (genvar slot = 0; slot < KEPT; slot++) begin : select
    logic [KEPT:0][ENTRY_BITS-1:0] gathered;

    assign gathered[0] = '0;

    for (genvar index = 0; index < KEPT; index++) begin : source
      if (index < SECOND_ENTRIES) begin : both_lists
        assign gathered[index + 1] = gathered[index]
                                   | ({ENTRY_BITS{first_at[index][slot]}} & first_list[index])
                                   | ({ENTRY_BITS{second_at[index][slot]}} & second_list[index]);
      end else begin : first_list_only
        assign gathered[index + 1] = gathered[index]
                                   | ({ENTRY_BITS{first_at[index][slot]}} & first_list[index]);
      end
    end

    assign merged[slot] = gathered[KEPT];
  end

endmodule
