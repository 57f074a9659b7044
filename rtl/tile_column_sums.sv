module tile_column_sums
  import jet_pkg::*;
(
  input  logic                                    clk,
  input  logic [COLUMN_BITS-1:0]                  own_column,
  input  logic [HALO_BITS-1:0]                    halo_north_in,
  input  logic [HALO_BITS-1:0]                    halo_south_in,
  output logic [LANES-1:0][EM_COLUMN_BITS-1:0]    em_rows,
  output logic [LANES+1:0][TOTAL_COLUMN_BITS-1:0] total_rows,
  output logic [LANES-1:0][OUTER_COLUMN_BITS-1:0] outer_rows
);

  localparam int ROWS = LANES + 4;

  logic [COLUMN_BITS-1:0]              own_delayed;
  logic [HALO_BITS-1:0]                north;
  logic [HALO_BITS-1:0]                south;
  logic [ROWS-1:0][TOWER_BITS-1:0]     column;
  logic [ROWS-1:0][ENERGY_BITS-1:0]    em;
  logic [ROWS-1:0][ENERGY_BITS-1:0]    had;

  // halo and own column registers
  // the own column waits one cycle because the neighbours send their halo from their input register
  always_ff @(posedge clk) begin
    own_delayed <= own_column;
    north <= halo_north_in;
    south <= halo_south_in;
  end

  // row r holds eta r-2
  assign column = {north, own_delayed, south};

  for (genvar row = 0; row < ROWS; row++) begin : tower
    assign em[row] = column[row][ENERGY_BITS-1:0];
    assign had[row] = column[row][TOWER_BITS-1:ENERGY_BITS];
  end

  // each sum adds its towers in one tree, so no tower total is chained in front of it
  for (genvar centre = 0; centre < LANES + 2; centre++) begin : three_row_total
    always_ff @(posedge clk) begin
      total_rows[centre] <= TOTAL_COLUMN_BITS'(em[centre]) + TOTAL_COLUMN_BITS'(had[centre])
                          + TOTAL_COLUMN_BITS'(em[centre + 1]) + TOTAL_COLUMN_BITS'(had[centre + 1])
                          + TOTAL_COLUMN_BITS'(em[centre + 2]) + TOTAL_COLUMN_BITS'(had[centre + 2]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : own_lane
    always_ff @(posedge clk) begin
      em_rows[lane] <= EM_COLUMN_BITS'(em[lane + 1]) + EM_COLUMN_BITS'(em[lane + 2]) + EM_COLUMN_BITS'(em[lane + 3]);
      outer_rows[lane] <= OUTER_COLUMN_BITS'(em[lane]) + OUTER_COLUMN_BITS'(had[lane])
                        + OUTER_COLUMN_BITS'(em[lane + 4]) + OUTER_COLUMN_BITS'(had[lane + 4]);
    end
  end

endmodule
