`timescale 1ns / 1ps

module array_scan_tb;

  import jet_pkg::*;
  import scan_shift_pkg::*;

  localparam int CHAINS = 36;
  localparam int ROW_CHAINS = 32;
  localparam int SEGMENTS = 8;
  localparam logic [CHAINS-1:0] REGISTER_CHAINS = 36'h8_0000_0000;
  localparam int RESET_CYCLES = 4;
  localparam int AFTER_RESET_CYCLES = 64;

  wire                      clk;
  wire                      reg_clk;
  logic                     rst_n = 1'b1;
  logic                     reg_rst_n = 1'b1;
  logic                     scan_en = 1'b1;
  logic                     test_mode = 1'b1;
  wire  [CHAINS-1:0]        scan_in;
  wire  [CHAINS-1:0]        scan_out;
  wire  [4*SUM_BITS-1:0]    sum_out;
  wire                      cand_valid;
  wire  [CROSSING_BITS-1:0] cand_crossing;
  wire  [383:0]             cand_data;
  wire  [63:0]              ro_data;
  wire                      ro_valid;
  wire                      ro_last;
  wire                      csr_ack;
  wire  [31:0]              csr_rdata;
  int                       errors = 0;

  jet_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .tower_valid(1'b0),
    .tower_crossing('0),
    .tower_et('0),
    .tower_halo_south('0),
    .tower_halo_north('0),
    .sum_in('0),
    .sum_out(sum_out),
    .cand_valid(cand_valid),
    .cand_crossing(cand_crossing),
    .cand_data(cand_data),
    .l1a(1'b0),
    .l1a_crossing('0),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(1'b1),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr('0),
    .csr_wdata('0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(
    .CHAINS(CHAINS),
    .SECOND_CLOCK_CHAINS(REGISTER_CHAINS)
  ) check (
    .first_clock(clk),
    .second_clock(reg_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // segment outputs of the tiles, recorded while the core clock shifts
  wire [7:0] tile_scan_out [4][4];

  assign tile_scan_out[0][0] = dut.u_tile_0_0.scan_out;
  assign tile_scan_out[0][1] = dut.u_tile_0_1.scan_out;
  assign tile_scan_out[0][2] = dut.u_tile_0_2.scan_out;
  assign tile_scan_out[0][3] = dut.u_tile_0_3.scan_out;
  assign tile_scan_out[1][0] = dut.u_tile_1_0.scan_out;
  assign tile_scan_out[1][1] = dut.u_tile_1_1.scan_out;
  assign tile_scan_out[1][2] = dut.u_tile_1_2.scan_out;
  assign tile_scan_out[1][3] = dut.u_tile_1_3.scan_out;
  assign tile_scan_out[2][0] = dut.u_tile_2_0.scan_out;
  assign tile_scan_out[2][1] = dut.u_tile_2_1.scan_out;
  assign tile_scan_out[2][2] = dut.u_tile_2_2.scan_out;
  assign tile_scan_out[2][3] = dut.u_tile_2_3.scan_out;
  assign tile_scan_out[3][0] = dut.u_tile_3_0.scan_out;
  assign tile_scan_out[3][1] = dut.u_tile_3_1.scan_out;
  assign tile_scan_out[3][2] = dut.u_tile_3_2.scan_out;
  assign tile_scan_out[3][3] = dut.u_tile_3_3.scan_out;

  bit recording = 1'b0;
  int core_edges = 0;
  logic [MAX_CYCLES-1:0] tile_history [4][4][SEGMENTS];

  always @(posedge clk) begin
    if (recording) begin
      core_edges++;
    end
  end

  always @(negedge clk) begin
    if (recording && core_edges < MAX_CYCLES) begin
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          for (int segment = 0; segment < SEGMENTS; segment++) begin
            tile_history[row][column][segment][core_edges] = tile_scan_out[row][column][segment];
          end
        end
      end
    end
  end

  function automatic bit tile_pattern_out(input int row, input int column, input int segment, input int delay);
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      if (delay + bit_index >= MAX_CYCLES ||
          tile_history[row][column][segment][delay+bit_index] !== (check.pattern[8*row+segment][bit_index] ^ delay[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Row r, chain k runs through segment k of tiles (r, 0) to (r, 3) in turn,
  // so its pattern leaves tile (r, c) after c + 1 segments.
  task automatic check_row_chains();
    int segment_length;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      if (!$value$plusargs($sformatf("tile_segment%0d=%%d", segment), segment_length)) begin
        errors++;
        $display("error: no +tile_segment%0d length from the tile run", segment);
        continue;
      end
      for (int row = 0; row < 4; row++) begin
        if (check.length[8*row+segment] != 4 * segment_length) begin
          errors++;
          $display("error: scan chain %0d has %0d flops, four tile segments of %0d make %0d", 8 * row + segment,
                   check.length[8*row+segment], segment_length, 4 * segment_length);
        end
        for (int column = 0; column < 4; column++) begin
          if (!tile_pattern_out(row, column, segment, (column + 1) * segment_length)) begin
            errors++;
            $display("error: the pattern of scan chain %0d does not leave tile (%0d, %0d) segment %0d after %0d flops",
                     8 * row + segment, row, column, segment, (column + 1) * segment_length);
          end
        end
      end
    end
    $display("scan route: row chains checked at the segment outputs of all 16 tiles");
  endtask

  task automatic check_outputs(input int cycle);
    if ({cand_valid, cand_crossing, cand_data, ro_valid, ro_last, ro_data, csr_ack, csr_rdata} !== '0) begin
      errors++;
      if (errors > 4) begin
        return;
      end
      $display("error: %0d cycles after the resets: cand_valid %b cand_crossing %h ro_valid %b ro_last %b csr_ack %b",
               cycle, cand_valid, cand_crossing, ro_valid, ro_last, csr_ack);
      $display("       cand_data %h", cand_data);
      $display("       ro_data %h csr_rdata %h", ro_data, csr_rdata);
    end
  endtask

  initial begin
    recording = 1'b1;
    check.shift_chains();
    recording = 1'b0;
    check.count_flops();
    check_row_chains();

    // Leave test mode: both resets are asserted ahead of the fall of
    // test_mode and held for their minimum lengths after it.
    scan_en = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    check.tick(1'b1, 1'b1, 1);
    test_mode = 1'b0;
    check.tick(1'b1, 1'b1, RESET_CYCLES);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (int cycle = 0; cycle < AFTER_RESET_CYCLES; cycle++) begin
      check.tick(1'b1, 1'b1, 1);
      check_outputs(cycle);
    end
    $display("after shift: both resets %0d cycles past the fall of test_mode, outputs checked for %0d cycles",
             RESET_CYCLES, AFTER_RESET_CYCLES);
    check.finish(errors);
    $finish;
  end

endmodule
