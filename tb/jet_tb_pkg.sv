package jet_tb_pkg;

  // geometry
  localparam int LANES = jet_pkg::LANES;
  localparam int ROWS = 4;
  localparam int COLS = 4;
  localparam int ETA = ROWS * LANES;
  localparam int EXT = ETA + 4;
  localparam int PHI = 72;
  localparam int SECTOR = 18;
  localparam int SPAN = 22;
  localparam int SLOT = 20 * LANES;
  localparam int TOWERS = ROWS * COLS * SLOT;

  // reset values of the cuts
  localparam logic [7:0] DEFAULT_F = 8'h80;
  localparam logic [7:0] DEFAULT_G = 8'h40;
  localparam logic [14:0] DEFAULT_THRESHOLD = 15'h0040;

  // kinds of crossing content
  localparam int KIND_WORKLOAD = 0;
  localparam int KIND_EMPTY = 1;
  localparam int KIND_NOISE = 2;
  localparam int KIND_DIAGONAL = 3;
  localparam int KIND_TIES = 4;
  localparam int KIND_SATURATED = 5;
  localparam int KIND_EXTREME = 6;
  localparam int KIND_MIXED = 7;
  localparam int KIND_BOUNDARY = 8;
  localparam int KIND_VERTICAL = 9;
  localparam int KIND_STACKED = 10;

  typedef logic [19:0] tower_t;
  typedef tower_t view_t [SPAN][EXT];
  typedef int sums_t [SPAN][EXT];
  typedef tower_t grid_t [EXT][PHI];

  typedef struct packed {
    logic [14:0] threshold;
    logic [7:0] g;
    logic [7:0] f;
  } cuts_t;

  typedef struct packed {
    logic [14:0] et;
    logic [13:0] em;
    logic [2:0] lane;
    logic [4:0] phi;
    logic [1:0] count;
  } entry_t;

  typedef entry_t [3:0] list_t;

  typedef struct packed {
    logic [14:0] et;
    logic [13:0] em;
    logic [4:0] eta;
    logic [6:0] phi;
  } candidate_t;

  // one cycle on the tower ports
  typedef struct packed {
    logic valid;
    logic [7:0] crossing;
    logic [159:0] halo_north;
    logic [159:0] halo_south;
    logic [TOWERS-1:0] et;
  } beat_t;

  function automatic cuts_t default_cuts();
    cuts_t cuts;
    cuts.f = DEFAULT_F;
    cuts.g = DEFAULT_G;
    cuts.threshold = DEFAULT_THRESHOLD;
    return cuts;
  endfunction

  function automatic tower_t tower(int em, int had);
    return tower_t'({had[9:0], em[9:0]});
  endfunction

  function automatic int wrap_phi(int phi);
    return ((phi % PHI) + PHI) % PHI;
  endfunction

  // global phi of column t of tile column c
  function automatic int stream_phi(int c, int t);
    return wrap_phi(SECTOR * c - 2 + t);
  endfunction

  // printing

  function automatic string candidate_text(logic [47:0] word);
    return $sformatf("et %0d em %0d eta %0d phi %0d x%0d", word[47:33], word[32:19], word[18:14], word[13:7], word[6:0]);
  endfunction

  function automatic string entry_text(entry_t entry);
    return $sformatf("et %0d em %0d lane %0d p %0d n %0d", entry.et, entry.em, entry.lane, entry.phi, entry.count);
  endfunction

  // the reference sits in static methods, which Verilator builds once instead of inlining them at every call
  class jet_reference;

    // stream packing

    static function automatic beat_t grid_beat(grid_t grid, int t, logic [7:0] crossing);
      beat_t beat;
      beat = '0;
      beat.valid = 1'b1;
      beat.crossing = crossing;
      for (int c = 0; c < COLS; c++) begin
        int phi;
        phi = stream_phi(c, t);
        beat.halo_south[40*c +: 20] = grid[0][phi];
        beat.halo_south[40*c+20 +: 20] = grid[1][phi];
        beat.halo_north[40*c +: 20] = grid[ETA+2][phi];
        beat.halo_north[40*c+20 +: 20] = grid[ETA+3][phi];
        for (int r = 0; r < ROWS; r++)
          for (int l = 0; l < LANES; l++)
            beat.et[(4*r+c)*SLOT + 20*l +: 20] = grid[2+LANES*r+l][phi];
      end
      return beat;
    endfunction

    static function automatic void beat_column(input beat_t beat, input int c, output tower_t column [EXT]);
      column[0] = beat.halo_south[40*c +: 20];
      column[1] = beat.halo_south[40*c+20 +: 20];
      column[ETA+2] = beat.halo_north[40*c +: 20];
      column[ETA+3] = beat.halo_north[40*c+20 +: 20];
      for (int r = 0; r < ROWS; r++)
        for (int l = 0; l < LANES; l++)
          column[2+LANES*r+l] = beat.et[(4*r+c)*SLOT + 20*l +: 20];
    endfunction

    // window sums, indexed by column t and extended eta x = eta + 2

    static function automatic void window_sums(input view_t view, output sums_t em3, output sums_t et3, output sums_t t5);
      sums_t em;
      sums_t total;
      for (int t = 0; t < SPAN; t++)
        for (int x = 0; x < EXT; x++) begin
          em[t][x] = int'(view[t][x][9:0]);
          total[t][x] = int'(view[t][x][9:0]) + int'(view[t][x][19:10]);
          em3[t][x] = 0;
          et3[t][x] = 0;
          t5[t][x] = 0;
        end
      for (int t = 1; t < SPAN-1; t++)
        for (int x = 1; x < EXT-1; x++)
          for (int dt = -1; dt <= 1; dt++)
            for (int dx = -1; dx <= 1; dx++) begin
              em3[t][x] += em[t+dt][x+dx];
              et3[t][x] += total[t+dt][x+dx];
            end
      for (int t = 2; t < SPAN-2; t++)
        for (int x = 2; x < EXT-2; x++)
          for (int dt = -2; dt <= 2; dt++)
            for (int dx = -2; dx <= 2; dx++)
              t5[t][x] += total[t+dt][x+dx];
    endfunction

    // cuts and local maximum

    static function automatic bit window_passes(sums_t em3, sums_t et3, sums_t t5, int t, int x, cuts_t cuts);
      int et;
      int em;
      int ring;
      et = et3[t][x];
      em = em3[t][x];
      ring = t5[t][x] - et;
      if (!(256 * em < int'(cuts.f) * et))
        return 0;
      if (!(256 * ring < int'(cuts.g) * et))
        return 0;
      if (!(et > int'(cuts.threshold)))
        return 0;

      // strict against the four windows ranked before, at least the four after
      if (!(et > et3[t-1][x-1] && et > et3[t][x-1] && et > et3[t+1][x-1] && et > et3[t-1][x]))
        return 0;
      if (!(et >= et3[t+1][x] && et >= et3[t-1][x+1] && et >= et3[t][x+1] && et >= et3[t+1][x+1]))
        return 0;
      return 1;
    endfunction

    // tile lists

    static function automatic bit ranks_above(entry_t a, entry_t b);
      if (a.et != b.et)
        return a.et > b.et;
      if (a.lane != b.lane)
        return a.lane < b.lane;
      if (a.count != b.count)
        return a.count < b.count;
      return a.phi < b.phi;
    endfunction

    static function automatic list_t insert_entry(list_t list, entry_t entry);
      list_t result;
      int place;
      if (entry.et == 0)
        return list;
      place = 4;
      for (int i = 3; i >= 0; i--)
        if (list[i].et == 0 || ranks_above(entry, list[i]))
          place = i;
      if (place == 4)
        return list;
      result = list;
      for (int i = 3; i > place; i--)
        result[i] = list[i-1];
      result[place] = entry;
      return result;
    endfunction

    static function automatic list_t tile_list(sums_t em3, sums_t et3, sums_t t5, int row, cuts_t cuts);
      list_t list;
      list = '0;
      for (int lane = 0; lane < LANES; lane++)
        for (int p = 0; p < SECTOR; p++) begin
          int x;
          int t;
          x = 2 + LANES * row + lane;
          t = p + 2;
          if (window_passes(em3, et3, t5, t, x, cuts)) begin
            entry_t entry;
            entry.et = 15'(et3[t][x]);
            entry.em = 14'(em3[t][x]);
            entry.lane = 3'(lane);
            entry.phi = 5'(p);
            entry.count = 2'd0;
            list = insert_entry(list, entry);
          end
        end
      return list;
    endfunction

    static function automatic list_t merge_lists(list_t own, list_t east);
      list_t result;
      result = '0;
      for (int i = 0; i < 4; i++)
        result = insert_entry(result, own[i]);
      for (int i = 0; i < 4; i++) begin
        entry_t entry;
        entry = east[i];
        if (entry.et != 0)
          entry.count = entry.count + 2'd1;
        result = insert_entry(result, entry);
      end
      return result;
    endfunction

    // row merge and candidate packing

    static function automatic bit candidate_above(candidate_t a, candidate_t b);
      if (a.et != b.et)
        return a.et > b.et;
      if (a.eta != b.eta)
        return a.eta < b.eta;
      return a.phi < b.phi;
    endfunction

    static function automatic logic [383:0] pack_candidates(list_t rows [ROWS], logic [7:0] crossing);
      candidate_t pool [16];
      bit taken [16];
      logic [383:0] data;
      for (int r = 0; r < ROWS; r++)
        for (int i = 0; i < 4; i++) begin
          entry_t entry;
          entry = rows[r][i];
          pool[4*r+i].et = entry.et;
          pool[4*r+i].em = entry.em;
          pool[4*r+i].eta = 5'(LANES * r + int'(entry.lane));
          pool[4*r+i].phi = 7'(SECTOR * int'(entry.count) + int'(entry.phi));
          taken[4*r+i] = 0;
        end
      data = '0;
      for (int rank = 0; rank < 8; rank++) begin
        int best;
        best = -1;
        for (int i = 0; i < 16; i++)
          if (!taken[i] && pool[i].et != 0)
            if (best < 0 || candidate_above(pool[i], pool[best]))
              best = i;
        if (best >= 0) begin
          taken[best] = 1;
          data[48*rank +: 48] = {pool[best].et, pool[best].em, pool[best].eta, pool[best].phi, crossing[6:0]};
        end
      end
      return data;
    endfunction

    static function automatic logic [383:0] expected_candidates(beat_t beats [SPAN], logic [7:0] crossing, cuts_t cuts);
      list_t own [ROWS][COLS];
      list_t rows [ROWS];
      for (int c = 0; c < COLS; c++) begin
        view_t view;
        sums_t em3;
        sums_t et3;
        sums_t t5;
        for (int t = 0; t < SPAN; t++) begin
          tower_t column [EXT];
          beat_column(beats[t], c, column);
          for (int x = 0; x < EXT; x++)
            view[t][x] = column[x];
        end
        window_sums(view, em3, et3, t5);
        for (int r = 0; r < ROWS; r++)
          own[r][c] = tile_list(em3, et3, t5, r, cuts);
      end
      for (int r = 0; r < ROWS; r++) begin
        rows[r] = '0;
        for (int c = COLS - 1; c >= 0; c--)
          rows[r] = merge_lists(own[r][c], rows[r]);
      end
      return pack_candidates(rows, crossing);
    endfunction

    // one tile alone, as tile (0, 0) of a grid, with its own lanes and halo rows

    static function automatic void tile_column(input grid_t grid, input int t, output logic [SLOT-1:0] own, output logic [39:0] south, output logic [39:0] north);
      int phi;
      phi = stream_phi(0, t);
      for (int l = 0; l < LANES; l++)
        own[20*l +: 20] = grid[2+l][phi];
      south = {grid[1][phi], grid[0][phi]};
      north = {grid[LANES+3][phi], grid[LANES+2][phi]};
    endfunction

    static function automatic list_t tile_reference(view_t view, cuts_t cuts);
      sums_t em3;
      sums_t et3;
      sums_t t5;
      window_sums(view, em3, et3, t5);
      return tile_list(em3, et3, t5, 0, cuts);
    endfunction

  endclass

  // crossing contents, built from a grid of towers over the whole array and its halo rows
  class tower_source;

    static function automatic int clamp(int value);
      return value > 1023 ? 1023 : (value < 0 ? 0 : value);
    endfunction

    static function automatic void put_tower(inout grid_t grid, input int x, input int phi, input int em, input int had);
      if (x >= 0 && x < EXT)
        grid[x][wrap_phi(phi)] = tower(clamp(em), clamp(had));
    endfunction

    // a centre tower inside a rim of eight equal towers, so its window is a strict local maximum
    static function automatic void put_peak(inout grid_t grid, input int x, input int phi, input int total, input int em_percent, input int rim = 1);
      int em;
      em = total * em_percent / 100;
      for (int dx = -1; dx <= 1; dx++)
        for (int dp = -1; dp <= 1; dp++)
          put_tower(grid, x + dx, phi + dp, rim * em_percent / 100, rim - rim * em_percent / 100);
      put_tower(grid, x, phi, em, total - em);
    endfunction

    static function automatic void clear_grid(output grid_t grid);
      for (int x = 0; x < EXT; x++)
        for (int p = 0; p < PHI; p++)
          grid[x][p] = '0;
    endfunction

    static function automatic void add_noise(inout grid_t grid, input int percent, input int top);
      for (int x = 0; x < EXT; x++)
        for (int p = 0; p < PHI; p++)
          if ($urandom_range(99, 0) < percent)
            grid[x][p] = tower($urandom_range(top, 0), $urandom_range(top, 0));
    endfunction

    // diagonal ties of two equal windows, placed inside a tile, across a row edge, a column edge or the phi seam
    static function automatic void add_diagonal(inout grid_t grid, input int place, input bit rising, input int value);
      int x;
      int q;
      int r;
      int c;
      r = $urandom_range(ROWS - 1, 0);
      c = $urandom_range(COLS - 1, 0);
      case (place)
        0: begin x = 2 + LANES * r + 1; q = SECTOR * c + 8; end
        1: begin x = 2 + LANES * (r % (ROWS - 1)) + LANES - 1; q = SECTOR * c + 5; end
        2: begin x = 2 + LANES * r + 1; q = rising ? SECTOR * c + SECTOR - 1 : SECTOR * c; end
        default: begin x = 2 + LANES * r + 1; q = rising ? PHI - 1 : 0; end
      endcase
      if (rising) begin
        put_tower(grid, x, q, value * 3 / 10, value - value * 3 / 10);
        put_tower(grid, x + 1, q + 1, value * 3 / 10, value - value * 3 / 10);
        put_tower(grid, x - 1, q - 1, value / 6, value / 2 - value / 6);
        put_tower(grid, x + 2, q + 2, value / 6, value / 2 - value / 6);
      end else begin
        put_tower(grid, x, q, value * 3 / 10, value - value * 3 / 10);
        put_tower(grid, x + 1, q - 1, value * 3 / 10, value - value * 3 / 10);
        put_tower(grid, x - 1, q + 1, value / 6, value / 2 - value / 6);
        put_tower(grid, x + 2, q - 2, value / 6, value / 2 - value / 6);
      end
    endfunction

    // a tower of the given total with an EM share below half, so the EM cut at its reset value passes
    static function automatic void put_share(inout grid_t grid, input int x, input int phi, input int total);
      int em;
      em = total * $urandom_range(45, 5) / 100;
      put_tower(grid, x, phi, em, total - em);
    endfunction

    // equal rows x-1 and x over phi q-1 to q+1 make the windows at (x-1, q) and (x, q) tie, so only the lower
    // one passes. A small tower below or above tips the pair by tip.
    static function automatic void put_vertical_tie(inout grid_t grid, input int x, input int q, input int tip);
      int a;
      int b;
      int c;
      a = $urandom_range(900, 30);
      b = $urandom_range(a, 1);
      c = $urandom_range(a, 1);
      for (int dx = -1; dx <= 0; dx++) begin
        put_tower(grid, x + dx, q - 1, b * 3 / 10, b - b * 3 / 10);
        put_tower(grid, x + dx, q, a * 3 / 10, a - a * 3 / 10);
        put_tower(grid, x + dx, q + 1, c * 3 / 10, c - c * 3 / 10);
      end
      if (tip > 0)
        put_tower(grid, x + 1, q, 0, tip);
      else if (tip < 0)
        put_tower(grid, x - 2, q, 0, -tip);
    endfunction

    // towers in rows x-1, x+1, x+3 and x+5 at phi q and q+1 make the windows at x, x+2 and x+4 of phi q local maxima
    static function automatic void put_stack(inout grid_t grid, input int x, input int q);
      for (int row = -1; row <= 5; row += 2)
        for (int dp = 0; dp <= 1; dp++)
          if (row > -1 || $urandom_range(1, 0))
            put_share(grid, x + row, q + dp, $urandom_range(2000, 40));
    endfunction

    // the same stack with its weakest window, by ET and then lane, in a chosen lane and with a chosen bit 10 of its EM
    static function automatic void put_ranked_stack(inout grid_t grid, input int x, input int q, input int weakest, input bit em_bit);
      int em [4][2];
      int had [4][2];
      for (int attempt = 0; attempt < 400; attempt++) begin
        int window_et [3];
        int window_em [3];
        int lowest;
        for (int row = 0; row < 4; row++)
          for (int dp = 0; dp < 2; dp++) begin
            int total;
            total = (row == 0 && $urandom_range(1, 0)) ? 0 : $urandom_range(2000, 40);
            em[row][dp] = total * $urandom_range(45, 5) / 100;
            had[row][dp] = (total - em[row][dp] > 1023) ? 1023 : total - em[row][dp];
          end
        for (int k = 0; k < 3; k++) begin
          window_et[k] = 0;
          window_em[k] = 0;
          for (int row = k; row <= k + 1; row++)
            for (int dp = 0; dp < 2; dp++) begin
              window_et[k] += em[row][dp] + had[row][dp];
              window_em[k] += em[row][dp];
            end
        end
        lowest = 2;
        for (int k = 1; k >= 0; k--)
          if (window_et[k] < window_et[lowest])
            lowest = k;
        if (lowest == weakest && window_em[lowest][10] == em_bit) begin
          for (int row = 0; row < 4; row++)
            for (int dp = 0; dp < 2; dp++)
              put_tower(grid, x - 1 + 2 * row, q + dp, em[row][dp], had[row][dp]);
          return;
        end
      end
    endfunction

    static function automatic int mixed_kind();
      int choice;
      choice = $urandom_range(KIND_EXTREME + 2, KIND_WORKLOAD);
      if (choice == KIND_EXTREME + 1)
        return KIND_VERTICAL;
      if (choice == KIND_EXTREME + 2)
        return KIND_STACKED;
      return choice;
    endfunction

    static function automatic void make_grid(int kind, output grid_t grid);
      int choice;
      clear_grid(grid);
      choice = kind;
      if (kind == KIND_MIXED)
        choice = mixed_kind();
      case (choice)
        KIND_WORKLOAD: begin
          add_noise(grid, 25, 40);
          repeat ($urandom_range(24, 6))
            put_peak(grid, $urandom_range(EXT - 1, 0), $urandom_range(PHI - 1, 0), $urandom_range(1800, 60), $urandom_range(80, 5));
        end
        KIND_EMPTY: ;
        KIND_NOISE: add_noise(grid, 60, 1023);
        KIND_DIAGONAL: begin
          add_noise(grid, 10, 8);
          repeat ($urandom_range(4, 1))
            add_diagonal(grid, $urandom_range(3, 0), 1'($urandom), $urandom_range(900, 120));
        end
        KIND_TIES: begin
          int total;
          int em;
          total = $urandom_range(900, 100);
          em = $urandom_range(40, 10);
          repeat ($urandom_range(20, 6))
            put_peak(grid, 2 + $urandom_range(ETA - 1, 0), 3 * $urandom_range(PHI / 3 - 1, 0), total, em);
        end
        KIND_VERTICAL:
          // three pairs in every tile column, at random rows, halo rows included
          for (int q = 2; q < PHI; q += 6)
            put_vertical_tie(grid, $urandom_range(EXT - 2, 2), q, $urandom_range(6, 0) - 3);
        KIND_STACKED:
          // a column of three passing windows in every tile, at local phi 2, 6, 10 or 14 by row
          for (int r = 0; r < ROWS; r++)
            for (int c = 0; c < COLS; c++)
              put_stack(grid, 2 + LANES * r, SECTOR * c + 2 + 4 * r);
        KIND_SATURATED: begin
          for (int x = 0; x < EXT; x++)
            for (int p = 0; p < PHI; p++)
              grid[x][p] = tower(1023, 1023);
          repeat ($urandom_range(3, 0))
            grid[$urandom_range(EXT - 1, 0)][$urandom_range(PHI - 1, 0)] = tower($urandom_range(1023, 0), $urandom_range(1023, 0));
        end
        default: begin
          // full 3x3 blocks give the widest window sums, and EM exactly half of ET
          repeat ($urandom_range(6, 1)) begin
            int x;
            int q;
            int had;
            x = $urandom_range(EXT - 2, 1);
            q = $urandom_range(PHI - 1, 0);
            had = 1023 - $urandom_range(1, 0);
            for (int dx = -1; dx <= 1; dx++)
              for (int dp = -1; dp <= 1; dp++)
                put_tower(grid, x + dx, q + dp, 1023, had);
          end
          if ($urandom_range(1, 0))
            for (int p = 0; p < PHI; p++) begin
              put_tower(grid, 0, p, 1023, 1023);
              put_tower(grid, EXT - 1, p, 1023, 1023);
            end
        end
      endcase
    endfunction

    // a window exactly on one cut or one step inside it, for the threshold (0), the EM fraction (1) or the ring (2)
    static function automatic void put_boundary(inout grid_t grid, input int x, input int phi, input int which, input int step, input cuts_t cuts);
      int f;
      int g;
      int threshold;
      f = int'(cuts.f);
      g = int'(cuts.g);
      threshold = int'(cuts.threshold);
      case (which)
        0: begin
          int centre;
          centre = threshold + step - 8;
          if (centre >= 0 && centre <= 1023) begin
            put_peak(grid, x, phi, 0, 0);
            put_tower(grid, x, phi, 0, centre);
          end
        end
        1:
          for (int k = 8; k >= 1; k--)
            if (f > 0 && 256 * k > threshold && f * k <= 1023 && 256 * k - 8 - f * k <= 1023) begin
              put_peak(grid, x, phi, 0, 0);
              put_tower(grid, x, phi, f * k - step, 256 * k - 8 - f * k + step);
              break;
            end
        default: begin
          // ET is 256*m, so a ring of g*m sits exactly on the cut. A heavy rim keeps the centre the
          // local maximum against the sixteen ring towers, which share the ring evenly.
          int m;
          int rim;
          int ring;
          int tower_index;
          m = $urandom_range(16, 13);
          rim = 400;
          ring = g * m - step;
          tower_index = 0;
          if (g > 0 && threshold < 256 * m) begin
            put_peak(grid, x, phi, 256 * m - 8 * rim, 0, rim);
            for (int dx = -2; dx <= 2; dx++)
              for (int dp = -2; dp <= 2; dp++)
                if (dx == -2 || dx == 2 || dp == -2 || dp == 2) begin
                  put_tower(grid, x + dx, phi + dp, 0, ring / 16 + int'(tower_index < ring % 16));
                  tower_index++;
                end
          end
        end
      endcase
    endfunction

    static function automatic void make_boundary(output grid_t grid, input cuts_t cuts, input bit tile_only);
      bit used [32];
      clear_grid(grid);
      for (int i = 0; i < 32; i++)
        used[i] = 0;
      for (int i = 0; i < (tile_only ? 3 : 6); i++) begin
        int slot;
        slot = tile_only ? i : $urandom_range(23, 0);
        while (used[slot])
          slot = (slot + 1) % 24;
        used[slot] = 1;
        if (tile_only)
          put_boundary(grid, $urandom_range(LANES + 1, 2), 2 + 6 * slot, $urandom_range(2, 0), $urandom_range(1, 0), cuts);
        else
          put_boundary(grid, 3 + 7 * (slot % 3) + $urandom_range(2, 0), 2 + 9 * (slot / 3) + $urandom_range(4, 0), i / 2, i % 2, cuts);
      end
    endfunction

    // the same contents kept to tile (0, 0) and its halo, eta -2 to LANES+1 and phi -2 to 19
    static function automatic void make_tile_grid(int kind, output grid_t grid);
      int choice;
      clear_grid(grid);
      choice = kind;
      if (kind == KIND_MIXED)
        choice = mixed_kind();
      case (choice)
        KIND_WORKLOAD: begin
          for (int x = 0; x < LANES + 4; x++)
            for (int p = -2; p < SECTOR + 2; p++)
              if ($urandom_range(99, 0) < 25)
                put_tower(grid, x, p, $urandom_range(40, 0), $urandom_range(40, 0));
          repeat ($urandom_range(8, 2))
            put_peak(grid, $urandom_range(LANES + 3, 0), $urandom_range(SECTOR + 1, 0) - 2, $urandom_range(1800, 60), $urandom_range(80, 5));
        end
        KIND_EMPTY: ;
        KIND_NOISE:
          for (int x = 0; x < LANES + 4; x++)
            for (int p = -2; p < SECTOR + 2; p++)
              if ($urandom_range(99, 0) < 60)
                put_tower(grid, x, p, $urandom_range(1023, 0), $urandom_range(1023, 0));
        KIND_DIAGONAL:
          repeat ($urandom_range(3, 1)) begin
            int x;
            int q;
            int value;
            int direction;
            value = $urandom_range(900, 120);
            direction = $urandom_range(1, 0) ? 1 : -1;

            // inside, on the south or north lane, or on the first or last local phi
            case ($urandom_range(4, 0))
              0: begin x = 3; q = 8; end
              1: begin x = 1; q = 6; end
              2: begin x = LANES + 1; q = 10; end
              3: begin x = 3; q = (direction > 0) ? -1 : 0; end
              default: begin x = 3; q = (direction > 0) ? SECTOR - 1 : SECTOR; end
            endcase
            put_tower(grid, x, q, value * 3 / 10, value - value * 3 / 10);
            put_tower(grid, x + 1, q + direction, value * 3 / 10, value - value * 3 / 10);
            put_tower(grid, x - 1, q - direction, value / 6, value / 2 - value / 6);
            put_tower(grid, x + 2, q + 2 * direction, value / 6, value / 2 - value / 6);
          end
        KIND_TIES: begin
          int total;
          int em;
          total = $urandom_range(900, 100);
          em = $urandom_range(40, 10);
          repeat ($urandom_range(9, 3))
            put_peak(grid, 2 + $urandom_range(LANES - 1, 0), 3 * $urandom_range(5, 0), total, em);
        end
        KIND_VERTICAL: begin
          int q;
          q = $urandom_range(4, 0);
          repeat ($urandom_range(3, 1)) begin
            put_vertical_tie(grid, $urandom_range(LANES + 2, 2), q, $urandom_range(6, 0) - 3);
            q += 6;
          end
        end
        KIND_STACKED: begin
          put_stack(grid, 2, $urandom_range(6, 0));
          if ($urandom_range(1, 0))
            put_stack(grid, 2, $urandom_range(15, 11));
        end
        KIND_SATURATED: begin
          for (int x = 0; x < LANES + 4; x++)
            for (int p = -2; p < SECTOR + 2; p++)
              put_tower(grid, x, p, 1023, 1023);
          repeat ($urandom_range(3, 0))
            put_tower(grid, $urandom_range(LANES + 3, 0), $urandom_range(SECTOR + 1, 0) - 2, $urandom_range(1023, 0), $urandom_range(1023, 0));
        end
        default:
          repeat ($urandom_range(3, 1)) begin
            int x;
            int q;
            int had;
            x = $urandom_range(LANES + 2, 1);
            q = $urandom_range(SECTOR + 1, 0) - 1;
            had = 1023 - $urandom_range(1, 0);
            for (int dx = -1; dx <= 1; dx++)
              for (int dp = -1; dp <= 1; dp++)
                put_tower(grid, x + dx, q + dp, 1023, had);
          end
      endcase
    endfunction

    // configuration probes, two windows per chosen tile at local phi 0 or 1 and 16 or 17 that pass on one side of a cut only
    static function automatic void make_probe(output grid_t grid, input int index, input int parameter_kind, input int low, input int high);
      clear_grid(grid);
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < COLS; c++) begin
          int x;
          int q;
          x = 2 + LANES * r;
          q = SECTOR * c;
          if (r == (index + c) % ROWS) begin
            int window;
            int rim;
            int em_percent;
            int corner;
            int qa;
            int qb;
            qa = q + (index & 1);
            qb = q + 16 + ((index >> 1) & 1);
            window = 1300 + 10 * r + c;
            rim = 1;
            em_percent = 20;
            corner = 0;
            case (parameter_kind)
              0: em_percent = (low + high) * 50 / 256;
              1: window = (low + high) / 2 + r;
              default: begin
                // the rim outweighs the ring corners, so the centre stays the local maximum
                rim = 40;
                corner = window * (low + high) / 2 / 256 / 4;
              end
            endcase
            put_peak(grid, x + 1, qa, window - 8 * rim, em_percent, rim);
            put_peak(grid, x + 2, qb, window + 1 - 8 * rim, em_percent, rim);
            if (corner > 0)
              for (int dx = -2; dx <= 2; dx += 4)
                for (int dp = -2; dp <= 2; dp += 4) begin
                  put_tower(grid, x + 1 + dx, qa + dp, 0, corner);
                  put_tower(grid, x + 2 + dx, qb + dp, 0, corner);
                end
          end else begin
            put_peak(grid, x + 1, q + 8, 200 + 10 * r + c, 20);
            put_peak(grid, x + 2, q + 12, 150 + 10 * r + c, 20);
          end
        end
    endfunction

  endclass

endpackage
