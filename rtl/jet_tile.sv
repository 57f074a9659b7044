module jet_tile
  import jet_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [STREAM_BITS-1:0]   tower_in,
  input  logic                     tower_valid_in,
  input  logic [CROSSING_BITS-1:0] tower_crossing_in,
  output logic [STREAM_BITS-1:0]   tower_out,
  output logic                     tower_valid_out,
  output logic [CROSSING_BITS-1:0] tower_crossing_out,
  input  logic [SUM_BITS-1:0]      sum_in,
  output logic [SUM_BITS-1:0]      sum_out,
  input  logic [CFG_BITS-1:0]      cfg_in,
  output logic [CFG_BITS-1:0]      cfg_out,
  input  logic [LIST_BITS-1:0]     list_in,
  input  logic                     list_valid_in,
  output logic [LIST_BITS-1:0]     list_out,
  output logic                     list_valid_out,
  output logic [CROSSING_BITS-1:0] list_crossing_out,
  input  logic [HALO_BITS-1:0]     halo_north_in,
  output logic [HALO_BITS-1:0]     halo_north_out,
  input  logic [HALO_BITS-1:0]     halo_south_in,
  output logic [HALO_BITS-1:0]     halo_south_out,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  logic                                    reset;
  logic [COLUMN_BITS-1:0]                  own_column;
  logic                                    window_valid;
  logic                                    window_first;
  logic                                    sort_first;
  logic                                    kept_last;
  logic [CUT_BITS-1:0]                     f;
  logic [CUT_BITS-1:0]                     g;
  logic [THRESHOLD_BITS-1:0]               threshold;
  logic [CROSSING_BITS-1:0]                crossing;
  logic                                    malformed;
  logic [LANES-1:0][EM_COLUMN_BITS-1:0]    em_rows;
  logic [LANES+1:0][TOTAL_COLUMN_BITS-1:0] total_rows;
  logic [LANES-1:0][OUTER_COLUMN_BITS-1:0] outer_rows;
  logic [LANES+1:0][ET_BITS-1:0]           et_next;
  logic [LANES+1:0][ET_BITS-1:0]           et_current;
  logic [LANES-1:0][EM_BITS-1:0]           em_next;
  logic [LANES-1:0][EM_BITS-1:0]           em_current;
  logic [LANES-1:0][RING_BITS-1:0]         ring;
  logic [LANES-1:0]                        window_pass;
  logic [LANES-1:0][ET_BITS-1:0]           window_et;
  logic [LANES-1:0][EM_BITS-1:0]           window_em;
  logic [LANE_PAIRS-1:0]                   lane_above;
  logic [PHI_BITS-1:0]                     window_phi;
  logic [LIST_BITS-1:0]                    held_list;
  logic                                    held_valid;
  logic [CROSSING_BITS-1:0]                held_crossing;
  logic                                    release_held;

  // chains are stitched in the layout
  assign scan_out = '0;

  tile_stream_forward stream (
    .clk(clk),
    .tower_in(tower_in),
    .tower_valid_in(tower_valid_in),
    .tower_crossing_in(tower_crossing_in),
    .sum_in(sum_in),
    .cfg_in(cfg_in),
    .tower_out(tower_out),
    .tower_valid_out(tower_valid_out),
    .tower_crossing_out(tower_crossing_out),
    .sum_out(sum_out),
    .cfg_out(cfg_out),
    .own_column(own_column),
    .halo_north_out(halo_north_out),
    .halo_south_out(halo_south_out)
  );

  tile_control control (
    .clk(clk),
    .scan_en(scan_en),
    .tower_valid(tower_valid_out),
    .tower_crossing(tower_crossing_out),
    .cfg(cfg_out),
    .reset(reset),
    .window_valid(window_valid),
    .window_first(window_first),
    .sort_first(sort_first),
    .kept_last(kept_last),
    .f(f),
    .g(g),
    .threshold(threshold),
    .crossing(crossing),
    .malformed(malformed)
  );

  tile_column_sums column_sums (
    .clk(clk),
    .own_column(own_column),
    .halo_north_in(halo_north_in),
    .halo_south_in(halo_south_in),
    .em_rows(em_rows),
    .total_rows(total_rows),
    .outer_rows(outer_rows)
  );

  tile_window_sums window_sums (
    .clk(clk),
    .em_rows(em_rows),
    .total_rows(total_rows),
    .outer_rows(outer_rows),
    .et_next(et_next),
    .et_current(et_current),
    .em_next(em_next),
    .em_current(em_current),
    .ring(ring)
  );

  tile_cuts cuts (
    .clk(clk),
    .et_next(et_next),
    .et_current(et_current),
    .em_next(em_next),
    .em_current(em_current),
    .ring(ring),
    .f(f),
    .g(g),
    .threshold(threshold),
    .window_valid(window_valid),
    .window_first(window_first),
    .window_pass(window_pass),
    .window_et(window_et),
    .window_em(window_em),
    .lane_above(lane_above),
    .window_phi(window_phi)
  );

  tile_local_sort local_sort (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .window_pass(window_pass),
    .window_et(window_et),
    .window_em(window_em),
    .lane_above(lane_above),
    .window_phi(window_phi),
    .sort_first(sort_first),
    .kept_last(kept_last),
    .malformed(malformed),
    .crossing(crossing),
    .release_held(release_held),
    .held_list(held_list),
    .held_valid(held_valid),
    .held_crossing(held_crossing)
  );

  tile_list_merge list_merge (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .list_in(list_in),
    .list_valid_in(list_valid_in),
    .held_list(held_list),
    .held_valid(held_valid),
    .held_crossing(held_crossing),
    .release_held(release_held),
    .list_out(list_out),
    .list_valid_out(list_valid_out),
    .list_crossing_out(list_crossing_out)
  );

endmodule
