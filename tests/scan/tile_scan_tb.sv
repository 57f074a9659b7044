`timescale 1ns / 1ps

module tile_scan_tb;

  import jet_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int AFTER_RESET_CYCLES = 32;

  wire                      clk;
  logic                     scan_en = 1'b1;
  wire  [7:0]               scan_in;
  wire  [7:0]               scan_out;
  logic [CFG_BITS-1:0]      cfg_in = '0;
  wire  [CFG_BITS-1:0]      cfg_out;
  wire  [STREAM_BITS-1:0]   tower_out;
  wire                      tower_valid_out;
  wire  [CROSSING_BITS-1:0] tower_crossing_out;
  wire  [SUM_BITS-1:0]      sum_out;
  wire  [LIST_BITS-1:0]     list_out;
  wire                      list_valid_out;
  wire  [CROSSING_BITS-1:0] list_crossing_out;
  wire  [HALO_BITS-1:0]     halo_north_out;
  wire  [HALO_BITS-1:0]     halo_south_out;
  int                       errors = 0;

  jet_tile dut (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in('0),
    .tower_valid_in(1'b0),
    .tower_crossing_in('0),
    .tower_out(tower_out),
    .tower_valid_out(tower_valid_out),
    .tower_crossing_out(tower_crossing_out),
    .sum_in('0),
    .sum_out(sum_out),
    .cfg_in(cfg_in),
    .cfg_out(cfg_out),
    .list_in('0),
    .list_valid_in(1'b0),
    .list_out(list_out),
    .list_valid_out(list_valid_out),
    .list_crossing_out(list_crossing_out),
    .halo_north_in('0),
    .halo_north_out(halo_north_out),
    .halo_south_in('0),
    .halo_south_out(halo_south_out),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(
    .CHAINS(8)
  ) check (
    .first_clock(clk),
    .second_clock(),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    check.shift_chains();
    check.count_flops();

    // leave shift through the reset bit of the configuration word
    scan_en = 1'b0;
    cfg_in[CFG_RESET_BIT] = 1'b1;
    check.tick(1'b1, 1'b0, RESET_CYCLES);
    cfg_in[CFG_RESET_BIT] = 1'b0;
    check.tick(1'b1, 1'b0, 1);
    for (int cycle = 0; cycle < AFTER_RESET_CYCLES; cycle++) begin
      if (list_valid_out !== 1'b0) begin
        errors++;
        $display("error: list_valid_out is %b %0d cycles after the reset", list_valid_out, cycle);
      end
      check.tick(1'b1, 1'b0, 1);
    end
    $display("after shift: tile reset %0d cycles, list_valid_out checked for %0d cycles", RESET_CYCLES,
             AFTER_RESET_CYCLES);
    check.finish(errors);
    $finish;
  end

endmodule
