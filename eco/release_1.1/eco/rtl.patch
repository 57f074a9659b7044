--- a/rtl/top_readout.sv
+++ b/rtl/top_readout.sv
@@ -53,6 +53,9 @@
   logic                  packet_clk;
   logic                  read_done;
   logic [383:0]          packet;
+  logic [5:0]            read_parity;
+  logic [5:0]            data_parity;
+  logic [5:0]            header_parity;
   logic                  last_word_clk;
   logic [63:0]           last_word;
   logic [2:0]            word_index;
@@ -171,10 +174,21 @@
     .gated_clk(packet_clk)
   );
 
+  always_comb begin
+    for (int word = 0; word < 6; word++) begin
+      read_parity[word] = ^read_data[64*word +: 64];
+    end
+  end
+
   always_ff @(posedge packet_clk) begin
     packet <= read_data;
+    data_parity <= read_parity;
   end
 
+  // read_data is valid only in the cycle after the read, so a header held
+  // back by a stall in the cycle of word 5 or 6 takes the registered copy
+  assign header_parity = header_stale ? 6'd0 : (read_done ? read_parity : data_parity);
+
   // word 6 moves aside while word 5 is sent, which frees the packet
   // register for the next read one word early
   clock_gate u_last_word_gate (
@@ -206,6 +220,8 @@
     end else if (pending) begin
       next_valid = 1'b1;
       next_data[8:0] = {header_stale, header_crossing};
+      next_data[14:9] = header_parity;
+      next_data[15] = ^{header_stale, header_crossing};
       next_stale = header_stale;
       header_taken = advance;
     end
