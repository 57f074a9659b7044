module tile_window_sums
  import jet_pkg::*;
(
  input  logic                                    clk,
  input  logic [LANES-1:0][EM_COLUMN_BITS-1:0]    em_rows,
  input  logic [LANES+1:0][TOTAL_COLUMN_BITS-1:0] total_rows,
  input  logic [LANES-1:0][OUTER_COLUMN_BITS-1:0] outer_rows,
  output logic [LANES+1:0][ET_BITS-1:0]           et_next,
  output logic [LANES+1:0][ET_BITS-1:0]           et_current,
  output logic [LANES-1:0][EM_BITS-1:0]           em_next,
  output logic [LANES-1:0][EM_BITS-1:0]           em_current,
  output logic [LANES-1:0][RING_BITS-1:0]         ring
);

  localparam int FULL_COLUMN_BITS = 14;

  logic [LANES+1:0][TOTAL_COLUMN_BITS-1:0] total_previous;
  logic [LANES+1:0][TOTAL_COLUMN_BITS-1:0] total_before;
  logic [LANES-1:0][EM_COLUMN_BITS-1:0]    em_previous;
  logic [LANES-1:0][EM_COLUMN_BITS-1:0]    em_before;
  logic [LANES-1:0][FULL_COLUMN_BITS-1:0]  ring_first;
  logic [LANES-1:0][FULL_COLUMN_BITS-1:0]  ring_second;
  logic [LANES-1:0][RING_BITS-1:0]         ring_third;
  logic [LANES-1:0][RING_BITS-1:0]         ring_fourth;

  // 3x3 total, one column ahead of the ring for the local maximum and the EM cut
  for (genvar row = 0; row < LANES + 2; row++) begin : window_total
    always_ff @(posedge clk) begin
      total_previous[row] <= total_rows[row];
      total_before[row] <= total_previous[row];
      et_next[row] <= ET_BITS'(total_before[row]) + ET_BITS'(total_previous[row]) + ET_BITS'(total_rows[row]);
      et_current[row] <= et_next[row];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : window_lane

    // 3x3 EM, in step with the 3x3 total
    always_ff @(posedge clk) begin
      em_previous[lane] <= em_rows[lane];
      em_before[lane] <= em_previous[lane];
      em_next[lane] <= EM_BITS'(em_before[lane]) + EM_BITS'(em_previous[lane]) + EM_BITS'(em_rows[lane]);
      em_current[lane] <= em_next[lane];
    end

    // ring, accumulated over five columns
    always_ff @(posedge clk) begin
      ring_first[lane] <= FULL_COLUMN_BITS'(total_rows[lane + 1]) + FULL_COLUMN_BITS'(outer_rows[lane]);
      ring_second[lane] <= ring_first[lane] + FULL_COLUMN_BITS'(outer_rows[lane]);
      ring_third[lane] <= RING_BITS'(ring_second[lane]) + RING_BITS'(outer_rows[lane]);
      ring_fourth[lane] <= ring_third[lane] + RING_BITS'(outer_rows[lane]);
      ring[lane] <= ring_fourth[lane] + RING_BITS'(total_rows[lane + 1]) + RING_BITS'(outer_rows[lane]);
    end

  end

endmodule
