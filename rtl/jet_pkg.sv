package jet_pkg;

  // array size
  localparam int LANES = 5;
  localparam int SLOTS = 4;
  localparam int KEPT = 4;

  // adjacent lanes never pass together, so a column holds at most this many windows
  localparam int SORTED = (LANES + 1) / 2;

  // tower and stream words
  localparam int ENERGY_BITS = 10;
  localparam int TOWER_BITS = 2 * ENERGY_BITS;
  localparam int COLUMN_BITS = TOWER_BITS * LANES;
  localparam int STREAM_BITS = SLOTS * COLUMN_BITS;
  localparam int HALO_BITS = 2 * TOWER_BITS;
  localparam int CROSSING_BITS = 8;
  localparam int SUM_BITS = 48;

  // column and window sums
  localparam int EM_COLUMN_BITS = 12;
  localparam int TOTAL_COLUMN_BITS = 13;
  localparam int OUTER_COLUMN_BITS = 12;
  localparam int EM_BITS = 14;
  localparam int ET_BITS = 15;
  localparam int RING_BITS = 15;

  // cfg word
  localparam int CFG_BITS = 32;
  localparam int CUT_BITS = 8;
  localparam int THRESHOLD_BITS = 15;
  localparam int CFG_F_LSB = 0;
  localparam int CFG_G_LSB = 8;
  localparam int CFG_THRESHOLD_LSB = 16;
  localparam int CFG_RESET_BIT = 31;

  // tile list entry
  localparam int LANE_BITS = 3;
  localparam int PHI_BITS = 5;
  localparam int COUNT_BITS = 2;
  localparam int ENTRY_BITS = ET_BITS + EM_BITS + LANE_BITS + PHI_BITS + COUNT_BITS;
  localparam int LIST_BITS = KEPT * ENTRY_BITS;
  localparam int ENTRY_COUNT_LSB = 0;
  localparam int ENTRY_PHI_LSB = 2;
  localparam int ENTRY_LANE_LSB = 7;
  localparam int ENTRY_EM_LSB = 10;
  localparam int ENTRY_ET_LSB = 24;

  // lane pairs for the order of one column's windows
  localparam int LANE_PAIRS = LANES * (LANES - 1) / 2;

  function automatic int lane_pair(int upper, int lower);
    return upper * LANES - upper * (upper + 1) / 2 + lower - upper - 1;
  endfunction

endpackage
