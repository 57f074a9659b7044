module tile_stream_forward
  import jet_pkg::*;
(
  input  logic                     clk,
  input  logic [STREAM_BITS-1:0]   tower_in,
  input  logic                     tower_valid_in,
  input  logic [CROSSING_BITS-1:0] tower_crossing_in,
  input  logic [SUM_BITS-1:0]      sum_in,
  input  logic [CFG_BITS-1:0]      cfg_in,
  output logic [STREAM_BITS-1:0]   tower_out,
  output logic                     tower_valid_out,
  output logic [CROSSING_BITS-1:0] tower_crossing_out,
  output logic [SUM_BITS-1:0]      sum_out,
  output logic [CFG_BITS-1:0]      cfg_out,
  output logic [COLUMN_BITS-1:0]   own_column,
  output logic [HALO_BITS-1:0]     halo_north_out,
  output logic [HALO_BITS-1:0]     halo_south_out
);

  localparam int FORWARD_BITS = STREAM_BITS - COLUMN_BITS;

  logic [FORWARD_BITS-1:0] forward;

  always_ff @(posedge clk) begin
    own_column <= tower_in[COLUMN_BITS-1:0];
    forward <= tower_in[STREAM_BITS-1:COLUMN_BITS];
    tower_valid_out <= tower_valid_in;
    tower_crossing_out <= tower_crossing_in;
    sum_out <= sum_in;
    cfg_out <= cfg_in;
  end

  // slot 3 leaves empty
  assign tower_out = {{COLUMN_BITS{1'b0}}, forward};

  assign halo_south_out = own_column[HALO_BITS-1:0];
  assign halo_north_out = own_column[COLUMN_BITS-1:COLUMN_BITS-HALO_BITS];

endmodule
