module cuts_adjacent
  import jet_pkg::*;
(
  input logic                            clk,
  input logic [LANES+1:0][ET_BITS-1:0]   et_next,
  input logic [LANES+1:0][ET_BITS-1:0]   et_current,
  input logic [LANES-1:0][EM_BITS-1:0]   em_next,
  input logic [LANES-1:0][EM_BITS-1:0]   em_current,
  input logic [LANES-1:0][RING_BITS-1:0] ring,
  input logic [CUT_BITS-1:0]             f,
  input logic [CUT_BITS-1:0]             g,
  input logic [THRESHOLD_BITS-1:0]       threshold,
  input logic                            window_valid,
  input logic                            window_first
);

  logic [LANES-1:0]               window_pass;
  logic [LANES-1:0][ET_BITS-1:0]  window_et;
  logic [LANES-1:0][EM_BITS-1:0]  window_em;
  logic [LANE_PAIRS-1:0]          lane_above;
  logic [PHI_BITS-1:0]            window_phi;

  tile_cuts cuts (.*);

  // the design starts from any state, so only this flag has an initial value
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  // adjacent lanes
  for (genvar lane = 0; lane + 1 < LANES; lane++) begin : pair
    always_comb begin
      if (clocked) begin
        no_adjacent_pass: assert (!(window_pass[lane] && window_pass[lane + 1]));
      end
    end
  end

endmodule
