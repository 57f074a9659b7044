`timescale 1ns / 1ps

module config_reset_tb;

  import jet_pkg::LANES;

  localparam int ROWS = 4;
  localparam int COLUMNS = 4;
  localparam int ETA = ROWS * LANES;
  localparam int EXTENT = ETA + 4;
  localparam int PHI = 72;
  localparam int SECTOR = 18;
  localparam int SPAN = 22;
  localparam int SLOT = 20 * LANES;
  localparam int TOWERS = ROWS * COLUMNS * SLOT;
  localparam int CAND_LATENCY = 46;
  localparam int CROSSING_CYCLES = 25;
  localparam int FIRST_START = 120;
  localparam realtime REG_PERIOD_NS = 10.0;
  localparam int LOOP_REG_CYCLES = 20;
  localparam int RESET_REG_CYCLES = 40;
  localparam int AFTER_RESET_REG_CYCLES = 35;
  localparam int FALLS = 6;
  localparam int ROUNDS = 3;
  localparam int MIN_REPORTED = 3;
  localparam int MIN_EMPTY = 20;
  localparam realtime NEVER = 1.0e30;

  // registers, with the reset values of the cuts
  localparam logic [15:0] ET_THRESHOLD = 16'h0003;
  localparam int CUT_F = 'h80;
  localparam int CUT_G = 'h40;
  localparam int RESET_THRESHOLD = 'h40;
  localparam int LOW_THRESHOLD = 10;
  localparam int HIGH_THRESHOLD = 500;

  // the probe tower
  localparam int TOWER_ETA = 7;
  localparam int TOWER_PHI = 30;
  localparam int TOWER_HAD = 40;

  // clocks
  real reg_phase_ns = 0.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.5 clk = ~clk;

  // reg_clk rises reg_phase_ns after a rising edge of clk
  initial begin
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    #(0.5 + reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // ports
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tower_valid = 1'b0;
  logic [7:0] tower_crossing = '0;
  logic [TOWERS-1:0] tower_et = '0;
  logic [159:0] tower_halo_south = '0;
  logic [159:0] tower_halo_north = '0;
  logic [191:0] sum_in = '0;
  logic [191:0] sum_out;
  logic cand_valid;
  logic [7:0] cand_crossing;
  logic [383:0] cand_data;
  logic l1a = 1'b0;
  logic [7:0] l1a_crossing = '0;
  logic [63:0] ro_data;
  logic ro_valid;
  logic ro_last;
  logic ro_ready = 1'b1;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  jet_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .tower_valid(tower_valid),
    .tower_crossing(tower_crossing),
    .tower_et(tower_et),
    .tower_halo_south(tower_halo_south),
    .tower_halo_north(tower_halo_north),
    .sum_in(sum_in),
    .sum_out(sum_out),
    .cand_valid(cand_valid),
    .cand_crossing(cand_crossing),
    .cand_data(cand_data),
    .l1a(l1a),
    .l1a_crossing(l1a_crossing),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(ro_ready),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  int cycle = -1;
  int reg_cycle = -1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // thresholds in force, as events on the register side. An event may be in force for a crossing that starts
  // from its earliest time, and every event before it is out of force for crossings that start from its
  // required time.
  typedef struct {
    int threshold;
    realtime earliest;
    realtime required;
  } config_event_t;

  config_event_t history [$];

  function automatic void push_threshold(int threshold, realtime earliest, realtime required);
    config_event_t entry;
    entry.threshold = threshold;
    entry.earliest = earliest;
    entry.required = required;
    history.push_back(entry);
  endfunction

  function automatic bit listed(int thresholds [$], int threshold);
    foreach (thresholds[i])
      if (thresholds[i] == threshold)
        return 1;
    return 0;
  endfunction

  // a crossing that starts in the clk cycle from first to last may use any threshold returned
  function automatic void allowed_thresholds(input realtime first, input realtime last, output int thresholds [$]);
    realtime superseded;
    superseded = NEVER;
    thresholds.delete();
    for (int k = history.size() - 1; k >= 0; k--) begin
      if (history[k].earliest <= last && superseded > first)
        if (!listed(thresholds, history[k].threshold))
          thresholds.push_back(history[k].threshold);
      if (history[k].required < superseded)
        superseded = history[k].required;
    end
  endfunction

  // probe crossing, towers by extended eta x = eta + 2 and global phi
  logic [19:0] towers [EXTENT][PHI];

  function automatic int wrap(int phi);
    return (phi % PHI + PHI) % PHI;
  endfunction

  function automatic int window_sum(int x, int q, int size, bit em_only);
    int sum;
    sum = 0;
    for (int dx = -size / 2; dx <= size / 2; dx++)
      for (int dq = -size / 2; dq <= size / 2; dq++)
        if (x + dx >= 0 && x + dx < EXTENT)
          sum += int'(towers[x + dx][wrap(q + dq)][9:0]) + (em_only ? 0 : int'(towers[x + dx][wrap(q + dq)][19:10]));
    return sum;
  endfunction

  function automatic bit window_passes(int x, int q, int threshold);
    int em;
    int et;
    int ring;
    em = window_sum(x, q, 3, 1);
    et = window_sum(x, q, 3, 0);
    ring = window_sum(x, q, 5, 0) - et;
    if (!(256 * em < CUT_F * et && 256 * ring < CUT_G * et && et > threshold))
      return 0;

    // greater than the four neighbours ranked before, at least the four after
    if (!(et > window_sum(x - 1, q - 1, 3, 0) && et > window_sum(x - 1, q, 3, 0) &&
          et > window_sum(x - 1, q + 1, 3, 0) && et > window_sum(x, q - 1, 3, 0)))
      return 0;
    return et >= window_sum(x, q + 1, 3, 0) && et >= window_sum(x + 1, q - 1, 3, 0) &&
      et >= window_sum(x + 1, q, 3, 0) && et >= window_sum(x + 1, q + 1, 3, 0);
  endfunction

  // The probe has far fewer passing windows than a tile keeps, so the candidates are the best eight of the
  // whole array. More than four in one tile is refused.
  function automatic logic [383:0] reference_candidates(int threshold);
    logic [47:0] found [$];
    int in_tile [ROWS][COLUMNS];
    logic [383:0] data;
    foreach (in_tile[r, c])
      in_tile[r][c] = 0;
    for (int eta = 0; eta < ETA; eta++)
      for (int q = 0; q < PHI; q++)
        if (window_passes(eta + 2, q, threshold)) begin
          in_tile[eta / LANES][q / SECTOR]++;
          found.push_back({15'(window_sum(eta + 2, q, 3, 0)), 14'(window_sum(eta + 2, q, 3, 1)), 5'(eta), 7'(q), 7'b0});
        end
    foreach (in_tile[r, c])
      if (in_tile[r][c] > 4)
        fail($sformatf("bench: %0d windows of the probe pass in tile (%0d, %0d)", in_tile[r][c], r, c));

    // ET, then lower eta, then lower phi
    found.sort() with ({~item[47:33], item[18:7]});
    data = '0;
    for (int rank = 0; rank < 8 && rank < found.size(); rank++)
      data[48 * rank +: 48] = found[rank];
    return data;
  endfunction

  logic [383:0] reference_by_threshold [int];

  function automatic logic [383:0] expected_data(logic [7:0] number, int threshold);
    logic [383:0] data;
    if (!reference_by_threshold.exists(threshold))
      reference_by_threshold[threshold] = reference_candidates(threshold);
    data = reference_by_threshold[threshold];
    for (int rank = 0; rank < 8; rank++)
      if (data[48 * rank +: 48] != '0)
        data[48 * rank +: 7] = number[6:0];
    return data;
  endfunction

  function automatic string candidate_text(logic [47:0] word);
    return $sformatf("et %0d em %0d eta %0d phi %0d x%0d", word[47:33], word[32:19], word[18:14], word[13:7], word[6:0]);
  endfunction

  // column t of every tile column, with its halo rows
  task automatic drive_column(int t, logic [7:0] number);
    tower_valid = 1'b1;
    tower_crossing = number;
    for (int c = 0; c < COLUMNS; c++) begin
      int phi;
      phi = wrap(SECTOR * c - 2 + t);
      tower_halo_south[40 * c +: 40] = {towers[1][phi], towers[0][phi]};
      tower_halo_north[40 * c +: 40] = {towers[ETA + 3][phi], towers[ETA + 2][phi]};
      for (int r = 0; r < ROWS; r++)
        for (int lane = 0; lane < LANES; lane++)
          tower_et[(4 * r + c) * SLOT + 20 * lane +: 20] = towers[2 + LANES * r + lane][phi];
    end
  endtask

  // stream
  typedef struct {
    int start;
    realtime first;
    logic [7:0] number;
    int round;
  } crossing_t;

  crossing_t in_flight [$];
  int stream_end = 1 << 30;
  logic [7:0] next_number = 8'd0;
  int round = 0;

  // counts by kind of crossing
  int crossings_checked = 0;
  int reported_checked = 0;
  int empty_checked = 0;
  int reported_in_round [FALLS * ROUNDS + 1];
  int empty_in_round [FALLS * ROUNDS + 1];
  int wrong_in_round [FALLS * ROUNDS + 1];
  int fall_in_round [FALLS * ROUNDS + 1];
  realtime ack_in_round [FALLS * ROUNDS + 1];
  realtime reset_end_in_round [FALLS * ROUNDS + 1];

  function automatic string fall_text(int fall);
    if (fall < 0)
      return "reg_rst_n falls in the request cycle";
    if (fall == 0)
      return "reg_rst_n falls in the ack cycle";
    return $sformatf("reg_rst_n falls %0d cycle%s after the ack cycle", fall, fall > 1 ? "s" : "");
  endfunction

  function automatic string round_text(int index, realtime first);
    realtime ack_time;
    realtime reset_end_time;
    if (index == 0)
      return "before the first reset";
    ack_time = ack_in_round[index];
    reset_end_time = reset_end_in_round[index];
    if (first < ack_time)
      return $sformatf("round %0d, before the ack of %0d", index, HIGH_THRESHOLD);
    return $sformatf("round %0d, %s; %0.1f reg_clk cycles after the ack of %0d%s",
      index, fall_text(fall_in_round[index]), (first - ack_time) / REG_PERIOD_NS, HIGH_THRESHOLD,
      first >= reset_end_time ? $sformatf(", %0.1f after reg_rst_n ended", (first - reset_end_time) / REG_PERIOD_NS) : "");
  endfunction

  function automatic void judge(crossing_t crossing);
    int thresholds [$];
    bit any_reported;
    bit any_empty;
    bit matched;
    logic [383:0] expected;
    allowed_thresholds(crossing.first, crossing.first + 1.0, thresholds);
    any_reported = 0;
    any_empty = 0;
    matched = 0;
    foreach (thresholds[i]) begin
      expected = expected_data(crossing.number, thresholds[i]);
      if (expected == '0)
        any_empty = 1;
      else
        any_reported = 1;
      if (cand_data === expected)
        matched = 1;
    end
    crossings_checked++;
    if (!any_empty) begin
      reported_checked++;
      reported_in_round[crossing.round]++;
    end
    if (!any_reported) begin
      empty_checked++;
      empty_in_round[crossing.round]++;
    end

    if (cand_valid !== 1'b1 || cand_crossing !== crossing.number)
      fail($sformatf("crossing %0d from cycle %0d: cand_valid %b, cand_crossing %0d in cycle %0d", crossing.number,
        crossing.start, cand_valid, cand_crossing, cycle));
    else if (!matched) begin
      wrong_in_round[crossing.round]++;
      fail($sformatf("crossing %0d from cycle %0d (%s): rank 0 is %s, expected %s", crossing.number, crossing.start,
        round_text(crossing.round, crossing.first), cand_data[47:0] == '0 ? "empty" : candidate_text(cand_data[47:0]),
        !any_reported ? "empty" : (!any_empty ? candidate_text(expected[47:0]) : "empty or the probe window")));
    end
  endfunction

  always begin
    @(posedge clk);
    cycle = cycle + 1;
    #0.25;

    if (cycle == 20)
      rst_n = 1'b1;

    tower_valid = 1'b0;
    tower_crossing = '0;
    tower_et = '0;
    tower_halo_south = '0;
    tower_halo_north = '0;
    if (cycle >= FIRST_START && cycle < stream_end + SPAN) begin
      int column;
      column = (cycle - FIRST_START) % CROSSING_CYCLES;
      if (column == 0 && cycle < stream_end) begin
        crossing_t crossing;
        crossing.start = cycle;
        crossing.first = $realtime - 0.25;
        crossing.number = next_number;
        crossing.round = round;
        in_flight.push_back(crossing);
        next_number++;
      end
      if (column < SPAN && in_flight.size() > 0 && in_flight[$].start == cycle - column)
        drive_column(column, in_flight[$].number);
    end

    @(negedge clk);
    if (cycle >= 40) begin
      if (in_flight.size() > 0 && cycle == in_flight[0].start + CAND_LATENCY)
        judge(in_flight.pop_front());
      else if (cand_valid !== 1'b0)
        fail($sformatf("cand_valid %b in cycle %0d with no crossing due", cand_valid, cycle));
    end
  end

  // register side
  realtime reg_edge_zero = 0.0;
  int reset_from = 0;
  int reset_length = 6;

  function automatic realtime reg_edge(int k);
    return reg_edge_zero + k * REG_PERIOD_NS;
  endfunction

  always begin
    @(posedge reg_clk);
    reg_cycle = reg_cycle + 1;
    if (reg_cycle == 0)
      reg_edge_zero = $realtime;
    #(REG_PERIOD_NS / 4.0);
    reg_rst_n = !(reg_cycle >= reset_from && reg_cycle < reset_from + reset_length);
  end

  // returns in the cycle of the next reg_clk edge, a quarter period after it
  task automatic next_reg_cycle();
    @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count)
      next_reg_cycle();
  endtask

  // one transfer; returns in the cycle after the ack, with ack_edge the edge that ended the ack cycle
  task automatic transfer(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data,
                          output realtime ack_edge);
    int limit;
    next_reg_cycle();
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? data : 32'b0;
    limit = reg_cycle + 20;
    do
      @(negedge reg_clk);
    while (csr_ack !== 1'b1 && reg_cycle < limit);
    read_data = csr_rdata;
    if (csr_ack !== 1'b1)
      fail($sformatf("no csr_ack for the transfer to %h", address));
    next_reg_cycle();
    ack_edge = reg_edge(reg_cycle);
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  endtask

  task automatic write_threshold(int threshold);
    logic [31:0] read_data;
    realtime ack_edge;
    transfer(1, ET_THRESHOLD, 32'(threshold), read_data, ack_edge);
    push_threshold(threshold, ack_edge, ack_edge + LOOP_REG_CYCLES * REG_PERIOD_NS);
  endtask

  task automatic check_threshold(int threshold);
    logic [31:0] read_data;
    realtime ack_edge;
    transfer(0, ET_THRESHOLD, 32'b0, read_data, ack_edge);
    if (read_data !== 32'(threshold))
      fail($sformatf("ET_THRESHOLD reads %h after reg_rst_n, expected %h", read_data, threshold));
  endtask

  // the write of cycle R is acknowledged in R+1, and reg_rst_n falls fall cycles after R+1
  task automatic write_then_reset(int fall);
    int request_cycle;
    int release_cycle;
    realtime ack_time;
    realtime reset_end_time;
    request_cycle = reg_cycle + 1;
    reset_from = request_cycle + 1 + fall;
    reset_length = RESET_REG_CYCLES;

    next_reg_cycle();
    if (reg_cycle != request_cycle)
      fail("bench: the write did not start in the planned cycle");
    csr_req = 1'b1;
    csr_write = 1'b1;
    csr_addr = ET_THRESHOLD;
    csr_wdata = 32'(HIGH_THRESHOLD);
    @(negedge reg_clk);
    if (csr_ack !== 1'b0)
      fail($sformatf("csr_ack %b in the request cycle", csr_ack));
    next_reg_cycle();
    @(negedge reg_clk);
    if (csr_ack !== 1'b1)
      fail($sformatf("csr_ack %b in the cycle after the request, with reg_rst_n not yet acting", csr_ack));
    next_reg_cycle();
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    ack_time = reg_edge(reg_cycle);
    push_threshold(HIGH_THRESHOLD, ack_time, ack_time + LOOP_REG_CYCLES * REG_PERIOD_NS);
    ack_in_round[round] = ack_time;
    fall_in_round[round] = fall;

    // the reset acts two cycles after its fall and ends two cycles after its rise
    release_cycle = reset_from + reset_length;
    reset_end_time = reg_edge(release_cycle + 2);
    reset_end_in_round[round] = reset_end_time;
    push_threshold(RESET_THRESHOLD, reg_edge(reset_from + 2), reset_end_time + LOOP_REG_CYCLES * REG_PERIOD_NS);

    while (reg_cycle < release_cycle + 2 + AFTER_RESET_REG_CYCLES)
      next_reg_cycle();
    check_threshold(RESET_THRESHOLD);
  endtask

  // the probe passes with the low threshold alone, as one window of its own ET
  task automatic check_probe();
    logic [383:0] low;
    low = expected_data(8'd0, LOW_THRESHOLD);
    if (low[47:33] != 15'(TOWER_HAD) || low[383:48] != '0 || expected_data(8'd0, HIGH_THRESHOLD) != '0 ||
        expected_data(8'd0, RESET_THRESHOLD) != '0)
      fail($sformatf("bench: the probe gives %s with threshold %0d", candidate_text(low[47:0]), LOW_THRESHOLD));
    else
      $display("probe window: %s with threshold %0d, empty with %0d and %0d", candidate_text(low[47:0]),
        LOW_THRESHOLD, HIGH_THRESHOLD, RESET_THRESHOLD);
  endtask

  initial begin
    for (int i = 0; i <= FALLS * ROUNDS; i++) begin
      reported_in_round[i] = 0;
      empty_in_round[i] = 0;
      wrong_in_round[i] = 0;
      ack_in_round[i] = NEVER;
      reset_end_in_round[i] = NEVER;
    end
    foreach (towers[x, phi])
      towers[x][phi] = '0;
    towers[2 + TOWER_ETA][TOWER_PHI] = {10'(TOWER_HAD), 10'd0};
    push_threshold(RESET_THRESHOLD, 0.0, 0.0);
    check_probe();

    // both resets are low from time 0, rst_n until cycle 20 and reg_rst_n for six reg_clk cycles
    wait_reg_cycles(1);
    if (reg_edge_zero < 0.5 + reg_phase_ns - 0.001 || reg_edge_zero > 0.5 + reg_phase_ns + 0.001)
      fail($sformatf("bench: reg_clk rose at %0.3f ns, not %0.3f ns after clk", reg_edge_zero - 0.5, reg_phase_ns));

    wait_reg_cycles(10);
    write_threshold(LOW_THRESHOLD);

    // each fall from the cycle before the ack to four after it, and each again after a longer gap, which moves
    // the phase of the transfer loop
    for (int pass = 0; pass < ROUNDS; pass++)
      for (int fall = -1; fall < FALLS - 1; fall++) begin
        wait_reg_cycles(LOOP_REG_CYCLES + 10 + (3 * pass + fall + 1) % 7);
        round++;
        write_then_reset(fall);
        write_threshold(LOW_THRESHOLD);
      end
    wait_reg_cycles(LOOP_REG_CYCLES + 12);

    // drain
    stream_end = cycle + 1;
    while (in_flight.size() > 0)
      @(negedge clk);
    repeat (60)
      @(negedge clk);

    // every round reports the window again after its reset
    for (int i = 0; i <= FALLS * ROUNDS; i++) begin
      if (i > 0 && empty_in_round[i] < MIN_EMPTY)
        fail($sformatf("bench: round %0d checked %0d crossings that must be empty", i, empty_in_round[i]));
      if (reported_in_round[i] < MIN_REPORTED)
        fail($sformatf("bench: round %0d checked %0d crossings that must report the window", i, reported_in_round[i]));
    end

    for (int i = 1; i <= FALLS * ROUNDS; i++)
      if (wrong_in_round[i] > 0)
        $display("round %0d, %s: %0d crossings wrong", i, fall_text(fall_in_round[i]), wrong_in_round[i]);
    $display("checked %0d crossings: %0d must report the window, %0d must be empty; LANES %0d, reg_clk %0.1f ns after clk",
      crossings_checked, reported_checked, empty_checked, LANES, reg_phase_ns);
    if (errors == 0) begin
      $display("CONFIG RESET PASS: %0d crossings checked", crossings_checked);
      $finish;
    end else begin
      $display("CONFIG RESET FAIL: %0d errors in %0d crossings checked", errors, crossings_checked);
      $fatal(1, "config reset bench failed");
    end
  end

  initial begin
    #2.0e5;
    $display("CONFIG RESET FAIL: watchdog");
    $fatal(1, "config reset bench timed out");
  end

endmodule
