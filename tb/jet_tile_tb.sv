module jet_tile_tb;

  import jet_tb_pkg::*;

  localparam int HOLD_LATENCY = 29;
  localparam int STREAM = 4 * SLOT;
  localparam int MAX_LINES = 4096;
  localparam int MAX_EXPECT = 256;

  // clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ports
  logic scan_en = 1'b0;
  logic [STREAM-1:0] tower_in = '0;
  logic tower_valid_in = 1'b0;
  logic [7:0] tower_crossing_in = '0;
  logic [STREAM-1:0] tower_out;
  logic tower_valid_out;
  logic [7:0] tower_crossing_out;
  logic [47:0] sum_in = '0;
  logic [47:0] sum_out;
  logic [31:0] cfg_in = 32'h8000_0000;
  logic [31:0] cfg_out;
  logic [155:0] list_in = '0;
  logic list_valid_in = 1'b1;
  logic [155:0] list_out;
  logic list_valid_out;
  logic [7:0] list_crossing_out;
  logic [39:0] halo_north_in = '0;
  logic [39:0] halo_north_out;
  logic [39:0] halo_south_in = '0;
  logic [39:0] halo_south_out;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  jet_tile dut (
    .clk(clk),
    .scan_en(scan_en),
    .tower_in(tower_in),
    .tower_valid_in(tower_valid_in),
    .tower_crossing_in(tower_crossing_in),
    .tower_out(tower_out),
    .tower_valid_out(tower_valid_out),
    .tower_crossing_out(tower_crossing_out),
    .sum_in(sum_in),
    .sum_out(sum_out),
    .cfg_in(cfg_in),
    .cfg_out(cfg_out),
    .list_in(list_in),
    .list_valid_in(list_valid_in),
    .list_out(list_out),
    .list_valid_out(list_valid_out),
    .list_crossing_out(list_crossing_out),
    .halo_north_in(halo_north_in),
    .halo_north_out(halo_north_out),
    .halo_south_in(halo_south_in),
    .halo_south_out(halo_south_out),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "random";
  int seed = 1;
  int errors = 0;
  int cyc = -1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cyc, text);
  endfunction

  // stimulus schedule, by cycle
  typedef struct packed {
    logic valid;
    logic [7:0] crossing;
    logic [SLOT-1:0] own;
  } column_t;

  column_t column_at [int];
  logic [79:0] halo_at [int];
  logic [30:0] cuts_at [int];
  bit reset_at [int];
  logic [155:0] east_at [int];
  bit east_mode = 1;
  bit noise = 0;
  logic [30:0] cfg_values;

  // what was driven, by cycle
  logic [STREAM-1:0] tower_ring [4];
  logic valid_ring [4];
  logic [7:0] crossing_ring [4];
  logic [47:0] sum_ring [4];
  logic [31:0] cfg_ring [4];
  logic [155:0] list_ring [4];
  logic list_valid_ring [4];

  // reference crossings, held own lists and lists due
  typedef struct {
    list_t list;
    logic [7:0] crossing;
    int hold_from;
  } held_t;

  typedef struct {
    list_t list;
    logic [7:0] crossing;
    int start;
    bit tied;
  } due_t;

  bit prev_valid = 0;
  bit in_crossing = 0;
  int start = 0;
  logic [7:0] number = '0;
  bit well_formed = 0;
  cuts_t crossing_cuts;
  view_t view;
  held_t held [$];
  due_t due_at [int];
  list_t held_list = '0;
  bit hold_wrong = 0;
  logic [7:0] held_crossing = '0;
  int lists_checked = 0;
  int entries_seen = 0;
  int latency = 0;
  int live_from = 1000000;

  // vectors
  bit vec_active = 0;
  int vec_base = 0;
  int vec_count = 0;
  int vec_due [int];
  logic [SLOT+95:0] vec_stim [MAX_LINES];
  logic [163:0] vec_expect [MAX_EXPECT];
  logic [31:0] vec_cycles [MAX_EXPECT];
  logic [31:0] vec_config [3];

  function automatic cuts_t cuts_of(logic [30:0] value);
    cuts_t cuts;
    cuts.f = value[7:0];
    cuts.g = value[15:8];
    cuts.threshold = value[30:16];
    return cuts;
  endfunction

  function automatic void drive();
    column_t column;
    logic [79:0] halo;
    if (column_at.exists(cyc)) begin
      column = column_at[cyc];
      column_at.delete(cyc);
    end else begin
      column = '0;
      if (noise) begin
        column.own = {$urandom, $urandom, $urandom};
        column.crossing = 8'($urandom);
      end
    end
    if (halo_at.exists(cyc)) begin
      halo = halo_at[cyc];
      halo_at.delete(cyc);
    end else
      halo = noise ? {$urandom, $urandom, $urandom} : '0;
    if (cuts_at.exists(cyc)) begin
      cfg_values = cuts_at[cyc];
      cuts_at.delete(cyc);
    end

    for (int i = 0; i < STREAM / 32; i++)
      tower_in[32*i +: 32] = $urandom;
    tower_in[SLOT-1:0] = column.own;
    tower_valid_in = column.valid;
    tower_crossing_in = column.crossing;
    halo_south_in = halo[39:0];
    halo_north_in = halo[79:40];
    sum_in = {$urandom, $urandom};
    cfg_in = {reset_at.exists(cyc) ? 1'b1 : 1'b0, cfg_values};
    reset_at.delete(cyc);

    if (east_mode) begin
      list_valid_in = 1'b1;
      list_in = '0;
    end else if (east_at.exists(cyc)) begin
      list_valid_in = 1'b1;
      list_in = east_at[cyc];
      east_at.delete(cyc);
    end else begin
      list_valid_in = 1'b0;
      list_in = {$urandom, $urandom, $urandom, $urandom, $urandom};
    end

    tower_ring[cyc & 3] = tower_in;
    valid_ring[cyc & 3] = tower_valid_in;
    crossing_ring[cyc & 3] = tower_crossing_in;
    sum_ring[cyc & 3] = sum_in;
    cfg_ring[cyc & 3] = cfg_in;
    list_ring[cyc & 3] = list_in;
    list_valid_ring[cyc & 3] = list_valid_in;
  endfunction

  function automatic void record_halo(int t);
    view[t][0] = halo_south_in[19:0];
    view[t][1] = halo_south_in[39:20];
    view[t][LANES+2] = halo_north_in[19:0];
    view[t][LANES+3] = halo_north_in[39:20];
  endfunction

  // the tile is in reset in cycle y when cfg_in[31] was 1 in cycle y-1, and a column on tower_in in cycle y follows cfg_in[31] of cycle y
  function automatic void reference_step();
    bit acting;

    // merge of the hop register with the held own list
    if (cyc >= 1 && list_valid_ring[(cyc - 1) & 3] && !cfg_ring[(cyc - 1) & 3][31])
      if (held.size() > 0 && held[0].hold_from <= cyc) begin
        due_t entry;
        entry.list = jet_reference::merge_lists(held[0].list, list_t'(list_ring[(cyc - 1) & 3]));
        entry.crossing = held[0].crossing;
        entry.start = held[0].hold_from - HOLD_LATENCY;
        entry.tied = east_mode;
        due_at[cyc + 2] = entry;
        void'(held.pop_front());
      end

    acting = cfg_in[31];
    if (acting) begin
      int cancelled [$];
      in_crossing = 0;
      held.delete();
      foreach (due_at[k])
        if (k >= cyc + 2)
          cancelled.push_back(k);
      foreach (cancelled[i])
        due_at.delete(cancelled[i]);
    end else begin
      bit busy;
      busy = in_crossing;
      if (busy) begin
        int t;
        t = cyc - start;
        if (t < SPAN) begin
          for (int l = 0; l < LANES; l++)
            view[t][2+l] = tower_in[20*l +: 20];
          if (!tower_valid_in)
            well_formed = 0;
        end
        if (t == 1)
          crossing_cuts = cuts_of(cfg_in[30:0]);
        if (t >= 1)
          record_halo(t - 1);
        if (t == SPAN) begin
          held_t entry;
          if (tower_valid_in)
            well_formed = 0;
          entry.list = well_formed ? jet_reference::tile_reference(view, crossing_cuts) : '0;
          entry.crossing = number;
          entry.hold_from = start + HOLD_LATENCY;
          held.push_back(entry);
          in_crossing = 0;
        end
      end
      if (tower_valid_in && !prev_valid && !busy) begin
        in_crossing = 1;
        start = cyc;
        number = tower_crossing_in;
        well_formed = 1;
        for (int t = 0; t < SPAN; t++)
          for (int x = 0; x < EXT; x++)
            view[t][x] = '0;
        for (int l = 0; l < LANES; l++)
          view[0][2+l] = tower_in[20*l +: 20];
      end
    end
    prev_valid = tower_valid_in;
  endfunction

  function automatic void check();
    if (cyc >= 2) begin
      logic [STREAM-1:0] shifted;
      logic [STREAM-1:0] previous;
      previous = tower_ring[(cyc - 1) & 3];
      shifted = {{SLOT{1'b0}}, previous[STREAM-1:SLOT]};
      if (tower_out != shifted)
        fail("tower_out is not slots 1 to 3 of tower_in one cycle before, with slot 3 zero");
      if (tower_valid_out != valid_ring[(cyc - 1) & 3] || tower_crossing_out != crossing_ring[(cyc - 1) & 3])
        fail("tower_valid_out or tower_crossing_out is not its input one cycle before");
      if (sum_out != sum_ring[(cyc - 1) & 3])
        fail("sum_out is not sum_in one cycle before");
      if (cfg_out != cfg_ring[(cyc - 1) & 3])
        fail("cfg_out is not cfg_in one cycle before");
      if (halo_south_out != previous[39:0])
        fail("halo_south_out is not lanes 0 and 1 of slot 0 one cycle before");
      if (halo_north_out != previous[20*(LANES-2) +: 40])
        fail("halo_north_out is not the top two lanes of slot 0 one cycle before");
    end
    if (cyc < live_from)
      return;
    if ($isunknown(list_valid_out))
      fail("list_valid_out is unknown");
    if (list_valid_out && cfg_ring[(cyc - 2) & 3][31])
      fail("list_valid_out while the tile is in reset");

    // list_out holds the last merged list between lists and is 0 after reset
    if (cfg_ring[(cyc - 2) & 3][31]) begin
      held_list = '0;
      held_crossing = '0;
    end
    if (!list_valid_out && (list_out != held_list || list_crossing_out != held_crossing) && !hold_wrong)
      fail($sformatf("list_out or list_crossing_out is not the last list, or 0 after reset, without list_valid_out (crossing %0d, held %0d)", list_crossing_out, held_crossing));
    hold_wrong = !list_valid_out && (list_out != held_list || list_crossing_out != held_crossing);
    if (list_valid_out) begin
      held_list = list_t'(list_out);
      held_crossing = list_crossing_out;
    end

    if (vec_active && cyc >= vec_base) begin
      int line;
      line = cyc - vec_base;
      if (vec_due.exists(line)) begin
        if (!list_valid_out)
          fail($sformatf("vectors: no list_valid_out at line %0d", line));
        else if ({list_out, list_crossing_out} != vec_expect[vec_due[line]])
          fail($sformatf("vectors: list at line %0d differs from the model: %s, model %s", line, entry_text(entry_t'(list_out[38:0])), entry_text(entry_t'(vec_expect[vec_due[line]][46:8]))));
        vec_count++;
      end else if (list_valid_out)
        fail($sformatf("vectors: list_valid_out at line %0d, which the model does not list", line));
    end

    if (due_at.exists(cyc)) begin
      due_t entry;
      entry = due_at[cyc];
      due_at.delete(cyc);
      if (!list_valid_out)
        fail($sformatf("no list_valid_out for the list of crossing %0d", entry.crossing));
      else begin
        lists_checked++;
        if (entry.tied && cyc - entry.start > latency)
          latency = cyc - entry.start;
        if (list_crossing_out != entry.crossing)
          fail($sformatf("list_crossing_out %0d, expected %0d", list_crossing_out, entry.crossing));
        if (list_out != entry.list) begin
          list_t seen;
          seen = list_t'(list_out);
          fail($sformatf("list_out of crossing %0d differs", entry.crossing));
          for (int i = 0; i < 4; i++)
            $display("  entry %0d: dut %s | expected %s", i, entry_text(seen[i]), entry_text(entry.list[i]));
        end
        for (int i = 0; i < 4; i++)
          if (entry.list[i].et != 0)
            entries_seen++;
      end
    end else if (list_valid_out)
      fail($sformatf("list_valid_out with no list due (crossing %0d)", list_crossing_out));
  endfunction

  always begin
    @(posedge clk);
    cyc = cyc + 1;
    #(period_ns / 4.0);
    drive();
    reference_step();
    @(negedge clk);
    check();
  end

  // test helpers

  task automatic wait_cycle(int x);
    while (cyc < x)
      @(negedge clk);
  endtask

  function automatic logic [30:0] random_cuts();
    logic [7:0] f;
    logic [7:0] g;
    logic [14:0] threshold;
    f = 8'($urandom_range(255, 90));
    g = 8'($urandom_range(255, 30));
    threshold = 15'($urandom_range(300, 0));
    case ($urandom_range(9, 0))
      0: f = 8'd0;
      1: f = 8'd255;
      2: g = 8'd0;
      3: g = 8'd255;
      4: threshold = 15'd0;
      5: threshold = 15'h7FFF;
      6: begin f = 8'd128; g = 8'd255; end
      7: begin f = 8'd129; g = 8'd255; end
      default: ;
    endcase
    return {threshold, g, f};
  endfunction

  // a crossing of run valid columns from cycle u, its halo one cycle behind, and new cut values from u+1
  function automatic void schedule_crossing(int u, grid_t grid, logic [7:0] crossing, int run, bit new_cuts);
    if (u <= cyc + 1)
      fail("bench: crossing scheduled in the past");
    for (int t = 0; t < run; t++) begin
      column_t column;
      logic [SLOT-1:0] own;
      logic [39:0] south;
      logic [39:0] north;
      jet_reference::tile_column(grid, t < SPAN ? t : 0, own, south, north);
      column.valid = 1'b1;
      column.crossing = crossing;
      column.own = (t < SPAN) ? own : '0;
      column_at[u + t] = column;
      if (t < SPAN)
        halo_at[u + t + 1] = {north, south};
    end
    for (int t = run; t < SPAN; t++) begin
      logic [SLOT-1:0] own;
      logic [39:0] south;
      logic [39:0] north;
      jet_reference::tile_column(grid, t, own, south, north);
      halo_at[u + t + 1] = {north, south};
    end
    if (new_cuts)
      cuts_at[u + 1] = random_cuts();
  endfunction

  function automatic void schedule_reset(int from, int cycles);
    for (int i = 0; i < cycles; i++)
      reset_at[from + i] = 1;
  endfunction

  // an east list, sorted, with entries that tie the own list on ET and lane
  function automatic list_t east_list();
    list_t list;
    int entries;
    list = '0;
    entries = $urandom_range(4, 0);
    for (int i = 0; i < entries; i++) begin
      entry_t entry;
      entry.et = 15'($urandom_range(3000, 1));
      if ($urandom_range(3, 0) == 0 && held.size() > 0 && held[0].list[i].et != 0) begin
        entry.et = held[0].list[i].et;
        entry.lane = held[0].list[i].lane;
      end else
        entry.lane = 3'($urandom_range(LANES - 1, 0));
      entry.em = 14'($urandom_range(int'(entry.et) / 2, 0));
      entry.phi = 5'($urandom_range(SECTOR - 1, 0));
      entry.count = 2'($urandom_range(2, 0));
      list = jet_reference::insert_entry(list, entry);
    end
    return list;
  endfunction

  task automatic start_run();
    cfg_values = {15'd64, 8'd64, 8'd128};
    schedule_reset(0, 12);
    live_from = 4;
    wait_cycle(20);
  endtask

  task automatic finish_run();
    wait_cycle(cyc + 80);
    foreach (due_at[k])
      fail($sformatf("bench: list due in cycle %0d left unchecked", k));

    // cycles from a crossing's first column to its list, with the east list tied valid as in the east tile of a row
    if (test_name == "vectors")
      $display("FIGURE cycles %0d", latency);
    $display("checked %0d lists, %0d entries", lists_checked, entries_seen);
    if (lists_checked == 0)
      fail("bench: no list was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // tests

  task automatic test_vectors();
    int lines;
    int expected;
    int base;
    for (int i = 0; i < MAX_LINES; i++)
      vec_stim[i] = '1;
    for (int i = 0; i < MAX_EXPECT; i++) begin
      vec_expect[i] = '1;
      vec_cycles[i] = '1;
    end
    for (int i = 0; i < 3; i++)
      vec_config[i] = '1;
    $readmemh("tests/cases/tile_config.hex", vec_config);
    $readmemh("tests/cases/tile_stimulus.hex", vec_stim);
    $readmemh("tests/cases/tile_expected.hex", vec_expect);
    $readmemh("tests/cases/tile_expected_cycles.hex", vec_cycles);
    lines = 0;
    while (lines < MAX_LINES && vec_stim[lines][7:1] != 7'h7F)
      lines++;
    expected = 0;
    while (expected < MAX_EXPECT && vec_cycles[expected] != 32'hFFFF_FFFF)
      expected++;
    if (lines == 0 || expected == 0 || vec_config[2] == 32'hFFFF_FFFF) begin
      fail("vectors: a vector file is missing or empty");
      return;
    end
    cuts_at[cyc + 2] = {vec_config[2][14:0], vec_config[1][7:0], vec_config[0][7:0]};
    base = cyc + 10;
    for (int i = 0; i < lines; i++) begin
      column_t column;
      column.valid = vec_stim[i][0];
      column.crossing = vec_stim[i][15:8];
      column.own = vec_stim[i][16 +: SLOT];
      column_at[base + i] = column;
      halo_at[base + i] = vec_stim[i][16 + SLOT +: 80];
    end
    for (int k = 0; k < expected; k++)
      vec_due[int'(vec_cycles[k])] = k;
    vec_base = base;
    vec_active = 1;
    wait_cycle(base + lines + 40);
    vec_active = 0;
    if (vec_count != expected)
      fail($sformatf("vectors: %0d of %0d lists seen", vec_count, expected));
    $display("vectors: %0d stimulus lines, %0d lists compared with the model", lines, vec_count);
  endtask

  task automatic test_random();
    int u;
    logic [7:0] crossing;
    noise = 1;
    u = cyc + 10;
    crossing = 8'($urandom);
    for (int i = 0; i < 120; i++) begin
      grid_t grid;
      int run;
      int pick;
      wait_cycle(u - 10);
      case (i % 6)
        0: tower_source::make_tile_grid(KIND_DIAGONAL, grid);
        1, 4: tower_source::make_boundary(grid, cuts_of(cfg_values), 1);
        3: tower_source::make_tile_grid(KIND_VERTICAL, grid);
        5: tower_source::make_tile_grid(KIND_STACKED, grid);
        default: tower_source::make_tile_grid(KIND_MIXED, grid);
      endcase
      pick = $urandom_range(99, 0);
      run = SPAN;
      if (pick < 4)
        run = SPAN - 1;
      else if (pick < 8)
        run = SPAN + 1;
      schedule_crossing(u, grid, crossing, run, i % 3 != 1 && $urandom_range(99, 0) < 40);
      crossing++;
      pick = $urandom_range(99, 0);
      u += (pick < 10) ? 23 + int'(run > SPAN) * 2 : ((pick < 20) ? $urandom_range(40, 26) : 25);
    end
    wait_cycle(u + 40);
    noise = 0;
  endtask

  task automatic test_merge();
    int u;
    logic [7:0] crossing;
    east_mode = 0;
    noise = 1;
    u = cyc + 10;
    crossing = 8'($urandom);
    for (int i = 0; i < 100; i++) begin
      grid_t grid;
      int column;
      int arrival;
      wait_cycle(u - 10);
      tower_source::make_tile_grid(KIND_MIXED, grid);
      schedule_crossing(u, grid, crossing, (i % 11 == 5) ? 9 : SPAN, $urandom_range(99, 0) < 30);

      // the east list reaches a tile of column c in cycle u+40-4c, and a stray one finds no own list
      column = $urandom_range(2, 0);
      arrival = u + 40 - 4 * column;
      fork
        begin
          wait_cycle(arrival - 2);
          east_at[arrival] = east_list();
          if ($urandom_range(2, 0) == 0)
            east_at[u + 45] = east_list();
        end
      join_none
      crossing++;
      u += $urandom_range(99, 0) < 20 ? $urandom_range(30, 23) : 25;
    end
    wait_cycle(u + 60);
    noise = 0;
  endtask

  task automatic test_reset();
    int u;
    int offsets [14] = '{-1, 0, 1, 5, 20, 21, 22, 23, 27, 28, 29, 30, 31, 40};
    logic [7:0] crossing;
    noise = 1;
    u = cyc + 10;
    crossing = 8'd1;
    for (int i = 0; i < 56; i++) begin
      grid_t grid;
      int from;
      int cycles;
      int after;
      east_mode = (i >= 28) ? 0 : 1;
      wait_cycle(u - 10);
      tower_source::make_tile_grid(KIND_WORKLOAD, grid);
      schedule_crossing(u, grid, crossing, SPAN, 1);
      if (!east_mode)
        east_at[u + 40 - 4 * (i % 3)] = east_list();
      from = u + offsets[(i / 2) % 14];
      cycles = 1 + (i / 2) % 5;
      after = u + 25;

      // every other crossing meets a reset, and the next one starts in the first cycle after it where the stream allows
      if (i % 2 == 0) begin
        schedule_reset(from, cycles);
        after = from + cycles;
      end
      if (after < u + SPAN + 1)
        after = u + SPAN + 1;
      crossing++;
      u = after;
    end
    east_mode = 1;
    wait_cycle(u + 60);
    noise = 0;
  endtask

  task automatic test_malformed();
    int u;
    int runs [8] = '{SPAN - 1, SPAN + 1, 1, 2, 10, SPAN - 2, 60, SPAN};
    logic [7:0] crossing;
    noise = 1;
    u = cyc + 10;
    crossing = 8'd7;
    for (int i = 0; i < 48; i++) begin
      grid_t grid;
      int run;
      wait_cycle(u - 10);
      tower_source::make_tile_grid(KIND_WORKLOAD, grid);
      run = runs[i % 8];
      schedule_crossing(u, grid, crossing, run, 1);

      // a gap of one column inside, or a well formed crossing just after a reset
      if (i % 16 == 7)
        column_at.delete(u + 10);
      if (i % 16 == 15)
        schedule_reset(u - 3, 2);

      // a rise inside that starts nothing
      if (run < SPAN - 2 && i % 3 == 0)
        column_at[u + run + 1] = '{valid: 1'b1, crossing: crossing + 8'd100, own: '1};

      // a reset released while the stream runs
      if (i % 8 == 4)
        schedule_reset(u + run + 3, 4);
      if (i % 8 == 6)
        schedule_reset(u + 5, 6);
      crossing++;
      u += (run > SPAN) ? run + 3 : 25;
    end
    wait_cycle(u + 60);
    noise = 0;
  endtask

  // watchdog
  initial begin
    #(40000.0);
    fail("watchdog: the run did not end");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_run();
    case (test_name)
      "vectors": test_vectors();
      "random": test_random();
      "merge": test_merge();
      "reset": test_reset();
      "malformed": test_malformed();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_run();
  end

endmodule
