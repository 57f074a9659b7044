`timescale 1ns / 1ps

module fourstate_tb;

  import jet_pkg::*;

  localparam int TOWER_WIDTH = 16 * COLUMN_BITS;
  localparam int COLUMNS = 22;
  localparam int CROSSING_CYCLES = 25;
  localparam int CAND_LATENCY = 46;
  localparam int RESET_CYCLES = 4;
  localparam int PACKET_WORDS = 7;
  localparam logic [31:0] ID_VALUE = 32'h4A45_5401;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CNT_CROSSINGS = 16'h0010;
  localparam logic [7:0] FIRST_CROSSING = 8'd5;
  localparam int REPORT_LIMIT = 20;

  // clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      reg_clk = ~reg_clk;
      #5.0;
    end
  end

  // ports
  logic                     rst_n = 1'b1;
  logic                     reg_rst_n = 1'b1;
  logic                     tower_valid = 1'b0;
  logic [7:0]               tower_crossing = '0;
  logic [TOWER_WIDTH-1:0]   tower_et = '0;
  logic [4*HALO_BITS-1:0]   tower_halo_south = '0;
  logic [4*HALO_BITS-1:0]   tower_halo_north = '0;
  logic [4*SUM_BITS-1:0]    sum_in = 'x;
  logic [4*SUM_BITS-1:0]    sum_out;
  logic                     cand_valid;
  logic [7:0]               cand_crossing;
  logic [383:0]             cand_data;
  logic                     l1a = 1'b0;
  logic [7:0]               l1a_crossing = '0;
  logic [63:0]              ro_data;
  logic                     ro_valid;
  logic                     ro_last;
  logic                     ro_ready = 1'b1;
  logic                     csr_req = 1'b0;
  logic                     csr_write = 1'b0;
  logic [15:0]              csr_addr = '0;
  logic [31:0]              csr_wdata = '0;
  logic                     csr_ack;
  logic [31:0]              csr_rdata;
  logic                     scan_en = 1'b0;
  logic                     test_mode = 1'b0;
  logic [35:0]              scan_in = '0;
  logic [35:0]              scan_out;

  jet_array dut (.*);

  // unknown outputs
  bit check_core = 1'b0;
  bit check_sum = 1'b0;
  bit check_register = 1'b0;
  int unknown_samples = 0;
  int errors = 0;
  string phase = "idle";

  task automatic note_unknown(input string name, input bit unknown);
    if (unknown) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("%t: %s is unknown (%s)", $realtime, name, phase);
      end
    end
  endtask

  always @(negedge clk) begin
    if (check_core) begin
      note_unknown("cand_valid", $isunknown(cand_valid));
      note_unknown("cand_crossing", $isunknown(cand_crossing));
      note_unknown("cand_data", $isunknown(cand_data));
      note_unknown("ro_valid", $isunknown(ro_valid));
      note_unknown("ro_last", $isunknown(ro_last));
      note_unknown("ro_data", $isunknown(ro_data));
      note_unknown("scan_out", $isunknown(scan_out));
    end
    if (check_sum) begin
      note_unknown("sum_out", $isunknown(sum_out));
    end
    if (check_register) begin
      note_unknown("csr_ack", $isunknown(csr_ack));
      note_unknown("csr_rdata", $isunknown(csr_rdata));
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("%t: error: %s", $realtime, message);
  endtask

  // event counts, so that a run in which nothing moves does not pass
  int candidate_sets = 0;
  int candidates_found = 0;
  int packet_words = 0;
  int packet_lasts = 0;
  logic [63:0] header_word = '0;

  always @(posedge clk) begin
    if (cand_valid === 1'b1) begin
      candidate_sets++;
      if (cand_data[47:0] != '0) begin
        candidates_found++;
      end
    end
    if (ro_valid === 1'b1 && ro_ready === 1'b1) begin
      if (packet_words == 0) begin
        header_word = ro_data;
      end
      packet_words++;
      if (ro_last === 1'b1) begin
        packet_lasts++;
      end
    end
  end

  // sum bus, known from the end of the core reset and checked four edges later
  bit drive_sum = 1'b0;
  int sum_count = 0;

  always @(negedge clk) begin
    if (drive_sum) begin
      sum_in = {6 {32'($urandom)}};
      sum_count++;
      if (sum_count == 5) begin
        check_sum = 1'b1;
      end
    end
  end

  // register port
  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    bit acknowledged = 1'b0;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = address;
    for (int cycle = 0; cycle < 16 && !acknowledged; cycle++) begin
      @(posedge reg_clk);
      if (csr_ack === 1'b1) begin
        acknowledged = 1'b1;
        data = csr_rdata;
      end
    end
    @(negedge reg_clk);
    csr_req = 1'b0;
    if (!acknowledged) begin
      fail($sformatf("read of 0x%04h not acknowledged", address));
      data = 'x;
    end
  endtask

  // crossings
  function automatic logic [TOWER_WIDTH-1:0] column_towers(input int column, input int crossing);
    logic [TOWER_WIDTH-1:0] towers;
    for (int tower = 0; tower < 16 * LANES; tower++) begin
      towers[tower*TOWER_BITS +: TOWER_BITS] = TOWER_BITS'($urandom_range(0, 3));
    end
    // one hadronic peak in tile (1, 1), lane 2, local phi 8
    if (column == 10) begin
      towers[(4 * 1 + 1) * COLUMN_BITS + 2 * TOWER_BITS +: TOWER_BITS] = {10'(200 + crossing), 10'd20};
    end
    return towers;
  endfunction

  task automatic send_crossing(input logic [7:0] crossing);
    for (int column = 0; column < CROSSING_CYCLES; column++) begin
      @(negedge clk);
      tower_valid = (column < COLUMNS);
      tower_crossing = crossing;
      tower_et = (column < COLUMNS) ? column_towers(column, crossing) : '0;
      tower_halo_south = {4 * HALO_BITS / 8 {8'($urandom_range(0, 3))}};
      tower_halo_north = {4 * HALO_BITS / 8 {8'($urandom_range(0, 3))}};
    end
  endtask

  // sequence
  logic [31:0] read_data;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("four-state run: X start, both resets at %0d cycles of their clocks", RESET_CYCLES);
    repeat (8) @(negedge clk);
    if (!$isunknown({cand_valid, ro_valid, csr_ack})) begin
      fail("control outputs are known before reset, so the start is not unknown");
    end

    phase = "resets";
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    // each synchroniser releases its reset two cycles after the input
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        drive_sum = 1'b1;
        repeat (3) @(negedge clk);
        check_core = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (3) @(negedge reg_clk);
        check_register = 1'b1;
      end
    join

    phase = "after reset";
    repeat (16) @(negedge clk);

    phase = "register read";
    register_read(ADDR_ID, read_data);
    if (read_data !== ID_VALUE) begin
      fail($sformatf("ID reads %h", read_data));
    end

    phase = "crossings";
    send_crossing(FIRST_CROSSING);
    send_crossing(FIRST_CROSSING + 8'd1);
    repeat (CAND_LATENCY - CROSSING_CYCLES + 4) @(negedge clk);

    phase = "accept";
    l1a = 1'b1;
    l1a_crossing = FIRST_CROSSING;
    @(negedge clk);
    l1a = 1'b0;
    repeat (24) @(negedge clk);

    phase = "counter read";
    register_read(ADDR_CNT_CROSSINGS, read_data);
    repeat (8) @(negedge clk);

    if (candidate_sets != 2 || candidates_found != 2) begin
      fail($sformatf("%0d candidate sets, %0d with a candidate, expected 2 and 2", candidate_sets, candidates_found));
    end
    if (packet_words != PACKET_WORDS || packet_lasts != 1) begin
      fail($sformatf("readout sent %0d words and %0d last flags, expected %0d and 1",
                     packet_words, packet_lasts, PACKET_WORDS));
    end
    if (header_word[7:0] !== FIRST_CROSSING || header_word[8] !== 1'b0) begin
      fail($sformatf("readout header %h", header_word));
    end
    if (!check_sum) begin
      fail("sum_out was never checked");
    end

    $display("four-state run: %0d candidate sets, %0d readout words, %0d unknown output samples",
             candidate_sets, packet_words, unknown_samples);
    if (errors == 0 && unknown_samples == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors, %0d unknown output samples", errors, unknown_samples);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("FOURSTATE FAIL: watchdog at %t", $realtime);
    $finish;
  end

endmodule
