module jet_array_tb;

  import jet_tb_pkg::*;

  localparam int CAND_LATENCY = 46;
  localparam int LOOP_REG_CYCLES = 20;
  localparam int SNAPSHOT_REG_CYCLES = 12;
  localparam int HEADER_LATENCY = 8;
  localparam int QUEUE_LATENCY = HEADER_LATENCY - 1;
  localparam int NEVER_CYCLE = 1 << 30;
  localparam logic [31:0] ID_VALUE = 32'h4A45_5401;
  localparam int MAX_OPTIONS = 6;
  localparam int MAX_LINES = 4096;
  localparam int MAX_EXPECT = 512;
  localparam realtime NEVER = 1.0e30;

  // counters, in register order from 0x0010
  localparam int CNT_CROSSINGS = 0;
  localparam int CNT_MALFORMED = 1;
  localparam int CNT_MISSING = 2;
  localparam int CNT_ACCEPTS = 3;
  localparam int CNT_DROPPED = 4;
  localparam int CNT_STALE = 5;

  // event states
  localparam int CERTAIN = 0;
  localparam int POSSIBLE = 1;
  localparam int VOID = 2;

  // clocks
  real period_ns = 1.0;
  real reg_period_ns = 10.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the register clock keeps a phase of 0.87 ns after the core clock
  initial begin
    #(3.37);
    forever begin
      reg_clk = ~reg_clk;
      #(reg_period_ns / 2.0);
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

  // core clock state
  int cyc = -1;
  realtime cycle_time = 0.0;
  bit core_live = 0;
  bit core_was_acting = 0;
  bit rst_ring [4] = '{0, 0, 0, 0};
  bit test_ring [4] = '{0, 0, 0, 0};
  bit test_mode_next = 0;
  int core_reset_from = 0;
  int core_reset_cycles = 20;
  int last_core_release = -1;

  // stimulus schedule
  beat_t stim_at [int];
  logic [7:0] accept_at [int];
  beat_t cur_beat;
  bit idle_noise = 0;
  bit cur_l1a = 0;
  logic [7:0] cur_l1a_crossing = '0;
  bit cur_ready = 1;
  int ready_mode = 0;
  int ready_high_percent = 50;
  int accept_rate = 0;
  logic [191:0] sum_ring [8];

  // reference crossing detector
  bit prev_valid = 0;
  int cur_rec = -1;
  int rec_count = 0;
  int rec_start [8];
  realtime rec_time [8];
  logic [7:0] rec_number [8];
  beat_t rec_beats [8][SPAN];
  bit rec_ok [8];
  bit rec_optional [8];
  int rec_options [8];
  cuts_t rec_cuts [8][MAX_OPTIONS];
  logic [383:0] rec_expect [8][MAX_OPTIONS];
  int due [$];
  bit have_start = 0;
  int last_start = 0;
  logic [7:0] last_number = '0;
  int missing_step = 1;
  int crossings_checked = 0;
  int crossings_open = 0;
  int candidates_seen = 0;
  logic [7:0] last_written = '0;
  bit any_written = 0;

  // candidate outputs
  logic [7:0] held_crossing = '0;
  logic [383:0] held_data = '0;
  int last_cand_cycle = -1;
  int cand_seen = 0;
  int max_interval = 0;
  int max_latency = 0;

  // written flags of the capture buffer
  bit written [256];
  logic [383:0] stored [256];
  int written_at [256];
  int cleared_at [256];

  // readout
  typedef struct {
    int accept_cycle;
    realtime accept_time;
    logic [7:0] crossing;
    bit clear_at_accept;
    logic [383:0] content;
    int first_event;
    bit may_drop;
    int deadline;
    int event_accept;
    int event_drop;
    int event_stale;
  } pending_t;

  pending_t pending [$];
  pending_t packet;
  bit packet_active = 0;
  bit packet_stale = 0;
  int word_index = 0;
  int read_free_from = 0;
  int write_cycles [$];
  bit gap_check = 0;
  bit prev_ro_valid = 0;
  bit prev_ro_last = 0;
  logic [63:0] prev_ro_data = '0;
  bit prev_ready = 0;
  bit prev_took_inner = 0;
  int ro_idle = 0;
  int packets_seen = 0;
  int stale_seen = 0;
  bit directed_stale [int];
  int directed_seen = 0;
  int burst_first = -1;
  int burst_last = -1;
  int burst_packets = 0;
  int burst_headers [$];
  logic [5:0] header_parity = '0;
  int header_at [int];
  int parity_seen [6][2] = '{default: '{default: 0}};
  int header_bit_seen [2][2] = '{default: '{default: 0}};
  bit ready_plan [int];

  // counter events
  typedef struct {
    int counter;
    realtime tmin;
    realtime tmax;
    int state;
    int epoch;
  } count_event_t;

  count_event_t events [$];
  int epoch = 0;
  realtime reset_start [int];
  realtime reset_end [int];

  // register side
  int reg_cyc = -1;
  realtime reg_time = 0.0;
  bit reg_live = 0;
  bit reg_was_acting = 0;
  bit reg_rst_ring [4] = '{0, 0, 0, 0};
  bit reg_test_ring [4] = '{0, 0, 0, 0};
  int reg_reset_from = 0;
  int reg_reset_cycles = 6;
  realtime reg_reset_end_time = 0.0;
  cuts_t reg_cuts;

  typedef struct {
    int id;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    int at;
  } csr_request_t;

  csr_request_t csr_queue [$];
  csr_request_t csr_current;
  bit csr_busy = 0;
  int csr_ids = 0;
  logic [31:0] csr_results [int];
  bit cur_req = 0;
  bit prev_req = 0;
  bit prev_ack = 0;
  int csr_done = 0;

  // states of the cut registers, each in force from its earliest time until a later state's required time has passed
  typedef struct {
    cuts_t cuts;
    realtime earliest;
    realtime required;
  } cfg_event_t;

  cfg_event_t cfg_history [$];
  int reg_reset_event = -1;

  // vectors
  bit vec_active = 0;
  int vec_base = 0;
  int vec_lines = 0;
  int vec_count = 0;
  int vec_due [int];
  logic [TOWERS+335:0] vec_stim [MAX_LINES];
  logic [391:0] vec_expect [MAX_EXPECT];
  logic [31:0] vec_cycles [MAX_EXPECT];
  logic [31:0] vec_config [3];

  string test_name = "workload";
  int seed = 1;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cyc, text);
  endfunction

  // resets, held inactive by test_mode

  function automatic bit core_acting(int x);
    if (x - 2 < 0)
      return 1;
    return !rst_ring[(x - 2) & 3] && !test_ring[x & 3];
  endfunction

  function automatic bit reg_acting(int k);
    if (k - 2 < 0)
      return 1;
    return !reg_rst_ring[(k - 2) & 3] && !reg_test_ring[k & 3];
  endfunction

  // counter model

  function automatic int add_event(int counter, realtime tmin, realtime tmax, int state);
    count_event_t entry;
    entry.counter = counter;
    entry.tmin = tmin;
    entry.tmax = tmax;
    entry.state = state;
    entry.epoch = epoch;
    events.push_back(entry);
    return events.size() - 1;
  endfunction

  function automatic realtime later(int cycles);
    return cycle_time + cycles * period_ns;
  endfunction

  function automatic int count_events(int counter, int in_epoch, bit include_possible, bit by_tmax, realtime bound);
    int total;
    total = 0;
    foreach (events[i])
      if (events[i].counter == counter && events[i].epoch == in_epoch)
        if (events[i].state == CERTAIN || (include_possible && events[i].state == POSSIBLE))
          if ((by_tmax ? events[i].tmax : events[i].tmin) <= bound)
            total++;
    return total;
  endfunction

  // returns 0 where the value is left open, just after either reset
  function automatic bit counter_bounds(int counter, realtime t_ack, output int low, output int high);
    realtime window;
    window = t_ack - SNAPSHOT_REG_CYCLES * reg_period_ns - 3.0;
    low = 0;
    high = 0;
    if (reg_reset_end_time > t_ack - (LOOP_REG_CYCLES + 2) * reg_period_ns)
      return 0;
    if (reset_end[epoch] > t_ack) begin
      realtime start;
      realtime bound;
      start = reset_start[epoch];
      if (epoch <= 1 || reg_reset_end_time > start - 2 * SNAPSHOT_REG_CYCLES * reg_period_ns)
        return 0;
      bound = (start > window) ? window : start - SNAPSHOT_REG_CYCLES * reg_period_ns - 3.0;
      low = count_events(counter, epoch - 1, 0, 1, bound);
      high = count_events(counter, epoch - 1, 1, 0, start);
      return 1;
    end
    if (reset_end[epoch] > t_ack - 25.0 * reg_period_ns)
      return 0;
    low = count_events(counter, epoch, 0, 1, window);
    high = count_events(counter, epoch, 1, 0, t_ack);
    return 1;
  endfunction

  // configuration in force

  function automatic int allowed_cuts(realtime t, output cuts_t options [MAX_OPTIONS]);
    int n;
    realtime later_required;
    n = 0;
    later_required = NEVER;
    for (int k = cfg_history.size() - 1; k >= 0; k--) begin
      if (cfg_history[k].earliest <= t && later_required > t) begin
        bit seen;
        seen = 0;
        for (int i = 0; i < n; i++)
          if (options[i] == cfg_history[k].cuts)
            seen = 1;
        if (!seen) begin
          if (n < MAX_OPTIONS) begin
            options[n] = cfg_history[k].cuts;
            n++;
          end else
            fail("bench: too many configurations possible for one crossing");
        end
      end
      if (cfg_history[k].required < later_required)
        later_required = cfg_history[k].required;
    end
    return n;
  endfunction

  function automatic void push_cfg(cuts_t cuts, realtime earliest, realtime required);
    cfg_event_t entry;
    entry.cuts = cuts;
    entry.earliest = earliest;
    entry.required = required;
    cfg_history.push_back(entry);
  endfunction

  function automatic void prune_cfg();
    while (reg_reset_event < 0 && cfg_history.size() > 1 && cfg_history[1].required < cycle_time - 1.0)
      void'(cfg_history.pop_front());
  endfunction

  // capture flag events

  function automatic void flag_event(logic [7:0] address);
    foreach (pending[i])
      if (pending[i].crossing == address && pending[i].first_event < 0)
        pending[i].first_event = cyc;
  endfunction

  function automatic void flag_clear(logic [7:0] address);
    written[address] = 0;
    cleared_at[address] = cyc;
    flag_event(address);
  endfunction

  // core clock drive

  function automatic logic [7:0] pick_accept();
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < 70 && any_written)
      return last_written - 8'($urandom_range(3, 0));
    if (choice < 85 && cur_rec >= 0)
      return rec_number[cur_rec];
    return 8'($urandom);
  endfunction

  function automatic void drive_core();
    bit low;
    low = (cyc >= core_reset_from && cyc < core_reset_from + core_reset_cycles);
    rst_n = !low;
    rst_ring[cyc & 3] = !low;
    test_ring[cyc & 3] = test_mode;

    if (stim_at.exists(cyc)) begin
      cur_beat = stim_at[cyc];
      stim_at.delete(cyc);
    end else begin
      cur_beat = '0;
      if (idle_noise) begin
        for (int i = 0; i < TOWERS / 32; i++)
          cur_beat.et[32*i +: 32] = $urandom;
        cur_beat.crossing = 8'($urandom);
      end
    end
    tower_valid = cur_beat.valid;
    tower_crossing = cur_beat.crossing;
    tower_et = cur_beat.et;
    tower_halo_south = cur_beat.halo_south;
    tower_halo_north = cur_beat.halo_north;

    cur_l1a = 0;
    cur_l1a_crossing = 8'($urandom);
    if (accept_at.exists(cyc)) begin
      cur_l1a = 1;
      cur_l1a_crossing = accept_at[cyc];
      accept_at.delete(cyc);
    end else if (accept_rate > 0 && core_live && !core_acting(cyc))
      if ($urandom_range(999, 0) < accept_rate && pending.size() + int'(packet_active) < 6) begin
        cur_l1a = 1;
        cur_l1a_crossing = pick_accept();
      end
    l1a = cur_l1a;
    l1a_crossing = cur_l1a_crossing;

    case (ready_mode)
      0: cur_ready = 1;
      1: cur_ready = 0;
      default: cur_ready = ($urandom_range(99, 0) < ready_high_percent);
    endcase
    if (ready_plan.exists(cyc)) begin
      cur_ready = ready_plan[cyc];
      ready_plan.delete(cyc);
    end
    ro_ready = cur_ready;

    for (int i = 0; i < 6; i++)
      sum_in[32*i +: 32] = $urandom;
    sum_ring[cyc & 7] = sum_in;
  endfunction

  // core clock reset edges

  function automatic void core_reset_began();
    epoch++;
    reset_start[epoch] = cycle_time;
    reset_end[epoch] = NEVER;
    push_cfg(default_cuts(), cycle_time, cycle_time);
    foreach (due[i])
      rec_optional[due[i]] = 1;
    if (cur_rec >= 0)
      rec_optional[cur_rec] = 1;
    cur_rec = -1;
    have_start = 0;
    for (int a = 0; a < 256; a++)
      written[a] = 0;
    foreach (pending[i]) begin
      events[pending[i].event_stale].state = VOID;
      if (pending[i].may_drop) begin
        events[pending[i].event_accept].state = VOID;
        events[pending[i].event_drop].state = VOID;
      end
    end
    pending.delete();
    packet_active = 0;
    word_index = 0;
  endfunction

  function automatic void core_reset_ended();
    reset_end[epoch] = cycle_time;
    last_core_release = cyc;
    push_cfg(reg_cuts, cycle_time, cycle_time + LOOP_REG_CYCLES * reg_period_ns);
  endfunction

  // accepts

  // the first cycle from a given one without a capture write
  function automatic int free_cycle(int from);
    int x;
    x = from;
    foreach (write_cycles[i])
      if (write_cycles[i] == x)
        x++;
    return x;
  endfunction

  // bounds of the read cycle of the head entry, from the port and the capture writes. An accept
  // reaches the head one to QUEUE_LATENCY cycles after it, since an idle port shows its header
  // within HEADER_LATENCY.
  function automatic int earliest_read(pending_t entry);
    return free_cycle((entry.accept_cycle + 1 > read_free_from) ? entry.accept_cycle + 1 : read_free_from);
  endfunction

  function automatic int latest_read(pending_t entry);
    if (read_free_from >= NEVER_CYCLE)
      return NEVER_CYCLE;
    return free_cycle((entry.accept_cycle + QUEUE_LATENCY > read_free_from) ? entry.accept_cycle + QUEUE_LATENCY : read_free_from);
  endfunction

  function automatic void register_accept(logic [7:0] address);
    pending_t entry;
    int high;
    int low;

    // entries waiting at the start of this cycle, where the head may already have been read
    high = pending.size();
    low = 0;
    foreach (pending[i])
      if (!pending[i].may_drop)
        low++;
    if (pending.size() > 0 && earliest_read(pending[0]) <= cyc - 1)
      low--;
    if (pending.size() > 0 && latest_read(pending[0]) <= cyc - 1)
      high--;
    if (low >= 8) begin
      void'(add_event(CNT_DROPPED, cycle_time, later(5), CERTAIN));
      return;
    end
    entry.accept_cycle = cyc;
    entry.accept_time = cycle_time;
    entry.crossing = address;
    entry.clear_at_accept = !written[address];
    entry.content = stored[address];
    entry.first_event = -1;
    entry.may_drop = (high >= 8);
    entry.deadline = (pending.size() == 0 && !packet_active && ready_mode == 0) ? cyc + HEADER_LATENCY : -1;
    if (entry.may_drop) begin
      entry.event_accept = add_event(CNT_ACCEPTS, cycle_time, later(5), POSSIBLE);
      entry.event_drop = add_event(CNT_DROPPED, cycle_time, later(5), POSSIBLE);
    end else begin
      entry.event_accept = add_event(CNT_ACCEPTS, cycle_time, later(5), CERTAIN);
      entry.event_drop = -1;
    end
    entry.event_stale = add_event(CNT_STALE, cycle_time, NEVER, POSSIBLE);
    pending.push_back(entry);
  endfunction

  // reference crossings

  function automatic void start_record();
    int r;
    r = rec_count % 8;
    rec_count++;
    rec_start[r] = cyc;
    rec_time[r] = cycle_time;
    rec_number[r] = cur_beat.crossing;
    rec_beats[r][0] = cur_beat;
    rec_ok[r] = 1;
    rec_optional[r] = 0;
    rec_options[r] = allowed_cuts(cycle_time, rec_cuts[r]);
    cur_rec = r;
    flag_clear(cur_beat.crossing);
    void'(add_event(CNT_CROSSINGS, cycle_time, later(5), CERTAIN));
    have_start = 1;
    last_start = cyc;
    last_number = cur_beat.crossing;
    missing_step = 1;
  endfunction

  function automatic void judge_record(int r);
    for (int k = 0; k < rec_options[r]; k++)
      rec_expect[r][k] = rec_ok[r] ? jet_reference::expected_candidates(rec_beats[r], rec_number[r], rec_cuts[r][k]) : '0;
    if (!rec_ok[r])
      void'(add_event(CNT_MALFORMED, rec_time[r], later(5), CERTAIN));
    due.push_back(r);
  endfunction

  function automatic void crossing_step(bit acting);
    bit busy;
    busy = (cur_rec >= 0);
    if (acting) begin
      if (cur_rec >= 0)
        rec_optional[cur_rec] = 1;
      cur_rec = -1;
      have_start = 0;
    end else begin
      if (busy) begin
        int t;
        t = cyc - rec_start[cur_rec];
        if (t < SPAN) begin
          rec_beats[cur_rec][t] = cur_beat;
          if (!cur_beat.valid)
            rec_ok[cur_rec] = 0;
        end else begin
          if (cur_beat.valid)
            rec_ok[cur_rec] = 0;
          judge_record(cur_rec);
          cur_rec = -1;
        end
      end
      if (cur_beat.valid && !prev_valid && !busy)
        start_record();
      else if (have_start && cyc == last_start + 25 * missing_step) begin
        logic [7:0] number;
        number = last_number + 8'(missing_step);
        flag_clear(number);
        void'(add_event(CNT_MISSING, cycle_time, later(5), CERTAIN));
        missing_step++;
      end
    end
    prev_valid = cur_beat.valid;
  endfunction

  // candidate checks

  function automatic void check_candidates(bit acting, bit acting_before);
    bit due_now;
    while (due.size() > 0 && rec_start[due[0]] + CAND_LATENCY < cyc) begin
      int r;
      r = due.pop_front();
      if (!rec_optional[r])
        fail($sformatf("bench: crossing %0d left unchecked", rec_number[r]));
    end
    due_now = (due.size() > 0 && rec_start[due[0]] + CAND_LATENCY == cyc);

    if (vec_active && cyc >= vec_base) begin
      int line;
      line = cyc - vec_base;
      if (vec_due.exists(line)) begin
        logic [391:0] want;
        want = vec_expect[vec_due[line]];
        if (!cand_valid)
          fail($sformatf("vectors: no cand_valid at line %0d", line));
        else if ({cand_data, cand_crossing} != want)
          fail($sformatf("vectors: line %0d crossing %0d differs from the model, rank 0 %s, model %s", line, cand_crossing, candidate_text(cand_data[47:0]), candidate_text(want[55:8])));
        vec_count++;
      end else if (cand_valid)
        fail($sformatf("vectors: cand_valid at line %0d, which the model does not list", line));
    end

    if (cand_valid) begin
      if (acting_before)
        fail("cand_valid while rst_n is acting");
      else if (!due_now)
        fail($sformatf("cand_valid for crossing %0d, but no crossing is due in this cycle", cand_crossing));
      else begin
        int r;
        bit matched;
        bit open;
        r = due.pop_front();
        if (cand_crossing != rec_number[r])
          fail($sformatf("cand_crossing %0d, expected %0d", cand_crossing, rec_number[r]));
        matched = rec_optional[r];
        for (int k = 0; k < rec_options[r]; k++)
          if (cand_data == rec_expect[r][k])
            matched = 1;
        if (!matched) begin
          fail($sformatf("cand_data of crossing %0d (start %0d, %0s) matches no configuration in force", rec_number[r], rec_start[r], rec_ok[r] ? "well formed" : "malformed"));
          for (int i = 0; i < 8; i++)
            $display("  rank %0d: dut %s | expected %s", i, candidate_text(cand_data[48*i +: 48]), candidate_text(rec_expect[r][0][48*i +: 48]));
          for (int k = 0; k < rec_options[r]; k++)
            $display("  configuration %0d: f %0d g %0d threshold %0d", k, rec_cuts[r][k].f, rec_cuts[r][k].g, rec_cuts[r][k].threshold);
        end
        if (!rec_optional[r]) begin
          crossings_checked++;
          open = 0;
          for (int k = 1; k < rec_options[r]; k++)
            if (rec_expect[r][k] != rec_expect[r][0])
              open = 1;
          crossings_open += int'(open);
          for (int i = 0; i < 8; i++)
            if (cand_data[48*i +: 48] != 0)
              candidates_seen++;
          if (cyc - (rec_start[r] + SPAN - 1) > max_latency)
            max_latency = cyc - (rec_start[r] + SPAN - 1);
          if (last_cand_cycle >= 0 && cand_seen >= 2 && cyc - last_cand_cycle > max_interval)
            max_interval = cyc - last_cand_cycle;
        end
      end
      write_cycles.push_back(cyc);
      if (write_cycles.size() > 32)
        void'(write_cycles.pop_front());

      // a clear in the same cycle belongs to the newer crossing and wins
      if (!acting && cleared_at[cand_crossing] != cyc) begin
        written[cand_crossing] = 1;
        written_at[cand_crossing] = cyc;
        stored[cand_crossing] = cand_data;
        flag_event(cand_crossing);
        last_written = cand_crossing;
        any_written = 1;
      end
      last_cand_cycle = cyc;
      cand_seen++;
      held_crossing = cand_crossing;
      held_data = cand_data;
    end else begin
      if (due_now) begin
        int r;
        r = due.pop_front();
        if (!rec_optional[r])
          fail($sformatf("no cand_valid for crossing %0d that started in cycle %0d", rec_number[r], rec_start[r]));
      end
      if (acting_before) begin
        held_crossing = '0;
        held_data = '0;
      end
      if (!(acting && !acting_before) && (cand_crossing != held_crossing || cand_data != held_data)) begin
        fail($sformatf("cand_crossing or cand_data changed without cand_valid (crossing %0d, held %0d)", cand_crossing, held_crossing));
        held_crossing = cand_crossing;
        held_data = cand_data;
      end
    end
  endfunction

  // readout checks

  function automatic logic [5:0] data_parity(logic [383:0] content);
    logic [5:0] parity;
    for (int k = 0; k < 6; k++)
      parity[k] = ^content[64*k +: 64];
    return parity;
  endfunction

  function automatic void identify_packet();
    logic [7:0] address;
    pending_t entry;
    int low_read;
    int high_read;
    bit can_stale;
    bit can_fresh;
    logic [5:0] sent_parity;
    address = ro_data[7:0];
    while (pending.size() > 0 && pending[0].may_drop && pending[0].crossing != address) begin
      entry = pending.pop_front();
      events[entry.event_accept].state = VOID;
      events[entry.event_drop].state = CERTAIN;
      events[entry.event_stale].state = VOID;
    end
    if (pending.size() == 0) begin
      fail($sformatf("readout header for crossing %0d with no accept waiting", address));
      packet.crossing = address;
      packet.content = '0;
      packet_stale = ro_data[8];
      packet_active = 1;
      word_index = 0;
      return;
    end
    entry = pending.pop_front();
    if (entry.crossing != address)
      fail($sformatf("readout header for crossing %0d, expected the accept of %0d in cycle %0d", address, entry.crossing, entry.accept_cycle));
    if (entry.may_drop) begin
      events[entry.event_accept].state = CERTAIN;
      events[entry.event_drop].state = VOID;
    end

    // the entry was read before its header showed, in the first cycle without a capture write once it had reached the head
    low_read = earliest_read(entry);
    high_read = latest_read(entry);
    if (high_read > cyc - 1)
      high_read = cyc - 1;
    can_stale = entry.clear_at_accept || (entry.first_event >= 0 && entry.first_event <= high_read - 1);
    can_fresh = !entry.clear_at_accept && (entry.first_event < 0 || entry.first_event >= low_read);
    if (ro_data[8] && !can_stale)
      fail($sformatf("packet of crossing %0d (accept in cycle %0d) marked stale, but it was written in cycle %0d and kept (last clear %0d, core reset released in cycle %0d)", address, entry.accept_cycle, written_at[address], cleared_at[address], last_core_release));
    if (!ro_data[8] && !can_fresh)
      fail($sformatf("packet of crossing %0d (accept in cycle %0d) not marked stale (%0s, first clear or write in cycle %0d)", address, entry.accept_cycle, entry.clear_at_accept ? "unwritten at accept" : "written at accept", entry.first_event));
    if (directed_stale.exists(entry.accept_cycle)) begin
      directed_seen++;
      if (ro_data[8] != directed_stale[entry.accept_cycle])
        fail($sformatf("packet of crossing %0d (accept in cycle %0d) has stale %0d, the case calls for %0d", address, entry.accept_cycle, ro_data[8], directed_stale[entry.accept_cycle]));
    end
    events[entry.event_stale].state = ro_data[8] ? CERTAIN : VOID;
    events[entry.event_stale].tmax = later(5);
    if (ro_data[8])
      stale_seen++;
    packets_seen++;
    if (entry.accept_cycle >= burst_first && entry.accept_cycle <= burst_last) begin
      burst_packets++;
      burst_headers.push_back(cyc);
    end
    read_free_from = NEVER_CYCLE;
    header_at[entry.accept_cycle] = cyc;
    sent_parity = data_parity(entry.content);
    if (!ro_data[8])
      for (int k = 0; k < 6; k++)
        parity_seen[k][sent_parity[k]]++;
    header_bit_seen[ro_data[8]][^{ro_data[8], address}]++;
    packet = entry;
    packet_stale = ro_data[8];
    packet_active = 1;
    word_index = 0;
  endfunction

  function automatic void check_readout(bit acting, bit acting_before);
    bit took;
    if (acting_before) begin
      if (ro_valid || ro_last || ro_data != 0)
        fail("readout not idle while rst_n is acting");
      packet_active = 0;
      word_index = 0;
      read_free_from = cyc;
      gap_check = 0;
      prev_ro_valid = 0;
      prev_took_inner = 0;
      return;
    end
    if (acting) begin
      prev_ro_valid = 0;
      prev_took_inner = 0;
      gap_check = 0;
      return;
    end

    if (!ro_valid && (ro_last || ro_data != 0))
      fail("ro_data or ro_last not 0 while ro_valid is 0");
    if (prev_ro_valid && !prev_ready && (!ro_valid || ro_data != prev_ro_data || ro_last != prev_ro_last))
      fail("readout word not held while ro_ready was 0");
    if (prev_took_inner && cur_ready && !ro_valid)
      fail("gap inside a packet while ro_ready is 1");
    if (gap_check && !ro_valid)
      fail($sformatf("no header right after word 6, though the accept of crossing %0d in cycle %0d waited", pending[0].crossing, pending[0].accept_cycle));
    gap_check = 0;

    took = 0;
    prev_took_inner = 0;
    if (ro_valid) begin
      if (!packet_active)
        identify_packet();
      if (word_index == 5 && read_free_from > cyc)
        read_free_from = cyc;
      if (word_index == 0) begin
        logic [5:0] want_parity;
        want_parity = packet_stale ? 6'b0 : data_parity(packet.content);
        if (ro_data[7:0] != packet.crossing || ro_data[63:16] !== 0 || ro_last)
          fail($sformatf("bad readout header %h for crossing %0d", ro_data, packet.crossing));
        if (ro_data[14:9] !== want_parity)
          fail($sformatf("header of crossing %0d carries data parity %b, the words expected give %b", packet.crossing, ro_data[14:9], want_parity));
        if (ro_data[15] !== ^ro_data[8:0])
          fail($sformatf("header %h of crossing %0d has bit 15 at %0d, bits 8 to 0 give %0d", ro_data[15:0], packet.crossing, ro_data[15], ^ro_data[8:0]));
        header_parity = ro_data[14:9];
      end else begin
        logic [63:0] want;
        want = packet_stale ? 64'b0 : packet.content[64*(word_index-1) +: 64];
        if (ro_data != want)
          fail($sformatf("readout word %0d of crossing %0d is %h, expected %h", word_index, packet.crossing, ro_data, want));
        if (^ro_data !== header_parity[word_index-1])
          fail($sformatf("readout word %0d of crossing %0d has %0s weight, its header bit %0d is %0d", word_index, packet.crossing, (^ro_data === 1'b1) ? "odd" : "even", 8 + word_index, header_parity[word_index-1]));
        if (ro_last != (word_index == 6))
          fail($sformatf("ro_last is %0d on word %0d", ro_last, word_index));
      end
      if (cur_ready) begin
        took = 1;
        prev_took_inner = (word_index < 6);
        word_index++;
        if (word_index == 7) begin
          packet_active = 0;
          word_index = 0;

          // an entry that surely reached the head by word 5 was read then, so its header follows at once
          gap_check = pending.size() > 0 && !pending[0].may_drop && latest_read(pending[0]) <= cyc - 1;
        end
      end
    end

    // with the port idle for long, an accept that may have met a full queue was dropped
    ro_idle = ro_valid ? 0 : ro_idle + 1;
    if (ro_idle > 40 && !packet_active)
      while (pending.size() > 0 && pending[0].may_drop && pending[0].accept_cycle < cyc - 40) begin
        pending_t entry;
        entry = pending.pop_front();
        events[entry.event_accept].state = VOID;
        events[entry.event_drop].state = CERTAIN;
        events[entry.event_stale].state = VOID;
      end

    if (!cur_ready)
      foreach (pending[i])
        pending[i].deadline = -1;
    if (!packet_active && pending.size() > 0 && pending[0].deadline >= 0 && cyc > pending[0].deadline) begin
      fail($sformatf("header of the accept of crossing %0d in cycle %0d later than %0d cycles", pending[0].crossing, pending[0].accept_cycle, HEADER_LATENCY));
      pending[0].deadline = -1;
    end

    prev_ro_valid = ro_valid;
    prev_ro_data = ro_data;
    prev_ro_last = ro_last;
    prev_ready = cur_ready;
  endfunction

  function automatic void check_core();
    bit acting;
    bit acting_before;
    test_ring[cyc & 3] = test_mode;
    acting = core_acting(cyc);
    acting_before = core_acting(cyc - 1);
    if (acting && !core_was_acting)
      core_reset_began();
    if (!acting && core_was_acting)
      core_reset_ended();
    core_was_acting = acting;
    if (!core_live && cyc >= 3 && acting_before)
      core_live = 1;
    prune_cfg();

    if (cur_l1a && core_live && !acting)
      register_accept(cur_l1a_crossing);
    crossing_step(acting);

    if (cyc >= 8 && sum_out != sum_ring[(cyc - 4) & 7])
      fail($sformatf("sum_out %h, expected sum_in of four cycles before %h", sum_out, sum_ring[(cyc - 4) & 7]));
    if (!core_live)
      return;
    if ($isunknown({cand_valid, ro_valid, ro_last}))
      fail("a control output is unknown");
    check_candidates(acting, acting_before);
    check_readout(acting, acting_before);
  endfunction

  always begin
    @(posedge clk);
    cyc = cyc + 1;
    cycle_time = $realtime;
    #(period_ns / 4.0);
    drive_core();
    @(negedge clk);
    check_core();
  end

  // register clock drive and check

  function automatic void drive_reg();
    bit low;
    low = (reg_cyc >= reg_reset_from && reg_cyc < reg_reset_from + reg_reset_cycles);
    reg_rst_n = !low;
    reg_rst_ring[reg_cyc & 3] = !low;

    // test_mode changes just after a register clock edge, early in a core cycle
    test_mode = test_mode_next;
    reg_test_ring[reg_cyc & 3] = test_mode;
    if (!csr_busy && csr_queue.size() > 0 && reg_cyc >= csr_queue[0].at) begin
      csr_current = csr_queue.pop_front();
      csr_busy = 1;
      csr_req = 1;
      csr_write = csr_current.write;
      csr_addr = csr_current.addr;
      csr_wdata = csr_current.write ? csr_current.data : $urandom;
    end else if (!csr_busy) begin
      csr_req = 0;
      csr_write = 1'($urandom);
      csr_addr = 16'($urandom);
      csr_wdata = $urandom;
    end
    cur_req = csr_req;
  endfunction

  function automatic void reg_reset_began();
    reg_cuts = default_cuts();
    push_cfg(default_cuts(), reg_time - 2 * reg_period_ns, NEVER);
    reg_reset_event = cfg_history.size() - 1;
  endfunction

  function automatic void reg_reset_ended();
    if (reg_reset_event >= 0)
      cfg_history[reg_reset_event].required = reg_time + LOOP_REG_CYCLES * reg_period_ns;
    reg_reset_event = -1;
    reg_reset_end_time = reg_time;
  endfunction

  function automatic void complete_request();
    csr_busy = 0;
    csr_results[csr_current.id] = csr_rdata;
    csr_done++;
    if (csr_current.write) begin
      if (csr_rdata != 0)
        fail($sformatf("csr_rdata %h in the ack of a write", csr_rdata));
      case (csr_current.addr)
        16'h0001: reg_cuts.f = csr_current.data[7:0];
        16'h0002: reg_cuts.g = csr_current.data[7:0];
        16'h0003: reg_cuts.threshold = csr_current.data[14:0];
        default: ;
      endcase
      if (csr_current.addr >= 16'h0001 && csr_current.addr <= 16'h0003)
        push_cfg(reg_cuts, reg_time, reg_time + LOOP_REG_CYCLES * reg_period_ns);
    end else begin
      logic [31:0] want;
      bit known;
      known = 1;
      case (csr_current.addr)
        16'h0000: want = ID_VALUE;
        16'h0001: want = {24'b0, reg_cuts.f};
        16'h0002: want = {24'b0, reg_cuts.g};
        16'h0003: want = {17'b0, reg_cuts.threshold};
        16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015: begin
          int low;
          int high;
          known = 0;
          if (counter_bounds(int'(csr_current.addr) - 16, reg_time, low, high))
            if (csr_rdata[31:16] != 0 || int'(csr_rdata[15:0]) < low || int'(csr_rdata[15:0]) > high)
              fail($sformatf("counter %h reads %0d, expected %0d to %0d", csr_current.addr, csr_rdata, low, high));
        end
        default: want = 32'b0;
      endcase
      if (known && csr_rdata != want)
        fail($sformatf("register %h reads %h, expected %h", csr_current.addr, csr_rdata, want));
    end
  endfunction

  function automatic void check_reg();
    bit acting;
    bit acting_before;
    acting = reg_acting(reg_cyc);
    acting_before = reg_acting(reg_cyc - 1);
    if (acting && !reg_was_acting)
      reg_reset_began();
    if (!acting && reg_was_acting)
      reg_reset_ended();
    reg_was_acting = acting;
    if (!reg_live && reg_cyc >= 3 && acting_before)
      reg_live = 1;
    if (reg_live && !(acting && !acting_before)) begin
      bit want_ack;
      want_ack = acting_before ? 1'b0 : (prev_req && !prev_ack);
      if ($isunknown(csr_ack))
        fail("csr_ack is unknown");
      else if (csr_ack != want_ack)
        fail($sformatf("csr_ack is %0d, expected %0d (request %0d, address %h)", csr_ack, want_ack, prev_req, csr_addr));
      if (!csr_ack && csr_rdata != 0)
        fail($sformatf("csr_rdata %h outside an ack cycle", csr_rdata));
      if (csr_ack && csr_busy)
        complete_request();
    end
    prev_req = cur_req;
    prev_ack = csr_ack;
  endfunction

  always begin
    @(posedge reg_clk);
    reg_cyc = reg_cyc + 1;
    reg_time = $realtime;
    #(reg_period_ns / 4.0);
    drive_reg();
    @(negedge reg_clk);
    check_reg();
  end

  // test thread helpers

  task automatic wait_cycle(int x);
    while (cyc < x)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int n);
    wait_cycle(cyc + n);
  endtask

  task automatic wait_reg_cycle(int k);
    while (reg_cyc < k)
      @(negedge reg_clk);
  endtask

  task automatic wait_reg_cycles(int n);
    wait_reg_cycle(reg_cyc + n);
  endtask

  function automatic int csr_submit(bit write, logic [15:0] addr, logic [31:0] data, int at);
    csr_request_t request;
    request.id = csr_ids;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.at = at;
    csr_ids++;
    csr_queue.push_back(request);
    return request.id;
  endfunction

  task automatic csr_wait(int id);
    int limit;
    limit = reg_cyc + 1000;
    while (!csr_results.exists(id)) begin
      @(negedge reg_clk);
      if (reg_cyc > limit) begin
        fail($sformatf("register request %0d never acknowledged", id));
        csr_busy = 0;
        csr_queue.delete();
        return;
      end
    end
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data);
    csr_wait(csr_submit(1, addr, data, 0));
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] data);
    int id;
    id = csr_submit(0, addr, 0, 0);
    csr_wait(id);
    data = csr_results.exists(id) ? csr_results[id] : 32'b0;
  endtask

  task automatic read_counters();
    logic [31:0] value;
    for (int i = 0; i < 6; i++)
      read_register(16'h0010 + 16'(i), value);
  endtask

  task automatic set_cuts(logic [7:0] f, logic [7:0] g, logic [14:0] threshold);
    write_register(16'h0001, {24'b0, f});
    write_register(16'h0002, {24'b0, g});
    write_register(16'h0003, {17'b0, threshold});
  endtask

  task automatic schedule_core_reset(int from, int cycles);
    if (from <= cyc + 1)
      fail("bench: core reset scheduled in the past");
    core_reset_from = from;
    core_reset_cycles = cycles;
  endtask

  task automatic schedule_reg_reset(int from, int cycles);
    if (from <= reg_cyc + 1)
      fail("bench: register reset scheduled in the past");
    reg_reset_from = from;
    reg_reset_cycles = cycles;
  endtask

  task automatic schedule_accept(int at, logic [7:0] crossing);
    if (at <= cyc + 1)
      fail("bench: accept scheduled in the past");
    accept_at[at] = crossing;
  endtask

  task automatic schedule_case(int at, logic [7:0] crossing, bit stale);
    schedule_accept(at, crossing);
    directed_stale[at] = stale;
  endtask

  // stream scheduling

  function automatic void schedule_crossing(int start, grid_t grid, logic [7:0] number, int run);
    if (start <= cyc + 1)
      fail("bench: crossing scheduled in the past");
    for (int t = 0; t < run; t++) begin
      beat_t beat;
      if (t < SPAN)
        beat = jet_reference::grid_beat(grid, t, number);
      else begin
        beat = '0;
        beat.valid = 1;
        beat.crossing = number;
      end
      stim_at[start + t] = beat;
    end
  endfunction

  bit traffic_busy = 0;

  task automatic traffic(int first, int count, logic [7:0] number, int kind);
    traffic_busy = 1;
    for (int i = 0; i < count; i++) begin
      grid_t grid;
      int start;
      start = first + 25 * i;
      wait_cycle(start - 30);
      tower_source::make_grid(kind, grid);
      schedule_crossing(start, grid, number + 8'(i), SPAN);
    end
    wait_cycle(first + 25 * count);
    traffic_busy = 0;
  endtask

  // start and end of a run

  task automatic start_run();
    reg_cuts = default_cuts();
    push_cfg(default_cuts(), 0.0, 0.0);
    // both resets are low from time 0 and released after 20 core and 6 register cycles
    wait_cycle(300);
  endtask

  task automatic drain();
    int limit;
    accept_rate = 0;
    ready_mode = 0;
    limit = cyc + 3000;
    while ((pending.size() > 0 || packet_active || due.size() > 0 || cur_rec >= 0 || stim_at.size() > 0) && cyc < limit)
      wait_cycles(1);
    wait_cycles(60);
    foreach (pending[i])
      fail($sformatf("no packet for the accept of crossing %0d in cycle %0d", pending[i].crossing, pending[i].accept_cycle));
  endtask

  task automatic finish_run();
    drain();
    if (test_name == "workload") begin
      $display("FIGURE crossing_interval_cycles %0d", max_interval);
      $display("FIGURE candidate_latency_cycles %0d", max_latency);
    end
    $display("checked %0d crossings (%0d where the configurations in force differ), %0d candidates, %0d packets (%0d stale), %0d register transfers", crossings_checked, crossings_open, candidates_seen, packets_seen, stale_seen, csr_done);
    if (crossings_checked == 0 && test_name != "registers")
      fail("bench: no crossing was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // tests

  task automatic test_workload();
    logic [31:0] value;
    set_cuts(8'hA0, 8'h50, 15'd40);
    wait_reg_cycles(LOOP_REG_CYCLES + 5);
    ready_mode = 2;
    ready_high_percent = 85;
    accept_rate = 40;
    fork
      traffic(cyc + 40, 170, 8'd0, KIND_WORKLOAD);
    join_none
    wait_cycles(10);
    while (traffic_busy) begin
      wait_reg_cycles(37);
      read_register(16'h0010 + 16'($urandom_range(5, 0)), value);
    end
    drain();
    wait_reg_cycles(SNAPSHOT_REG_CYCLES + 4);
    read_counters();
  endtask

  task automatic test_vectors();
    int stim_lines;
    int base;
    for (int i = 0; i < MAX_LINES; i++)
      vec_stim[i] = '1;
    for (int i = 0; i < MAX_EXPECT; i++) begin
      vec_expect[i] = '1;
      vec_cycles[i] = '1;
    end
    for (int i = 0; i < 3; i++)
      vec_config[i] = '1;
    $readmemh("tests/cases/array_config.hex", vec_config);
    $readmemh("tests/cases/array_stimulus.hex", vec_stim);
    $readmemh("tests/cases/array_expected.hex", vec_expect);
    $readmemh("tests/cases/array_expected_cycles.hex", vec_cycles);
    stim_lines = 0;
    while (stim_lines < MAX_LINES && vec_stim[stim_lines][7:1] != 7'h7F)
      stim_lines++;
    vec_lines = 0;
    while (vec_lines < MAX_EXPECT && vec_cycles[vec_lines] != 32'hFFFF_FFFF)
      vec_lines++;
    if (stim_lines == 0 || vec_lines == 0 || vec_config[2] == 32'hFFFF_FFFF) begin
      fail("vectors: a vector file is missing or empty");
      return;
    end
    for (int k = 0; k < vec_lines; k++)
      if (vec_expect[k] == '1)
        fail("vectors: fewer expected candidate sets than expected cycles");
    set_cuts(vec_config[0][7:0], vec_config[1][7:0], vec_config[2][14:0]);
    wait_reg_cycles(LOOP_REG_CYCLES + 5);
    base = cyc + 40;
    for (int i = 0; i < stim_lines; i++) begin
      beat_t beat;
      beat.valid = vec_stim[i][0];
      beat.crossing = vec_stim[i][15:8];
      beat.et = vec_stim[i][16 +: TOWERS];
      beat.halo_south = vec_stim[i][16 + TOWERS +: 160];
      beat.halo_north = vec_stim[i][176 + TOWERS +: 160];
      stim_at[base + i] = beat;
    end
    for (int k = 0; k < vec_lines; k++)
      vec_due[int'(vec_cycles[k])] = k;
    vec_base = base;
    vec_active = 1;
    wait_cycle(base + stim_lines + 80);
    vec_active = 0;
    if (vec_count != vec_lines)
      fail($sformatf("vectors: %0d of %0d candidate sets seen", vec_count, vec_lines));
    $display("vectors: %0d stimulus lines, %0d candidate sets compared with the model", stim_lines, vec_count);
  endtask

  task automatic random_cuts();
    int pick;
    logic [7:0] f;
    logic [7:0] g;
    logic [14:0] threshold;
    pick = $urandom_range(9, 0);
    f = 8'($urandom_range(255, 90));
    g = 8'($urandom_range(255, 30));
    threshold = 15'($urandom_range(300, 0));
    case (pick)
      0: f = 8'd0;
      1: f = 8'd255;
      2: g = 8'd0;
      3: g = 8'd255;
      4: threshold = 15'd0;
      5: threshold = 15'h7FFF;
      6: begin f = 8'd128; g = 8'd255; threshold = 15'd0; end
      7: begin f = 8'd129; g = 8'd255; threshold = 15'd18413; end
      default: ;
    endcase
    write_register(16'h0001, {24'($urandom) , f});
    write_register(16'h0002, {24'($urandom), g});
    write_register(16'h0003, {17'($urandom), threshold});
  endtask

  task automatic test_random();
    int start;
    logic [7:0] number;
    logic [31:0] value;
    accept_rate = 30;
    ready_mode = 2;
    ready_high_percent = 70;
    idle_noise = 1;
    start = cyc + 40;
    number = 8'($urandom);
    for (int i = 0; i < 130; i++) begin
      grid_t grid;
      int run;
      int pick;
      int gap;
      wait_cycle(start - 30);
      case (i % 4)
        0: tower_source::make_grid((i % 8 == 0) ? KIND_DIAGONAL : KIND_VERTICAL, grid);
        1: tower_source::make_grid(KIND_MIXED, grid);
        2: tower_source::make_boundary(grid, reg_cuts, 0);
        default: tower_source::make_grid(KIND_STACKED, grid);
      endcase
      pick = $urandom_range(99, 0);
      run = SPAN;
      if (pick < 5)
        run = SPAN - 1;
      else if (pick < 10)
        run = SPAN + 1;
      else if (pick < 14)
        run = $urandom_range(SPAN - 2, 1);
      schedule_crossing(start, grid, number, run);
      pick = $urandom_range(99, 0);
      gap = 25;
      if (pick < 8)
        gap = $urandom_range(24, 23);
      else if (pick < 16)
        gap = $urandom_range(60, 26);
      if (run > SPAN && gap < 25)
        gap = 25;
      if (run < SPAN && $urandom_range(1, 0))
        stim_at[start + run + 2] = jet_reference::grid_beat(grid, 0, number);
      if ($urandom_range(99, 0) < 90)
        number++;
      else
        number = 8'($urandom);
      start += gap;
      if (i % 12 == 11)
        fork
          random_cuts();
        join_none
      if (i % 10 == 5)
        fork
          read_register(16'h0010 + 16'($urandom_range(5, 0)), value);
        join_none
    end
    wait_cycle(start);
    idle_noise = 0;
    drain();
    wait_reg_cycles(SNAPSHOT_REG_CYCLES + 4);
    read_counters();
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    int first;
    fork
      traffic(cyc + 40, 60, 8'd0, KIND_WORKLOAD);
    join_none
    wait_cycle(cyc + 40 + 25 * 30);

    // twenty accepts in a row against a stalled port
    ready_mode = 1;
    first = cyc + 5;
    burst_first = first;
    burst_last = first + 19;
    for (int i = 0; i < 20; i++)
      schedule_accept(first + i, 8'(i + 1));
    wait_cycle(first + 60);
    read_counters();
    wait_cycles(200);

    // the held packets after the first leave one every 7 cycles once the port takes every word
    ready_mode = 0;
    while (pending.size() > 0 || packet_active)
      wait_cycles(1);
    wait_reg_cycles(SNAPSHOT_REG_CYCLES + 4);
    read_register(16'h0013, value);
    read_register(16'h0014, value);
    $display("burst of 20 accepts against a stalled port: %0d held, %0d dropped by the counter", burst_packets, value);
    if (burst_packets != 9)
      fail($sformatf("%0d of 20 accepts held, expected 9: eight in the queue and one in the packet buffer", burst_packets));
    if (int'(value) != 20 - burst_packets)
      fail($sformatf("CNT_DROPPED %0d, expected %0d", value, 20 - burst_packets));
    for (int i = 2; i < burst_headers.size(); i++) begin
      int interval;
      bit delayed;
      interval = burst_headers[i] - burst_headers[i-1];
      delayed = 0;
      foreach (write_cycles[k])
        if (write_cycles[k] == burst_headers[i-1] + 5)
          delayed = 1;
      if (interval != 7 && !(delayed && interval == 8))
        fail($sformatf("held packets %0d and %0d leave %0d cycles apart, expected 7", i - 1, i, interval));
    end

    // short bursts with the port toggling, and a stall across capture writes
    for (int round = 0; round < 6; round++) begin
      first = cyc + 5;
      for (int i = 0; i < 6; i++)
        schedule_accept(first + 2 * i, last_written - 8'(6 * round + i));
      ready_mode = (round == 2) ? 1 : 2;
      ready_high_percent = 20 + 15 * round;
      wait_cycles(round == 2 ? 150 : 80);
    end
    ready_mode = 0;
    wait_cycles(100);
    drain();
    wait_reg_cycles(SNAPSHOT_REG_CYCLES + 4);
    read_counters();
  endtask

  task automatic test_capture();
    int s0;
    int n;
    int skipped;
    int base;
    grid_t grid;

    // every address is unwritten after reset, crossing 0 included before it starts
    for (int address = 0; address < 256; address++)
      schedule_case(cyc + 10 + 7 * address, 8'(200 + address), 1);
    s0 = cyc + 60 + 7 * 256;
    n = 0;
    skipped = 0;
    base = s0;
    while (n < 256 + 100) begin
      int start;
      int run;
      logic [7:0] number;
      start = base + 25 * (n + skipped);
      number = 8'(n + skipped);
      wait_cycle(start - 30);
      run = SPAN;
      tower_source::make_grid(KIND_WORKLOAD, grid);

      // a missing crossing in the second lap
      if (n + skipped == 256 + 60 && skipped == 0) begin
        skipped = 1;
        continue;
      end

      case (n + skipped)
        10: begin
          schedule_case(start + 5, number, 1);
          schedule_case(start + CAND_LATENCY, number, 1);
          schedule_case(start + CAND_LATENCY + 1, number, 0);
        end
        21: run = 2;
        30: run = SPAN - 1;
        31: run = SPAN + 1;
        default: ;
      endcase
      schedule_crossing(start, grid, number, run);

      // the good crossing before the malformed one, and the malformed one itself
      if (n + skipped == 23) begin
        schedule_case(base + 25 * 20 + CAND_LATENCY + 40, 8'd20, 0);
        schedule_case(base + 25 * 21 + CAND_LATENCY + 40, 8'd21, 0);
      end

      // a packet stalls while the next accept waits and its address is rewritten a lap later
      if (n + skipped == 50) begin
        ready_mode = 1;
        schedule_case(start + 2, 8'd40, 0);
        schedule_case(start + 5, 8'd41, 1);
      end
      if (n + skipped == 256 + 41 + 2)
        ready_mode = 0;

      // the missing crossing is stale in its next lap, the one after it is fresh
      if (n + skipped == 256 + 62) begin
        schedule_case(start + 3, 8'd60, 1);
        schedule_case(base + 25 * (256 + 61) + CAND_LATENCY + 2, 8'd61, 0);
      end

      // reset released while a stream is running, then a crossing and an old accept
      if (n + skipped == 256 + 80)
        schedule_core_reset(start + 10, 20);
      if (n + skipped == 256 + 83) begin
        schedule_case(start + CAND_LATENCY + 3, number, 0);
        schedule_case(start + CAND_LATENCY + 5, 8'd70, 1);
      end
      n++;
    end
    wait_cycles(200);
    drain();
    if (directed_seen != directed_stale.size())
      fail($sformatf("%0d of %0d capture cases reached the readout", directed_seen, directed_stale.size()));
    wait_reg_cycles(SNAPSHOT_REG_CYCLES + 4);
    read_counters();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int id [16];
    int first;

    // identifier, reset values and unmapped addresses
    read_register(16'h0000, value);
    read_register(16'h0001, value);
    read_register(16'h0002, value);
    read_register(16'h0003, value);
    read_counters();
    read_register(16'h0004, value);
    read_register(16'h000F, value);
    read_register(16'h0016, value);
    read_register(16'h0101, value);
    read_register(16'hFFFF, value);

    // field widths, read-only and unmapped writes
    write_register(16'h0001, 32'hFFFF_FFFF);
    read_register(16'h0001, value);
    write_register(16'h0002, 32'h1234_5678);
    read_register(16'h0002, value);
    write_register(16'h0003, 32'hFFFF_FFFF);
    read_register(16'h0003, value);
    write_register(16'h0000, 32'h0000_0000);
    read_register(16'h0000, value);
    write_register(16'h0013, 32'h0000_FFFF);
    write_register(16'h0004, 32'hDEAD_BEEF);
    write_register(16'h8001, 32'h0000_0011);
    read_register(16'h0004, value);
    read_register(16'h0001, value);
    read_counters();

    // back-to-back requests, including a write and read of one address
    first = reg_cyc + 3;
    id[0] = csr_submit(1, 16'h0001, 32'h0000_0033, first);
    id[1] = csr_submit(0, 16'h0001, 0, first);
    id[2] = csr_submit(1, 16'h0002, 32'h0000_00C4, first);
    id[3] = csr_submit(1, 16'h0003, 32'h0000_1234, first);
    id[4] = csr_submit(0, 16'h0002, 0, first);
    id[5] = csr_submit(0, 16'h0003, 0, first);
    id[6] = csr_submit(0, 16'h0000, 0, first);
    id[7] = csr_submit(0, 16'h0015, 0, first);
    id[8] = csr_submit(1, 16'h0001, 32'h0000_0090, first);
    id[9] = csr_submit(0, 16'h0001, 0, first);
    csr_wait(id[9]);
    if (reg_cyc > first + 21)
      fail($sformatf("ten back-to-back transfers took until register cycle %0d, from %0d", reg_cyc, first));

    // counters after quiet periods
    set_cuts(8'hB0, 8'h60, 15'd30);
    wait_reg_cycles(LOOP_REG_CYCLES + 2);
    for (int round = 0; round < 2; round++) begin
      grid_t grid;
      int start;
      start = cyc + 40;
      for (int i = 0; i < 12; i++) begin
        tower_source::make_grid(KIND_WORKLOAD, grid);
        schedule_crossing(start + 25 * i + (i > 6 ? 25 : 0), grid, 8'(40 * round + i), (i == 4) ? 9 : SPAN);
      end
      schedule_accept(start + 25 * 3 + CAND_LATENCY + 4, 8'(40 * round + 3));
      schedule_accept(start + 25 * 5 + CAND_LATENCY + 4, 8'(40 * round + 4));
      schedule_accept(start + 25 * 6, 8'(40 * round + 6));
      schedule_accept(start + 25 * 9, 8'(40 * round + 1));
      wait_cycle(start + 25 * 14 + CAND_LATENCY);
      drain();
      wait_reg_cycles(SNAPSHOT_REG_CYCLES + 4);
      read_counters();
      wait_reg_cycles(50);
      read_counters();
    end
  endtask

  task automatic write_probed(int kind, int value);
    case (kind)
      0: write_register(16'h0001, 32'(value));
      1: write_register(16'h0003, 32'(value));
      default: write_register(16'h0002, 32'(value));
    endcase
  endtask

  task automatic test_config();
    int start;
    int index;
    logic [31:0] value;
    set_cuts(8'd80, 8'd60, 15'd100);
    wait_reg_cycles(LOOP_REG_CYCLES + 5);
    start = cyc + 40;
    index = 0;
    for (int kind = 0; kind < 3; kind++) begin
      int low;
      int high;
      int current;
      case (kind)
        0: begin low = 80; high = 200; end
        1: begin low = 100; high = 1100; end
        default: begin low = 60; high = 160; end
      endcase
      current = low;
      for (int i = 0; i < 56; i++) begin
        grid_t grid;
        wait_cycle(start - 30);
        tower_source::make_probe(grid, index, kind, low, high);
        schedule_crossing(start, grid, 8'(index), SPAN);
        index++;

        // spacings of 23 to 25 move the crossing starts against the register clock, so some change lands
        // mid-crossing. Later ones stay at 23, where the next crossing's cuts reach the tiles while the last
        // windows of the one before are still judged, and the changes come one loop apart.
        start += (i < 12) ? $urandom_range(25, 23) : 23;
        if (i < 50 && i % 9 == 1) begin
          current = (current == low) ? high : low;
          fork
            write_probed(kind, current);
          join_none
        end
      end
      wait_cycle(start);
      write_probed(kind, low);
      wait_reg_cycles(LOOP_REG_CYCLES + 2);
      start = cyc + 40;
    end
    read_register(16'h0001, value);
    read_register(16'h0002, value);
    read_register(16'h0003, value);
  endtask

  // near ties across every lane edge of every tile, then columns of three passing windows in each tile, few
  // enough in one crossing that every window that passes reaches the candidates
  task automatic test_lanes();
    int start;
    int pairs;
    pairs = 4 * (LANES + 1) * 7;
    start = cyc + 40;
    for (int i = 0; i < pairs + 48; i++) begin
      grid_t grid;
      wait_cycle(start - 30);
      tower_source::clear_grid(grid);
      if (i < pairs) begin
        int pair;
        int tip;
        pair = (i / 4) % (LANES + 1);
        tip = (i / (4 * (LANES + 1))) % 7 - 3;
        for (int r = 0; r < ROWS; r++) begin
          tower_source::put_vertical_tie(grid, 2 + LANES * r + pair, SECTOR * (i % 4) + 8, tip);
          tower_source::put_vertical_tie(grid, 2 + LANES * r + pair, SECTOR * ((i + 2) % 4) + 8, tip);
        end
      end else begin
        int j;
        int c;
        int weakest;
        bit em_bit;
        j = i - pairs;
        c = (j / 2) % 4;
        weakest = (j / 8) % 3;
        em_bit = 1'((j / 24) % 2);
        for (int r = j % 2; r < ROWS; r += 2)
          tower_source::put_ranked_stack(grid, 2 + LANES * r, SECTOR * c + 2 + $urandom_range(12, 0), weakest, em_bit);
      end
      schedule_crossing(start, grid, 8'(i), SPAN);
      start += 25;
    end
    wait_cycle(start);
  endtask

  // traffic whose starts fall on a given cycle, so a crossing starts right after a reset
  task automatic aligned_traffic(int anchor, int ahead, int behind, logic [7:0] number, int kind);
    traffic_busy = 1;
    for (int i = -ahead; i < behind; i++) begin
      grid_t grid;
      int start;
      start = anchor + 25 * i;
      if (start > cyc + 31) begin
        wait_cycle(start - 30);
        tower_source::make_grid(kind, grid);
        schedule_crossing(start, grid, number + 8'(i), SPAN);
      end
    end
    wait_cycle(anchor + 25 * behind);
    traffic_busy = 0;
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int release_cycle;
    int from;
    set_cuts(8'hB0, 8'h70, 15'd80);
    wait_reg_cycles(LOOP_REG_CYCLES + 5);
    accept_rate = 25;
    ready_mode = 2;
    ready_high_percent = 70;
    for (int round = 0; round < 2; round++) begin
      int length;
      length = (round == 0) ? 300 : 9;
      release_cycle = cyc + 400;
      from = release_cycle - length;
      fork
        aligned_traffic(release_cycle + 2, 14, 16, 8'(100 * round), KIND_WORKLOAD);
      join_none
      schedule_core_reset(from, length);
      schedule_accept(release_cycle + 1, 8'd9);
      schedule_accept(release_cycle + 2, 8'(100 * round));
      wait_cycle(from + 20);
      if (round == 0) begin
        // the register side answers from the last snapshot while the core is in reset
        while (cyc < release_cycle - 40) begin
          read_register(16'h0010 + 16'($urandom_range(5, 0)), value);
          read_register(16'h0001 + 16'($urandom_range(2, 0)), value);
        end
        read_register(16'h0000, value);
      end
      wait_cycle(release_cycle + 25 * 16 + 60);
      read_counters();
    end
    accept_rate = 0;
    drain();
    wait_reg_cycles(SNAPSHOT_REG_CYCLES + 4);
    read_counters();
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    int from;
    int length;
    accept_rate = 25;
    ready_mode = 2;
    ready_high_percent = 80;
    for (int round = 0; round < 2; round++) begin
      set_cuts(8'hC0 - 8'(32 * round), 8'h90, 15'd120);
      wait_reg_cycles(LOOP_REG_CYCLES + 5);
      fork
        traffic(cyc + 40, 36, 8'(60 * round), KIND_WORKLOAD);
      join_none
      wait_cycles(200);
      length = (round == 0) ? 30 : 4;
      from = reg_cyc + 5;
      schedule_reg_reset(from, length);

      // a write raised while the reset acts is taken after it, otherwise an access comes in the first cycle after it
      if (round == 0) begin
        void'(csr_submit(1, 16'h0002, 32'($urandom_range(255, 0)), from + 3));
        void'(csr_submit(0, 16'h0002, 0, from + 3));
      end else
        void'(csr_submit(0, 16'h0001, 0, from + length + 2));
      read_register(16'h0002, value);
      read_register(16'h0003, value);
      read_register(16'h0000, value);
      wait_reg_cycles(LOOP_REG_CYCLES + 10);
      read_counters();
      while (traffic_busy)
        wait_cycles(10);
    end
    accept_rate = 0;
    drain();
    wait_reg_cycles(SNAPSHOT_REG_CYCLES + 4);
    read_counters();
  endtask

  task automatic test_reset_min();
    logic [31:0] value;
    int anchor;
    int offset;
    ready_mode = 2;
    ready_high_percent = 60;
    for (int round = 0; round < 30; round++) begin
      int kind;
      int reg_from;
      int core_from;
      kind = round % 3;
      offset = round / 3;

      // a random state with traffic, accepts and a register write in flight
      accept_rate = 30;
      write_register(16'h0001 + 16'($urandom_range(2, 0)), 32'($urandom_range(255, 40)));
      reg_from = reg_cyc + 1 + offset;
      if (kind == 0)
        core_from = cyc + 10 * offset + 7 * (round % 2) + 3;
      else
        core_from = cyc + int'((reg_from + 1 - reg_cyc) * reg_period_ns / period_ns) + 9 * (round % 4) - 5;
      if (kind != 1)
        anchor = core_from + 4 + 2;
      else
        anchor = cyc + 120;
      fork
        aligned_traffic(anchor, 3, 9, 8'($urandom), KIND_MIXED);
      join_none
      if (kind != 1) begin
        schedule_core_reset(core_from, 4);
        schedule_accept(core_from + 4 + 2, 8'($urandom));
      end
      if (kind != 0) begin
        schedule_reg_reset(reg_from + 1, 4);
        void'(csr_submit(0, 16'h0001 + 16'($urandom_range(2, 0)), 0, reg_from + 1 + 4 + 2));
      end
      wait_cycle(anchor + 25 * 9 + 10);
      accept_rate = 0;
      read_register(16'h0001, value);
      read_register(16'h0002, value);
      read_register(16'h0003, value);
      while (traffic_busy)
        wait_cycles(5);
    end
    test_mode_exit();
    drain();
    wait_reg_cycles(SNAPSHOT_REG_CYCLES + 4);
    read_counters();
  endtask

  task automatic test_mode_exit();
    logic [31:0] value;
    int reg_fall;

    // test_mode holds both resets inactive in mid-traffic
    set_cuts(8'hA8, 8'h58, 15'd50);
    wait_reg_cycles(LOOP_REG_CYCLES + 5);
    accept_rate = 30;
    fork
      traffic(cyc + 40, 30, 8'd200, KIND_MIXED);
    join_none
    test_mode_next = 1;
    wait_reg_cycles(3);
    schedule_core_reset(cyc + 100, 60);
    schedule_reg_reset(reg_cyc + 4, 8);
    wait_cycles(300);
    read_register(16'h0001, value);
    read_counters();

    // both resets are asserted before test_mode falls and held for their minimum lengths after it
    schedule_core_reset(cyc + 5, 1000);
    schedule_reg_reset(reg_cyc + 2, 1000);
    wait_reg_cycles(6);
    reg_fall = reg_cyc + 1;
    test_mode_next = 0;
    wait_reg_cycle(reg_fall);
    reg_reset_cycles = reg_fall + 4 - reg_reset_from;
    while (test_mode)
      @(negedge clk);
    core_reset_cycles = cyc + 4 - core_reset_from;
    wait_reg_cycles(8);
    read_register(16'h0001, value);
    read_register(16'h0003, value);
    while (traffic_busy)
      wait_cycles(5);
    accept_rate = 0;
  endtask

  // readout parity

  string case_name = "";
  int case_errors = 0;
  int case_rounds = 0;
  int parity_number = 0;
  bit write_due [int];

  typedef struct {
    logic [7:0] number;
    int kind;
    int run;
  } planned_t;

  planned_t planned [int];

  task automatic case_begin(string name);
    case_name = name;
    case_errors = errors;
    case_rounds = 0;
  endtask

  task automatic case_end();
    while (planned.size() > 0)
      wait_cycles(1);
    drain();
    $display("case %0s: %0d rounds, %0d errors", case_name, case_rounds, errors - case_errors);
  endtask

  function automatic void parity_crossing(int start, logic [7:0] number, int kind = KIND_WORKLOAD, int run = SPAN);
    planned_t entry;
    if (start <= cyc + 31)
      fail("bench: parity crossing planned too late");
    entry.number = number;
    entry.kind = kind;
    entry.run = run;
    planned[start] = entry;
    write_due[start + CAND_LATENCY] = 1;
  endfunction

  // towers are drawn 30 cycles ahead of each planned start, in this one place, because Verilator expands a
  // grid passed by value element by element at every call site and the build grows with each
  task automatic parity_streams();
    grid_t grid;
    forever begin
      @(negedge clk);
      if (planned.exists(cyc + 30)) begin
        tower_source::make_grid(planned[cyc + 30].kind, grid);
        schedule_crossing(cyc + 30, grid, planned[cyc + 30].number, planned[cyc + 30].run);
        planned.delete(cyc + 30);
      end
    end
  endtask

  function automatic void hold_ready(int from, int cycles);
    for (int x = from; x < from + cycles; x++)
      ready_plan[x] = 0;
  endfunction

  // the header of an accept is seen in the check of its first cycle, or of the next one, so a plan made
  // from it may start two cycles after the header
  task automatic wait_header(int accept_cycle, output int header);
    int limit;
    limit = accept_cycle + 200;
    while (!header_at.exists(accept_cycle) && cyc < limit)
      @(negedge clk);
    header = header_at.exists(accept_cycle) ? header_at[accept_cycle] : -1;
    if (header < 0)
      fail($sformatf("%0s: no header for the accept in cycle %0d", case_name, accept_cycle));
  endtask

  // every crossing read out alone from an idle port, an empty and a malformed one among them
  task automatic parity_weight();
    int start;
    start = cyc + 40;
    for (int i = 0; i < 36; i++) begin
      parity_crossing(start + 25 * i, 8'(parity_number + i), (i == 7) ? KIND_EMPTY : KIND_WORKLOAD, (i == 13) ? SPAN - 1 : SPAN);
      schedule_case(start + 25 * i + CAND_LATENCY + 3, 8'(parity_number + i), 0);
      case_rounds++;
    end
    parity_number += 36;
    wait_cycle(start + 25 * 36 + CAND_LATENCY + 20);
  endtask

  task automatic parity_stale();
    int start;
    int header;
    logic [7:0] q;

    // unwritten addresses, which hold no candidates of this run
    start = cyc + 10;
    for (int i = 0; i < 4; i++)
      schedule_case(start + 9 * i, 8'hF0 + 8'(i), 1);
    wait_cycle(start + 50);
    case_rounds++;

    // a rewrite while the entry waits behind a held packet, and an accept of a crossing in the pipeline,
    // both at addresses that hold candidates of an earlier crossing
    q = 8'(parity_number);
    parity_number += 5;
    start = cyc + 40;
    parity_crossing(start, q);
    parity_crossing(start + 25, q + 8'd1);
    parity_crossing(start + 50, q + 8'd2);
    parity_crossing(start + 75, q + 8'd3);
    parity_crossing(start + 100, q + 8'd1);
    parity_crossing(start + 125, q + 8'd2);
    parity_crossing(start + 150, q + 8'd4);
    schedule_case(start + 75, q, 0);
    schedule_case(start + 76, q + 8'd1, 1);
    wait_header(start + 75, header);
    if (header >= 0)
      hold_ready(header + 2, 40);
    schedule_case(start + 130, q + 8'd2, 1);
    schedule_case(start + 131, q + 8'd3, 0);
    wait_cycle(start + 220);
    case_rounds++;
  endtask

  // eight accepts in consecutive cycles, twice, with capture writes falling among the packets
  task automatic parity_back_to_back();
    int start;
    start = cyc + 40;
    for (int i = 0; i < 17; i++)
      parity_crossing(start + 25 * i, 8'(parity_number + i));
    for (int k = 0; k < 8; k++) begin
      schedule_case(start + 25 * 7 + CAND_LATENCY + 1 + k, 8'(parity_number + k), 0);
      schedule_case(start + 25 * 16 + CAND_LATENCY + 1 + k, 8'(parity_number + 8 + k), 0);
    end
    parity_number += 17;
    wait_cycle(start + 25 * 16 + CAND_LATENCY + 80);
    case_rounds += 2;
  endtask

  // headers held for a few cycles after the short path, nine packets held behind a stalled port, then bursts
  // against a port that takes words at random
  task automatic parity_hold();
    int start;
    int header;
    start = cyc + 40;
    for (int i = 0; i < 24; i++)
      parity_crossing(start + 25 * i, 8'(parity_number + i));
    for (int m = 1; m <= 3; m++) begin
      int first;
      first = start + 25 * (2 * m) + CAND_LATENCY + 2;
      schedule_case(first, 8'(parity_number + 2 * m - 2), 0);
      schedule_case(first + 1, 8'(parity_number + 2 * m - 1), 0);
      wait_header(first, header);
      if (header >= 0)
        hold_ready(header + 7, m);
      case_rounds++;
    end
    wait_cycle(start + 25 * 10 + CAND_LATENCY + 2);
    for (int k = 0; k < 9; k++)
      schedule_case(cyc + 5 + k, 8'(parity_number + k), 0);
    hold_ready(cyc + 2, 40);
    wait_cycle(cyc + 120);
    case_rounds++;
    ready_mode = 2;
    for (int round = 0; round < 3; round++) begin
      ready_high_percent = 30 + 20 * round;
      for (int k = 0; k < 5; k++)
        schedule_case(cyc + 5 + 2 * k, 8'(parity_number + 4 * round + k), 0);
      wait_cycles(90);
      case_rounds++;
    end
    ready_mode = 0;
    parity_number += 24;
  endtask

  // entry B (crossing x) is read while word 5 of packet A (crossing y) is on the port, and ro_ready is 0 in
  // that cycle (word 5) or in the next (word 6). The round's third crossing is written inside the stall, at
  // B's own address (write 1) or at another one (write 2), or far from it (write 0). With write 3 that
  // capture write falls on A's word 5, so B is read with word 6 on the port and ro_ready is 0 from there.
  // B's header is then held for a few cycles.
  task automatic parity_stall(int word, int write, int amount, int hold);
    int start;
    int rewrite;
    int first;
    int header;
    int read;
    int cycles;
    int next_header;
    logic [7:0] y;
    logic [7:0] x;
    y = 8'(parity_number);
    x = 8'(parity_number + 1);
    parity_number += 3;
    start = cyc + 40;
    parity_crossing(start, y);
    parity_crossing(start + 25, x);
    parity_crossing(start + 50, (write == 1) ? x : x + 8'd1);
    rewrite = start + 50 + CAND_LATENCY;
    case (write)
      0: first = rewrite - 21;
      3: first = rewrite - 9;
      default: first = rewrite - amount - 9;
    endcase
    schedule_case(first, y, 0);
    schedule_case(first + 1, x, 0);
    wait_header(first, header);
    if (header < 0)
      return;

    // B is read in the first cycle of word 5 unless a capture write falls there
    read = header + 5;
    if (write == 3) begin
      if (!write_due.exists(read))
        fail($sformatf("%0s: bench: no capture write on word 5 in cycle %0d", case_name, read));
      read++;
    end else if (write_due.exists(read))
      fail($sformatf("%0s: bench: a capture write falls on word 5 in cycle %0d", case_name, read));
    case (write)
      0, 3: cycles = amount;
      default: cycles = (word == 5) ? rewrite - read + 1 : rewrite - read;
    endcase
    if (cycles < 1) begin
      fail($sformatf("%0s: bench: the capture write in cycle %0d comes before the read in cycle %0d", case_name, rewrite, read));
      return;
    end
    if (write == 3 || word == 5) begin
      hold_ready(read, cycles);
      next_header = read + cycles + ((write == 3) ? 1 : 2);
    end else begin
      hold_ready(read + 1, cycles);
      next_header = read + cycles + 2;
    end
    if (write == 0)
      for (int k = read; k <= next_header; k++)
        if (write_due.exists(k))
          fail($sformatf("%0s: bench: a capture write in cycle %0d falls inside the stall", case_name, k));
    hold_ready(next_header, hold);
    wait_cycle(next_header + hold + 12);
    if (!header_at.exists(first + 1) || header_at[first + 1] != next_header)
      fail($sformatf("%0s: header of crossing %0d not in cycle %0d, right after word 6", case_name, x, next_header));
    case_rounds++;
  endtask

  // rst_n in mid-packet at several points, from B's read behind a stalled word 5 to the end of B's packet,
  // then three packets of new crossings: one from an idle port, one right behind it and one read behind a
  // stalled word 5
  task automatic parity_reset(int offset);
    int start;
    int first;
    int header;
    logic [7:0] base;
    base = 8'(parity_number);
    parity_number += 10;
    start = cyc + 40;
    for (int i = 0; i < 10; i++)
      parity_crossing(start + 25 * i, base + 8'(i));
    first = start + 25 + CAND_LATENCY + 4;
    schedule_accept(first, base);
    schedule_accept(first + 1, base + 8'd1);
    wait_header(first, header);
    if (header < 0)
      return;
    hold_ready(header + 5, 4);
    schedule_core_reset(header + 4 + offset, 4);

    first = start + 25 * 8 + CAND_LATENCY + 2;
    schedule_case(first, base + 8'd6, 0);
    schedule_case(first + 1, base + 8'd7, 0);
    schedule_case(first + 2, base + 8'd8, 0);
    wait_header(first, header);
    if (header < 0)
      return;
    hold_ready(header + 12, 2);
    wait_cycle(header + 40);
    case_rounds++;
  endtask

  task automatic test_parity();
    int offsets [6] = '{0, 2, 4, 6, 9, 12};
    fork
      parity_streams();
    join_none
    set_cuts(8'hA0, 8'h50, 15'd40);
    wait_reg_cycles(LOOP_REG_CYCLES + 5);

    case_begin("stale");
    parity_stale();
    case_end();

    case_begin("weight");
    parity_weight();
    case_end();

    case_begin("back_to_back");
    parity_back_to_back();
    case_end();

    case_begin("hold");
    parity_hold();
    case_end();

    for (int word = 5; word <= 6; word++)
      for (int write = 0; write <= 2; write++) begin
        string name;
        name = (word == 5) ? "stall_word5" : "stall_word6";
        if (write == 1)
          name = {name, "_write"};
        if (write == 2)
          name = {name, "_other"};
        case_begin(name);
        for (int amount = 1; amount <= 3; amount++)
          parity_stall(word, write, (write == 0) ? 2 * amount - 1 : amount, amount - 1);
        case_end();
      end

    case_begin("stall_word6_late");
    for (int amount = 1; amount <= 3; amount++)
      parity_stall(6, 3, amount, 3 - amount);
    case_end();

    case_begin("reset");
    foreach (offsets[i])
      parity_reset(offsets[i]);
    case_end();

    for (int k = 0; k < 6; k++)
      for (int v = 0; v < 2; v++)
        if (parity_seen[k][v] == 0)
          fail($sformatf("parity: no fresh packet sent data word %0d at %0s weight", k + 1, v ? "odd" : "even"));
    for (int stale = 0; stale < 2; stale++)
      for (int v = 0; v < 2; v++)
        if (header_bit_seen[stale][v] == 0)
          fail($sformatf("parity: no %0s packet had bits 8 to 0 at %0s weight", stale ? "stale" : "fresh", v ? "odd" : "even"));
    if (directed_seen != directed_stale.size())
      fail($sformatf("%0d of %0d directed accepts reached the readout", directed_seen, directed_stale.size()));
    $display("parity: %0d packets, data words at odd weight %0d %0d %0d %0d %0d %0d of the fresh ones", packets_seen,
             parity_seen[0][1], parity_seen[1][1], parity_seen[2][1], parity_seen[3][1], parity_seen[4][1], parity_seen[5][1]);
    wait_reg_cycles(SNAPSHOT_REG_CYCLES + 4);
    read_counters();
  endtask

  // watchdog
  initial begin
    realtime limit;
    limit = 60000.0;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "capture")
      limit = 140000.0;
    #(limit);
    fail($sformatf("watchdog: %0s still running after %0.0f ns", test_name, limit));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_run();
    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "random": test_random();
      "backpressure": test_backpressure();
      "capture": test_capture();
      "registers": test_registers();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      "lanes": test_lanes();
      "parity": test_parity();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_run();
  end

endmodule
