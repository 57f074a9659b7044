package scan_shift_pkg;

  localparam int MAX_LENGTH = 3000;
  localparam int WALK_BITS = 64;
  localparam int PATTERN_BITS = 320;
  localparam int MAX_CYCLES = MAX_LENGTH + PATTERN_BITS;

endpackage
