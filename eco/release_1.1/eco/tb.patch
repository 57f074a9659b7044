--- a/tb/jet_array_tb.sv
+++ b/tb/jet_array_tb.sv
@@ -210,6 +210,11 @@
   int burst_last = -1;
   int burst_packets = 0;
   int burst_headers [$];
+  logic [5:0] header_parity = '0;
+  int header_at [int];
+  int parity_seen [6][2] = '{default: '{default: 0}};
+  int header_bit_seen [2][2] = '{default: '{default: 0}};
+  bit ready_plan [int];
 
   // counter events
   typedef struct {
@@ -464,6 +469,10 @@
       1: cur_ready = 0;
       default: cur_ready = ($urandom_range(99, 0) < ready_high_percent);
     endcase
+    if (ready_plan.exists(cyc)) begin
+      cur_ready = ready_plan[cyc];
+      ready_plan.delete(cyc);
+    end
     ro_ready = cur_ready;
 
     for (int i = 0; i < 6; i++)
@@ -737,6 +746,13 @@
 
   // readout checks
 
+  function automatic logic [5:0] data_parity(logic [383:0] content);
+    logic [5:0] parity;
+    for (int k = 0; k < 6; k++)
+      parity[k] = ^content[64*k +: 64];
+    return parity;
+  endfunction
+
   function automatic void identify_packet();
     logic [7:0] address;
     pending_t entry;
@@ -744,6 +760,7 @@
     int high_read;
     bit can_stale;
     bit can_fresh;
+    logic [5:0] sent_parity;
     address = ro_data[7:0];
     while (pending.size() > 0 && pending[0].may_drop && pending[0].crossing != address) begin
       entry = pending.pop_front();
@@ -794,6 +811,12 @@
       burst_headers.push_back(cyc);
     end
     read_free_from = NEVER_CYCLE;
+    header_at[entry.accept_cycle] = cyc;
+    sent_parity = data_parity(entry.content);
+    if (!ro_data[8])
+      for (int k = 0; k < 6; k++)
+        parity_seen[k][sent_parity[k]]++;
+    header_bit_seen[ro_data[8]][^{ro_data[8], address}]++;
     packet = entry;
     packet_stale = ro_data[8];
     packet_active = 1;
@@ -838,13 +861,22 @@
       if (word_index == 5 && read_free_from > cyc)
         read_free_from = cyc;
       if (word_index == 0) begin
-        if (ro_data[7:0] != packet.crossing || ro_data[63:9] != 0 || ro_last)
+        logic [5:0] want_parity;
+        want_parity = packet_stale ? 6'b0 : data_parity(packet.content);
+        if (ro_data[7:0] != packet.crossing || ro_data[63:16] !== 0 || ro_last)
           fail($sformatf("bad readout header %h for crossing %0d", ro_data, packet.crossing));
+        if (ro_data[14:9] !== want_parity)
+          fail($sformatf("header of crossing %0d carries data parity %b, the words expected give %b", packet.crossing, ro_data[14:9], want_parity));
+        if (ro_data[15] !== ^ro_data[8:0])
+          fail($sformatf("header %h of crossing %0d has bit 15 at %0d, bits 8 to 0 give %0d", ro_data[15:0], packet.crossing, ro_data[15], ^ro_data[8:0]));
+        header_parity = ro_data[14:9];
       end else begin
         logic [63:0] want;
         want = packet_stale ? 64'b0 : packet.content[64*(word_index-1) +: 64];
         if (ro_data != want)
           fail($sformatf("readout word %0d of crossing %0d is %h, expected %h", word_index, packet.crossing, ro_data, want));
+        if (^ro_data !== header_parity[word_index-1])
+          fail($sformatf("readout word %0d of crossing %0d has %0s weight, its header bit %0d is %0d", word_index, packet.crossing, (^ro_data === 1'b1) ? "odd" : "even", 8 + word_index, header_parity[word_index-1]));
         if (ro_last != (word_index == 6))
           fail($sformatf("ro_last is %0d on word %0d", ro_last, word_index));
       end
@@ -1854,6 +1886,342 @@
     accept_rate = 0;
   endtask
 
+  // readout parity
+
+  string case_name = "";
+  int case_errors = 0;
+  int case_rounds = 0;
+  int parity_number = 0;
+  bit write_due [int];
+
+  typedef struct {
+    logic [7:0] number;
+    int kind;
+    int run;
+  } planned_t;
+
+  planned_t planned [int];
+
+  task automatic case_begin(string name);
+    case_name = name;
+    case_errors = errors;
+    case_rounds = 0;
+  endtask
+
+  task automatic case_end();
+    while (planned.size() > 0)
+      wait_cycles(1);
+    drain();
+    $display("case %0s: %0d rounds, %0d errors", case_name, case_rounds, errors - case_errors);
+  endtask
+
+  function automatic void parity_crossing(int start, logic [7:0] number, int kind = KIND_WORKLOAD, int run = SPAN);
+    planned_t entry;
+    if (start <= cyc + 31)
+      fail("bench: parity crossing planned too late");
+    entry.number = number;
+    entry.kind = kind;
+    entry.run = run;
+    planned[start] = entry;
+    write_due[start + CAND_LATENCY] = 1;
+  endfunction
+
+  // towers are drawn 30 cycles ahead of each planned start, in this one place, because Verilator expands a
+  // grid passed by value element by element at every call site and the build grows with each
+  task automatic parity_streams();
+    grid_t grid;
+    forever begin
+      @(negedge clk);
+      if (planned.exists(cyc + 30)) begin
+        tower_source::make_grid(planned[cyc + 30].kind, grid);
+        schedule_crossing(cyc + 30, grid, planned[cyc + 30].number, planned[cyc + 30].run);
+        planned.delete(cyc + 30);
+      end
+    end
+  endtask
+
+  function automatic void hold_ready(int from, int cycles);
+    for (int x = from; x < from + cycles; x++)
+      ready_plan[x] = 0;
+  endfunction
+
+  // the header of an accept is seen in the check of its first cycle, or of the next one, so a plan made
+  // from it may start two cycles after the header
+  task automatic wait_header(int accept_cycle, output int header);
+    int limit;
+    limit = accept_cycle + 200;
+    while (!header_at.exists(accept_cycle) && cyc < limit)
+      @(negedge clk);
+    header = header_at.exists(accept_cycle) ? header_at[accept_cycle] : -1;
+    if (header < 0)
+      fail($sformatf("%0s: no header for the accept in cycle %0d", case_name, accept_cycle));
+  endtask
+
+  // every crossing read out alone from an idle port, an empty and a malformed one among them
+  task automatic parity_weight();
+    int start;
+    start = cyc + 40;
+    for (int i = 0; i < 36; i++) begin
+      parity_crossing(start + 25 * i, 8'(parity_number + i), (i == 7) ? KIND_EMPTY : KIND_WORKLOAD, (i == 13) ? SPAN - 1 : SPAN);
+      schedule_case(start + 25 * i + CAND_LATENCY + 3, 8'(parity_number + i), 0);
+      case_rounds++;
+    end
+    parity_number += 36;
+    wait_cycle(start + 25 * 36 + CAND_LATENCY + 20);
+  endtask
+
+  task automatic parity_stale();
+    int start;
+    int header;
+    logic [7:0] q;
+
+    // unwritten addresses, which hold no candidates of this run
+    start = cyc + 10;
+    for (int i = 0; i < 4; i++)
+      schedule_case(start + 9 * i, 8'hF0 + 8'(i), 1);
+    wait_cycle(start + 50);
+    case_rounds++;
+
+    // a rewrite while the entry waits behind a held packet, and an accept of a crossing in the pipeline,
+    // both at addresses that hold candidates of an earlier crossing
+    q = 8'(parity_number);
+    parity_number += 5;
+    start = cyc + 40;
+    parity_crossing(start, q);
+    parity_crossing(start + 25, q + 8'd1);
+    parity_crossing(start + 50, q + 8'd2);
+    parity_crossing(start + 75, q + 8'd3);
+    parity_crossing(start + 100, q + 8'd1);
+    parity_crossing(start + 125, q + 8'd2);
+    parity_crossing(start + 150, q + 8'd4);
+    schedule_case(start + 75, q, 0);
+    schedule_case(start + 76, q + 8'd1, 1);
+    wait_header(start + 75, header);
+    if (header >= 0)
+      hold_ready(header + 2, 40);
+    schedule_case(start + 130, q + 8'd2, 1);
+    schedule_case(start + 131, q + 8'd3, 0);
+    wait_cycle(start + 220);
+    case_rounds++;
+  endtask
+
+  // eight accepts in consecutive cycles, twice, with capture writes falling among the packets
+  task automatic parity_back_to_back();
+    int start;
+    start = cyc + 40;
+    for (int i = 0; i < 17; i++)
+      parity_crossing(start + 25 * i, 8'(parity_number + i));
+    for (int k = 0; k < 8; k++) begin
+      schedule_case(start + 25 * 7 + CAND_LATENCY + 1 + k, 8'(parity_number + k), 0);
+      schedule_case(start + 25 * 16 + CAND_LATENCY + 1 + k, 8'(parity_number + 8 + k), 0);
+    end
+    parity_number += 17;
+    wait_cycle(start + 25 * 16 + CAND_LATENCY + 80);
+    case_rounds += 2;
+  endtask
+
+  // headers held for a few cycles after the short path, nine packets held behind a stalled port, then bursts
+  // against a port that takes words at random
+  task automatic parity_hold();
+    int start;
+    int header;
+    start = cyc + 40;
+    for (int i = 0; i < 24; i++)
+      parity_crossing(start + 25 * i, 8'(parity_number + i));
+    for (int m = 1; m <= 3; m++) begin
+      int first;
+      first = start + 25 * (2 * m) + CAND_LATENCY + 2;
+      schedule_case(first, 8'(parity_number + 2 * m - 2), 0);
+      schedule_case(first + 1, 8'(parity_number + 2 * m - 1), 0);
+      wait_header(first, header);
+      if (header >= 0)
+        hold_ready(header + 7, m);
+      case_rounds++;
+    end
+    wait_cycle(start + 25 * 10 + CAND_LATENCY + 2);
+    for (int k = 0; k < 9; k++)
+      schedule_case(cyc + 5 + k, 8'(parity_number + k), 0);
+    hold_ready(cyc + 2, 40);
+    wait_cycle(cyc + 120);
+    case_rounds++;
+    ready_mode = 2;
+    for (int round = 0; round < 3; round++) begin
+      ready_high_percent = 30 + 20 * round;
+      for (int k = 0; k < 5; k++)
+        schedule_case(cyc + 5 + 2 * k, 8'(parity_number + 4 * round + k), 0);
+      wait_cycles(90);
+      case_rounds++;
+    end
+    ready_mode = 0;
+    parity_number += 24;
+  endtask
+
+  // entry B (crossing x) is read while word 5 of packet A (crossing y) is on the port, and ro_ready is 0 in
+  // that cycle (word 5) or in the next (word 6). The round's third crossing is written inside the stall, at
+  // B's own address (write 1) or at another one (write 2), or far from it (write 0). With write 3 that
+  // capture write falls on A's word 5, so B is read with word 6 on the port and ro_ready is 0 from there.
+  // B's header is then held for a few cycles.
+  task automatic parity_stall(int word, int write, int amount, int hold);
+    int start;
+    int rewrite;
+    int first;
+    int header;
+    int read;
+    int cycles;
+    int next_header;
+    logic [7:0] y;
+    logic [7:0] x;
+    y = 8'(parity_number);
+    x = 8'(parity_number + 1);
+    parity_number += 3;
+    start = cyc + 40;
+    parity_crossing(start, y);
+    parity_crossing(start + 25, x);
+    parity_crossing(start + 50, (write == 1) ? x : x + 8'd1);
+    rewrite = start + 50 + CAND_LATENCY;
+    case (write)
+      0: first = rewrite - 21;
+      3: first = rewrite - 9;
+      default: first = rewrite - amount - 9;
+    endcase
+    schedule_case(first, y, 0);
+    schedule_case(first + 1, x, 0);
+    wait_header(first, header);
+    if (header < 0)
+      return;
+
+    // B is read in the first cycle of word 5 unless a capture write falls there
+    read = header + 5;
+    if (write == 3) begin
+      if (!write_due.exists(read))
+        fail($sformatf("%0s: bench: no capture write on word 5 in cycle %0d", case_name, read));
+      read++;
+    end else if (write_due.exists(read))
+      fail($sformatf("%0s: bench: a capture write falls on word 5 in cycle %0d", case_name, read));
+    case (write)
+      0, 3: cycles = amount;
+      default: cycles = (word == 5) ? rewrite - read + 1 : rewrite - read;
+    endcase
+    if (cycles < 1) begin
+      fail($sformatf("%0s: bench: the capture write in cycle %0d comes before the read in cycle %0d", case_name, rewrite, read));
+      return;
+    end
+    if (write == 3 || word == 5) begin
+      hold_ready(read, cycles);
+      next_header = read + cycles + ((write == 3) ? 1 : 2);
+    end else begin
+      hold_ready(read + 1, cycles);
+      next_header = read + cycles + 2;
+    end
+    if (write == 0)
+      for (int k = read; k <= next_header; k++)
+        if (write_due.exists(k))
+          fail($sformatf("%0s: bench: a capture write in cycle %0d falls inside the stall", case_name, k));
+    hold_ready(next_header, hold);
+    wait_cycle(next_header + hold + 12);
+    if (!header_at.exists(first + 1) || header_at[first + 1] != next_header)
+      fail($sformatf("%0s: header of crossing %0d not in cycle %0d, right after word 6", case_name, x, next_header));
+    case_rounds++;
+  endtask
+
+  // rst_n in mid-packet at several points, from B's read behind a stalled word 5 to the end of B's packet,
+  // then three packets of new crossings: one from an idle port, one right behind it and one read behind a
+  // stalled word 5
+  task automatic parity_reset(int offset);
+    int start;
+    int first;
+    int header;
+    logic [7:0] base;
+    base = 8'(parity_number);
+    parity_number += 10;
+    start = cyc + 40;
+    for (int i = 0; i < 10; i++)
+      parity_crossing(start + 25 * i, base + 8'(i));
+    first = start + 25 + CAND_LATENCY + 4;
+    schedule_accept(first, base);
+    schedule_accept(first + 1, base + 8'd1);
+    wait_header(first, header);
+    if (header < 0)
+      return;
+    hold_ready(header + 5, 4);
+    schedule_core_reset(header + 4 + offset, 4);
+
+    first = start + 25 * 8 + CAND_LATENCY + 2;
+    schedule_case(first, base + 8'd6, 0);
+    schedule_case(first + 1, base + 8'd7, 0);
+    schedule_case(first + 2, base + 8'd8, 0);
+    wait_header(first, header);
+    if (header < 0)
+      return;
+    hold_ready(header + 12, 2);
+    wait_cycle(header + 40);
+    case_rounds++;
+  endtask
+
+  task automatic test_parity();
+    int offsets [6] = '{0, 2, 4, 6, 9, 12};
+    fork
+      parity_streams();
+    join_none
+    set_cuts(8'hA0, 8'h50, 15'd40);
+    wait_reg_cycles(LOOP_REG_CYCLES + 5);
+
+    case_begin("stale");
+    parity_stale();
+    case_end();
+
+    case_begin("weight");
+    parity_weight();
+    case_end();
+
+    case_begin("back_to_back");
+    parity_back_to_back();
+    case_end();
+
+    case_begin("hold");
+    parity_hold();
+    case_end();
+
+    for (int word = 5; word <= 6; word++)
+      for (int write = 0; write <= 2; write++) begin
+        string name;
+        name = (word == 5) ? "stall_word5" : "stall_word6";
+        if (write == 1)
+          name = {name, "_write"};
+        if (write == 2)
+          name = {name, "_other"};
+        case_begin(name);
+        for (int amount = 1; amount <= 3; amount++)
+          parity_stall(word, write, (write == 0) ? 2 * amount - 1 : amount, amount - 1);
+        case_end();
+      end
+
+    case_begin("stall_word6_late");
+    for (int amount = 1; amount <= 3; amount++)
+      parity_stall(6, 3, amount, 3 - amount);
+    case_end();
+
+    case_begin("reset");
+    foreach (offsets[i])
+      parity_reset(offsets[i]);
+    case_end();
+
+    for (int k = 0; k < 6; k++)
+      for (int v = 0; v < 2; v++)
+        if (parity_seen[k][v] == 0)
+          fail($sformatf("parity: no fresh packet sent data word %0d at %0s weight", k + 1, v ? "odd" : "even"));
+    for (int stale = 0; stale < 2; stale++)
+      for (int v = 0; v < 2; v++)
+        if (header_bit_seen[stale][v] == 0)
+          fail($sformatf("parity: no %0s packet had bits 8 to 0 at %0s weight", stale ? "stale" : "fresh", v ? "odd" : "even"));
+    if (directed_seen != directed_stale.size())
+      fail($sformatf("%0d of %0d directed accepts reached the readout", directed_seen, directed_stale.size()));
+    $display("parity: %0d packets, data words at odd weight %0d %0d %0d %0d %0d %0d of the fresh ones", packets_seen,
+             parity_seen[0][1], parity_seen[1][1], parity_seen[2][1], parity_seen[3][1], parity_seen[4][1], parity_seen[5][1]);
+    wait_reg_cycles(SNAPSHOT_REG_CYCLES + 4);
+    read_counters();
+  endtask
+
   // watchdog
   initial begin
     realtime limit;
@@ -1884,6 +2252,7 @@
       "reset_reg": test_reset_reg();
       "reset_min": test_reset_min();
       "lanes": test_lanes();
+      "parity": test_parity();
       default: fail($sformatf("unknown test %0s", test_name));
     endcase
     finish_run();
