module tile_sort_tb;

  import jet_pkg::LANES;

  localparam int SLOT = 20 * LANES;
  localparam int STREAM = 4 * SLOT;
  localparam int SPAN = 22;
  localparam int SECTOR = 18;
  localparam int ROWS = LANES + 4;
  localparam int SORTED = (LANES + 1) / 2;
  localparam int RESET_CYCLES = 12;
  localparam int FIRST_START = 30;
  localparam int CROSSING_GAP = 25;
  localparam int LIST_DELAY = 31;

  // reset values of the cuts
  localparam int F = 'h80;
  localparam int G = 'h40;
  localparam int THRESHOLD = 'h40;
  localparam logic [30:0] CUTS = {15'(THRESHOLD), 8'(G), 8'(F)};

  typedef struct packed {
    logic [14:0] et;
    logic [13:0] em;
    logic [2:0] lane;
    logic [4:0] phi;
    logic [1:0] count;
  } entry_t;

  typedef entry_t [3:0] list_t;

  // clock
  logic clk = 1'b0;

  always #5 clk = ~clk;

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
  logic [31:0] cfg_in = {1'b1, CUTS};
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

  int errors = 0;
  int cycle = -1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic string entry_text(entry_t entry);
    return $sformatf("et %0d em %0d lane %0d p %0d n %0d", entry.et, entry.em, entry.lane, entry.phi, entry.count);
  endfunction

  // stimulus by cycle
  logic [SLOT-1:0] own_at [int];
  logic [7:0] crossing_at [int];
  logic [79:0] halo_at [int];

  // lists due by cycle
  list_t list_due [int];
  logic [7:0] crossing_due [int];
  int lists_checked = 0;
  int last_cycle = 0;

  // towers of one crossing, eta -2 to LANES+1 by stream column t, and the windows planned in it
  int tower_em [ROWS][SPAN];
  int tower_had [ROWS][SPAN];
  int planned_et [SECTOR][LANES];
  int profile [ROWS];
  int crossings = 0;
  logic [7:0] next_crossing = 8'hF6;

  // window sums by extended eta x = eta + 2 and stream column t
  int em3 [ROWS][SPAN];
  int et3 [ROWS][SPAN];
  int t5 [ROWS][SPAN];

  // coverage of the column sort, counted on columns whose windows all reach the checked list
  bit set_order_seen [32][6];
  int set_tie_seen [32];
  bit gather_seen [SORTED][LANES];
  int lane3_second = 0;
  int lane3_crossings = 0;

  // reference

  function automatic void window_sums();
    for (int x = 0; x < ROWS; x++)
      for (int t = 0; t < SPAN; t++) begin
        em3[x][t] = 0;
        et3[x][t] = 0;
        t5[x][t] = 0;
      end
    for (int x = 1; x < ROWS - 1; x++)
      for (int t = 1; t < SPAN - 1; t++)
        for (int dx = -1; dx <= 1; dx++)
          for (int dt = -1; dt <= 1; dt++) begin
            em3[x][t] += tower_em[x + dx][t + dt];
            et3[x][t] += tower_em[x + dx][t + dt] + tower_had[x + dx][t + dt];
          end
    for (int x = 2; x < ROWS - 2; x++)
      for (int t = 2; t < SPAN - 2; t++)
        for (int dx = -2; dx <= 2; dx++)
          for (int dt = -2; dt <= 2; dt++)
            t5[x][t] += tower_em[x + dx][t + dt] + tower_had[x + dx][t + dt];
  endfunction

  // the three cuts, then above the four windows before it in eta and phi and at least the four after
  function automatic bit window_passes(int lane, int p);
    int x;
    int t;
    int et;
    x = lane + 2;
    t = p + 2;
    et = et3[x][t];
    if (!(256 * em3[x][t] < F * et) || !(256 * (t5[x][t] - et) < G * et) || !(et > THRESHOLD))
      return 0;
    if (!(et > et3[x - 1][t - 1] && et > et3[x - 1][t] && et > et3[x - 1][t + 1] && et > et3[x][t - 1]))
      return 0;
    return et >= et3[x][t + 1] && et >= et3[x + 1][t - 1] && et >= et3[x + 1][t] && et >= et3[x + 1][t + 1];
  endfunction

  // higher ET, then lower lane, then lower column count, then lower local phi
  function automatic bit ranks_above(entry_t a, entry_t b);
    if (a.et != b.et)
      return a.et > b.et;
    if (a.lane != b.lane)
      return a.lane < b.lane;
    if (a.count != b.count)
      return a.count < b.count;
    return a.phi < b.phi;
  endfunction

  function automatic list_t insert_entry(list_t list, entry_t entry);
    list_t result;
    result = list;
    for (int i = 0; i < 4; i++)
      if (list[i].et == 0 || ranks_above(entry, list[i])) begin
        for (int k = 3; k > i; k--)
          result[k] = list[k - 1];
        result[i] = entry;
        return result;
      end
    return result;
  endfunction

  // the east list is tied empty, so list_out is the own list
  function automatic list_t own_list();
    list_t list;
    list = '0;
    for (int lane = 0; lane < LANES; lane++)
      for (int p = 0; p < SECTOR; p++)
        if (window_passes(lane, p)) begin
          entry_t entry;
          entry.et = 15'(et3[lane + 2][p + 2]);
          entry.em = 14'(em3[lane + 2][p + 2]);
          entry.lane = 3'(lane);
          entry.phi = 5'(p);
          entry.count = 2'd0;
          list = insert_entry(list, entry);
        end
    return list;
  endfunction

  // stimulus

  function automatic void clear_plan();
    for (int x = 0; x < ROWS; x++)
      for (int t = 0; t < SPAN; t++) begin
        tower_em[x][t] = 0;
        tower_had[x][t] = 0;
      end
    for (int p = 0; p < SECTOR; p++)
      for (int l = 0; l < LANES; l++)
        planned_et[p][l] = 0;
  endfunction

  function automatic void clear_profile();
    for (int x = 0; x < ROWS; x++)
      profile[x] = 0;
  endfunction

  // the profile, eta -2 to LANES+1, at local phi p and p+1, so a window at (lane, p) sums twice its three rows
  function automatic void put_profile(int p);
    for (int x = 0; x < ROWS; x++)
      for (int t = p + 2; t <= p + 3; t++)
        if (profile[x] > 0) begin
          tower_em[x][t] = profile[x] * 3 / 10;
          tower_had[x][t] = profile[x] - profile[x] * 3 / 10;
          if (tower_had[x][t] > 1023)
            fail($sformatf("bench: tower of %0d does not fit", profile[x]));
        end
  endfunction

  function automatic int smaller(int a, int b);
    return a < b ? a : b;
  endfunction

  // two passing windows with row sums low and high, whose rows sit between or beside the two lanes
  // so that no other lane is a local maximum and the ring stays under a quarter of the ET
  function automatic void put_pair(int p, int lower, int upper, int low, int high);
    int middle;
    int top;
    clear_profile();
    case (lower * 10 + upper)
      2: begin
        middle = smaller(low, high) / 2;
        profile[1] = low - middle;
        profile[3] = middle;
        profile[5] = high - middle;
      end
      3: begin
        middle = smaller(low, high) / 5;
        top = high / 2;
        profile[2] = low - middle;
        profile[3] = middle;
        profile[5] = high - top;
        profile[6] = top;
      end
      4: begin
        profile[2] = low - low / 2;
        profile[3] = low / 2;
        profile[6] = high / 2;
        profile[7] = high - high / 2;
      end
      13: begin
        middle = smaller(low, high) / 2;
        profile[2] = low - middle;
        profile[4] = middle;
        profile[6] = high - middle;
      end
      14: begin
        middle = smaller(low, high) / 5;
        top = high / 2;
        profile[2] = low - middle;
        profile[4] = middle;
        profile[6] = high - top;
        profile[7] = top;
      end
      24: begin
        // eta -2 as high as eta 1 keeps lane 0 from passing on its tie with lane 1
        middle = smaller(low, high) / 2;
        profile[0] = low - middle;
        profile[3] = low - middle;
        profile[5] = middle;
        profile[7] = high - middle;
      end
      default: fail($sformatf("bench: no profile for lanes %0d and %0d", lower, upper));
    endcase
    put_profile(p);
    planned_et[p][lower] = 2 * low;
    planned_et[p][upper] = 2 * high;
  endfunction

  // three passing windows in lanes 0, 2 and 4, each sum above half the middle one
  function automatic void put_triple(int p, int s0, int s2, int s4);
    clear_profile();
    profile[1] = s0 - s2 / 2;
    profile[3] = s2 / 2;
    profile[5] = s2 - s2 / 2;
    profile[7] = s4 - (s2 - s2 / 2);
    put_profile(p);
    planned_et[p][0] = 2 * s0;
    planned_et[p][2] = 2 * s2;
    planned_et[p][4] = 2 * s4;
  endfunction

  function automatic bit in_list(list_t list, int et, int lane, int p);
    for (int i = 0; i < 4; i++)
      if (int'(list[i].et) == et && int'(list[i].lane) == lane && int'(list[i].phi) == p)
        return 1;
    return 0;
  endfunction

  // index of the rank order among the orders of two or three lanes
  function automatic int order_code(int count, int first, int second, int third);
    if (count == 2)
      return first < second ? 0 : 1;
    if (first < second && second < third) return 0;
    if (first < third && third < second) return 1;
    if (second < first && first < third) return 2;
    if (second < third && third < first) return 3;
    if (third < first && first < second) return 4;
    return 5;
  endfunction

  // the planned crossing on the ports from cycle u, its list due at u+31
  function automatic void schedule_plan(int u);
    list_t expected;
    bit lane3_here;

    for (int t = 0; t < SPAN; t++) begin
      logic [SLOT-1:0] own;
      logic [79:0] halo;
      for (int l = 0; l < LANES; l++)
        own[20*l +: 20] = {10'(tower_had[l + 2][t]), 10'(tower_em[l + 2][t])};
      halo[19:0] = {10'(tower_had[0][t]), 10'(tower_em[0][t])};
      halo[39:20] = {10'(tower_had[1][t]), 10'(tower_em[1][t])};
      halo[59:40] = {10'(tower_had[LANES + 2][t]), 10'(tower_em[LANES + 2][t])};
      halo[79:60] = {10'(tower_had[LANES + 3][t]), 10'(tower_em[LANES + 3][t])};
      own_at[u + t] = own;
      crossing_at[u + t] = next_crossing;
      halo_at[u + t + 1] = halo;
    end
    window_sums();
    expected = own_list();
    list_due[u + LIST_DELAY] = expected;
    crossing_due[u + LIST_DELAY] = next_crossing;
    last_cycle = u + LIST_DELAY;

    // the windows that pass must be the planned ones
    lane3_here = 0;
    for (int p = 0; p < SECTOR; p++) begin
      int ranked [3];
      int count;
      int mask;
      bit seen;
      bit tie;
      count = 0;
      mask = 0;
      for (int l = 0; l < LANES; l++) begin
        bit passes;
        passes = window_passes(l, p);
        if (passes != (planned_et[p][l] != 0) || (passes && et3[l + 2][p + 2] != planned_et[p][l]))
          fail($sformatf("bench: crossing %0d, local phi %0d, lane %0d: the window passes %0d with ET %0d, planned ET %0d",
                         next_crossing, p, l, passes, et3[l + 2][p + 2], planned_et[p][l]));
        if (passes) begin
          if (count < 3)
            ranked[count] = l;
          count++;
          mask |= 1 << l;
        end
      end
      if (count < 2)
        continue;
      if (count > SORTED) begin
        fail($sformatf("bench: crossing %0d, local phi %0d has %0d passing windows", next_crossing, p, count));
        continue;
      end

      // rank within the column, higher ET first and the lower lane on equal ET
      for (int i = 1; i < count; i++)
        for (int j = i; j > 0 && et3[ranked[j] + 2][p + 2] > et3[ranked[j - 1] + 2][p + 2]; j--) begin
          int swap;
          swap = ranked[j];
          ranked[j] = ranked[j - 1];
          ranked[j - 1] = swap;
        end
      tie = 0;
      for (int i = 0; i + 1 < count; i++)
        if (et3[ranked[i] + 2][p + 2] == et3[ranked[i + 1] + 2][p + 2])
          tie = 1;

      seen = 1;
      for (int i = 0; i < count; i++)
        if (!in_list(expected, et3[ranked[i] + 2][p + 2], ranked[i], p))
          seen = 0;
      if (!seen)
        continue;
      set_order_seen[mask][order_code(count, ranked[0], ranked[1], count > 2 ? ranked[2] : 0)] = 1;
      if (tie)
        set_tie_seen[mask]++;
      for (int i = 0; i < count; i++)
        gather_seen[i][ranked[i]] = 1;
      if (count == 2 && ranked[1] == 3 && ranked[0] <= 1) begin
        lane3_second++;
        lane3_here = 1;
      end
    end
    if (lane3_here)
      lane3_crossings++;
    crossings++;
    next_crossing++;
  endfunction

  // plan

  int pair_lower [6] = '{0, 0, 0, 1, 1, 2};
  int pair_upper [6] = '{2, 3, 4, 3, 4, 4};
  int positions [4] = '{0, 6, 11, 17};
  int triple_sums [9][3] = '{
    '{500, 400, 300}, '{500, 300, 400}, '{400, 500, 300},
    '{300, 500, 400}, '{400, 300, 500}, '{300, 400, 500},
    '{450, 450, 450}, '{600, 600, 350}, '{350, 600, 600}};

  function automatic void build_plans();
    int u;
    int column;
    u = FIRST_START;

    // every pair with the lower lane ahead, tied and behind, two columns a crossing
    column = 0;
    clear_plan();
    for (int k = 0; k < 6; k++)
      for (int v = 0; v < 3; v++) begin
        int low;
        int high;
        low = 300 + 37 * k + 11 * v;
        high = (v == 0) ? low - 90 : ((v == 1) ? low : low + 120);
        put_pair(positions[column % 4], pair_lower[k], pair_upper[k], low, high);
        column++;
        if (column % 2 == 0) begin
          schedule_plan(u);
          u += CROSSING_GAP;
          clear_plan();
        end
      end

    // lane 3 just behind lane 0 or 1, at the sector edges, on near ties and beside another column
    for (int k = 0; k < 8; k++) begin
      int lower;
      int low;
      int high;
      int p;
      lower = k % 2;
      p = (k < 4) ? ((k < 2) ? 0 : 17) : 3 + 2 * k;
      low = 120 + 160 * k;
      high = (k % 3 == 0) ? low : ((k % 3 == 1) ? low - 1 : low / 2);
      clear_plan();
      put_pair(p, lower, 3, low, high);
      if (k >= 4)
        put_pair((p + 9) % SECTOR, 1 - lower, 4 - lower, high + 5 - 10 * (k % 2), low - 3);
      schedule_plan(u);
      u += CROSSING_GAP;
    end

    // lanes 0, 2 and 4 in every rank order, then with ties
    for (int k = 0; k < 9; k++) begin
      clear_plan();
      put_triple(2 + k, triple_sums[k][0], triple_sums[k][1], triple_sums[k][2]);
      schedule_plan(u);
      u += CROSSING_GAP;
    end

    // more windows than the list keeps, with every lane 3 window of slot 1 among the best four
    clear_plan();
    put_triple(4, 520, 380, 300);
    put_pair(12, 0, 3, 500, 460);
    schedule_plan(u);
    u += CROSSING_GAP;
    clear_plan();
    put_pair(1, 1, 3, 700, 690);
    put_pair(7, 0, 3, 650, 650);
    put_pair(14, 2, 4, 200, 150);
    schedule_plan(u);
  endfunction

  // run

  function automatic void drive();
    for (int i = 0; i < STREAM / 32; i++)
      tower_in[32*i +: 32] = $urandom;
    tower_in[SLOT-1:0] = own_at.exists(cycle) ? own_at[cycle] : '0;
    tower_valid_in = crossing_at.exists(cycle);
    tower_crossing_in = crossing_at.exists(cycle) ? crossing_at[cycle] : 8'($urandom);
    {halo_north_in, halo_south_in} = halo_at.exists(cycle) ? halo_at[cycle] : '0;
    sum_in = {16'($urandom), $urandom};
    cfg_in = {cycle < RESET_CYCLES ? 1'b1 : 1'b0, CUTS};
    list_in = '0;
    list_valid_in = 1'b1;
  endfunction

  function automatic void check();
    if (cycle < RESET_CYCLES + 2)
      return;
    if ($isunknown(list_valid_out)) begin
      fail("list_valid_out is unknown");
      return;
    end
    if (list_due.exists(cycle)) begin
      if (!list_valid_out)
        fail($sformatf("no list_valid_out for the list of crossing %0d", crossing_due[cycle]));
      else begin
        lists_checked++;
        if (list_crossing_out != crossing_due[cycle])
          fail($sformatf("list_crossing_out %0d, expected %0d", list_crossing_out, crossing_due[cycle]));
        if (list_out !== list_due[cycle]) begin
          list_t seen;
          seen = list_t'(list_out);
          fail($sformatf("list_out of crossing %0d differs", crossing_due[cycle]));
          for (int i = 0; i < 4; i++)
            $display("  entry %0d: dut %s | expected %s", i, entry_text(seen[i]), entry_text(list_due[cycle][i]));
        end
      end
    end else if (list_valid_out)
      fail($sformatf("list_valid_out with no list due (crossing %0d)", list_crossing_out));
  endfunction

  function automatic void report_coverage();
    int sets;
    int orders;
    int orders_seen;
    int ties;
    int points;
    int points_seen;
    string missing;
    sets = 0;
    orders = 0;
    orders_seen = 0;
    ties = 0;
    missing = "";
    for (int k = 0; k < 7; k++) begin
      int mask;
      int order_count;
      int seen;
      mask = (k < 6) ? (1 << pair_lower[k]) | (1 << pair_upper[k]) : 32'b10101;
      order_count = (k < 6) ? 2 : 6;
      seen = 0;
      for (int o = 0; o < order_count; o++)
        if (set_order_seen[mask][o])
          seen++;
        else
          missing = {missing, $sformatf(" lanes %05b order %0d", mask, o)};
      if (seen > 0)
        sets++;
      orders += order_count;
      orders_seen += seen;
      if (set_tie_seen[mask] > 0)
        ties++;
    end
    points = 0;
    points_seen = 0;
    for (int s = 0; s < SORTED; s++)
      for (int l = 0; l < LANES; l++)
        if (s < 2 || l % 2 == 0) begin
          points++;
          if (gather_seen[s][l])
            points_seen++;
          else
            missing = {missing, $sformatf(" slot %0d lane %0d", s, l)};
        end
    $display("coverage: lane sets %0d of 7, rank orders %0d of %0d, sets with an equal-ET order %0d of 7, slot and lane gathers %0d of %0d, lane 3 in slot 1 below lane 0 or 1 in %0d columns of %0d crossings",
             sets, orders_seen, orders, ties, points_seen, points, lane3_second, lane3_crossings);
    if (sets != 7 || orders_seen != orders || ties != 7 || points_seen != points)
      fail($sformatf("bench: coverage incomplete:%s", missing));
    if (lane3_second < 4)
      fail("bench: fewer than four columns with lane 3 in slot 1 below lane 0 or 1");
  endfunction

  initial begin
    void'($urandom(7));
    build_plans();
    while (cycle < last_cycle + 10) begin
      @(posedge clk);
      cycle++;
      #2;
      drive();
      @(negedge clk);
      check();
    end
    $display("checked %0d lists of %0d crossings", lists_checked, crossings);
    if (lists_checked != crossings)
      fail($sformatf("bench: %0d lists checked, %0d crossings sent", lists_checked, crossings));
    report_coverage();
    if (errors == 0)
      $display("SORT PASS");
    else
      $display("SORT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("ERROR watchdog: the run did not end");
    $display("SORT FAIL: watchdog");
    $finish;
  end

endmodule
