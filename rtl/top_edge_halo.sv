module top_edge_halo
  import jet_pkg::*;
(
  input  logic                    clk,
  input  logic [4*HALO_BITS-1:0]  south_in,
  input  logic [4*HALO_BITS-1:0]  north_in,
  output logic [4*HALO_BITS-1:0]  south_out,
  output logic [4*HALO_BITS-1:0]  north_out
);

  // column c waits c+1 cycles, the stream's hop count to tile column c
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [column:0][HALO_BITS-1:0] south_delay;
    logic [column:0][HALO_BITS-1:0] north_delay;

    always_ff @(posedge clk) begin
      south_delay[0] <= south_in[column*HALO_BITS +: HALO_BITS];
      north_delay[0] <= north_in[column*HALO_BITS +: HALO_BITS];
      for (int stage = 1; stage <= column; stage++) begin
        south_delay[stage] <= south_delay[stage-1];
        north_delay[stage] <= north_delay[stage-1];
      end
    end

    assign south_out[column*HALO_BITS +: HALO_BITS] = south_delay[column];
    assign north_out[column*HALO_BITS +: HALO_BITS] = north_delay[column];
  end

endmodule
