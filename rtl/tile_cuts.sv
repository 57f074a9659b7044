module tile_cuts
  import jet_pkg::*;
(
  input  logic                          clk,
  input  logic [LANES+1:0][ET_BITS-1:0] et_next,
  input  logic [LANES+1:0][ET_BITS-1:0] et_current,
  input  logic [LANES-1:0][EM_BITS-1:0] em_next,
  input  logic [LANES-1:0][EM_BITS-1:0] em_current,
  input  logic [LANES-1:0][RING_BITS-1:0] ring,
  input  logic [CUT_BITS-1:0]           f,
  input  logic [CUT_BITS-1:0]           g,
  input  logic [THRESHOLD_BITS-1:0]     threshold,
  input  logic                          window_valid,
  input  logic                          window_first,
  output logic [LANES-1:0]              window_pass,
  output logic [LANES-1:0][ET_BITS-1:0] window_et,
  output logic [LANES-1:0][EM_BITS-1:0] window_em,
  output logic [LANE_PAIRS-1:0]         lane_above,
  output logic [PHI_BITS-1:0]           window_phi
);

  localparam int MARGIN_BITS = 24;

  // neighbour pairs, rows -1 to LANES of the current and next column
  logic [LANES:0]   vertical;
  logic [LANES:0]   diagonal;
  logic [LANES-1:0] diagonal_previous;
  logic [LANES:0]   antidiagonal;
  logic [LANES-1:0] antidiagonal_previous;
  logic [LANES-1:0] horizontal;
  logic [LANES-1:0] horizontal_previous;

  logic [LANES-1:0] local_maximum;
  logic [LANES-1:0] above_threshold;
  logic [LANES-1:0] em_fraction_low;
  logic [LANES-1:0] ring_low;

  // compare each pair of neighbouring windows once
  // a window must beat those before it in eta then phi and at least equal those after it
  for (genvar row = 0; row <= LANES; row++) begin : pair
    assign vertical[row] = et_current[row] >= et_current[row + 1];
    assign diagonal[row] = et_current[row] >= et_next[row + 1];
    assign antidiagonal[row] = et_current[row + 1] > et_next[row];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : same_row
    assign horizontal[lane] = et_current[lane + 1] >= et_next[lane + 1];
  end

  // pairs with the next column serve that column one cycle later
  always_ff @(posedge clk) begin
    diagonal_previous <= diagonal[LANES-1:0];
    antidiagonal_previous <= antidiagonal[LANES:1];
    horizontal_previous <= horizontal;
  end

  // the sign of 256*EM - f*ET decides a cut, so the product and the compare share one adder tree
  // the EM cut is taken one column ahead, where the EM and ET of the window are already known
  for (genvar lane = 0; lane < LANES; lane++) begin : em_cut
    logic [MARGIN_BITS-1:0] margin;

    assign margin = MARGIN_BITS'({em_next[lane], 8'd0}) - MARGIN_BITS'(f) * MARGIN_BITS'(et_next[lane + 1]);

    always_ff @(posedge clk) begin
      em_fraction_low[lane] <= margin[MARGIN_BITS-1];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : cut
    logic [ET_BITS-1:0]     et;
    logic [MARGIN_BITS-1:0] margin;

    assign et = et_current[lane + 1];

    assign local_maximum[lane] = ~diagonal_previous[lane]
                               & ~vertical[lane]
                               & antidiagonal[lane]
                               & ~horizontal_previous[lane]
                               & horizontal[lane]
                               & ~antidiagonal_previous[lane]
                               & vertical[lane + 1]
                               & diagonal[lane + 1];

    assign above_threshold[lane] = et > threshold;
    assign margin = MARGIN_BITS'({ring[lane], 8'd0}) - MARGIN_BITS'(g) * MARGIN_BITS'(et);
    assign ring_low[lane] = margin[MARGIN_BITS-1];

    always_ff @(posedge clk) begin
      window_pass[lane] <= window_valid & local_maximum[lane] & above_threshold[lane] & em_fraction_low[lane] & ring_low[lane];
      window_et[lane] <= et;
      window_em[lane] <= em_current[lane];
    end
  end

  // order of the column's windows, the lower lane first on equal ET
  for (genvar upper = 0; upper < LANES; upper++) begin : order
    for (genvar lower = upper + 1; lower < LANES; lower++) begin : against
      if (lower == upper + 1) begin : adjacent
        always_ff @(posedge clk) begin
          lane_above[lane_pair(upper, lower)] <= vertical[lower];
        end
      end else begin : apart
        always_ff @(posedge clk) begin
          lane_above[lane_pair(upper, lower)] <= et_current[upper + 1] >= et_current[lower + 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_first) begin
      window_phi <= '0;
    end else begin
      window_phi <= window_phi + 1'b1;
    end
  end

endmodule
