# ----------------------------------------------------------------------
# rtl.patch    Revision C1: queue bypass and residual node reuse
# ----------------------------------------------------------------------
--- a/rtl/dcu_shot_queue.sv
+++ b/rtl/dcu_shot_queue.sv
@@ -64,7 +64,7 @@
     // Bank arbitration
     // ------------------------------------------------------------------
 
-    // A read always takes its bank's port. A write that meets a read of
+    // A bank read always takes its port. A write that meets a read of
     // its bank is held for one edge. The held write lands at the next
     // edge, which has no read, and the next write to that bank comes an
     // edge later at the earliest.
@@ -83,11 +83,31 @@
     logic [63:0]             bank_wr_data [BANKS];
     logic [63:0]             bank_rd_data [BANKS];
 
+    // ------------------------------------------------------------------
+    // Bypass
+    // ------------------------------------------------------------------
+
+    // A word pushed into an empty queue is the next one to be read, so it
+    // is kept in the bypass register instead of its bank, and its read
+    // takes no bank. The register is busy until the word is popped, not
+    // only until its capture edge, because the head multiplexer reads it
+    // from there. Any other word goes to its bank, which keeps the order.
+    logic        bypass_busy;
+    logic        bypass_unread;
+    logic        bypass_take;
+    logic        bypass_read;
+    logic        head_bypass;
+    logic [63:0] bypass_word;
+
+    assign bypass_take = push_valid & ~stored & ~held_valid & ~bypass_busy;
+    assign bypass_read = read_now & bypass_unread;
+
+    // Bank ports
     always_comb begin
         for (int bank = 0; bank < BANKS; bank++) begin
-            bank_read[bank]    = read_now & (read_bank == 1'(bank));
+            bank_read[bank]    = read_now & ~bypass_unread & (read_bank == 1'(bank));
             bank_held[bank]    = held_valid & (held_bank == 1'(bank));
-            bank_push[bank]    = push_valid & (write_bank == 1'(bank));
+            bank_push[bank]    = push_valid & ~bypass_take & (write_bank == 1'(bank));
             bank_write[bank]   = ~bank_read[bank] & (bank_held[bank] | bank_push[bank]);
             bank_enable[bank]  = bank_read[bank] | bank_write[bank];
             bank_wr_data[bank] = bank_held[bank] ? held_word : push_data;
@@ -111,6 +131,8 @@
     // every access of its bank: a push by push_next, a held write by the
     // push it came from, and a read by a word stored or pushed. A read in
     // this cycle blocks one in the next, so the read bank cannot move.
+    // The bypass is decided only in the cycle of the access, so a push or
+    // read that it takes still opens the gate, for an edge with A_MEN low.
     logic [BANKS-1:0] ram_gate_enable;
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -133,6 +155,7 @@
     logic             read_clk;
     logic             state_clk;
     logic             held_clk;
+    logic             bypass_clk;
     logic [BANKS-1:0] ram_clk;
     logic [BANKS-1:0] capture_low_clk;
     logic [BANKS-1:0] capture_high_clk;
@@ -165,6 +188,19 @@
         .gated_clk   (held_clk)
     );
 
+    dcu_clock_gate u_gate_bypass (
+        .clk         (clk),
+        .enable      (bypass_take),
+        .test_enable (scan_en),
+        .gated_clk   (bypass_clk)
+    );
+
+    // While the bypass is busy, a pending read is always its word's, since
+    // no word is stored when it is taken and reads stay in order.
+    logic capture_pending;
+
+    assign capture_pending = read_pending & ~bypass_busy;
+
     for (genvar bank = 0; bank < BANKS; bank++) begin : g_gates
         dcu_clock_gate u_gate_ram (
             .clk         (clk),
@@ -175,14 +211,14 @@
 
         dcu_clock_gate u_gate_capture_low (
             .clk         (clk),
-            .enable      (read_pending & (captured_bank == 1'(bank))),
+            .enable      (capture_pending & (captured_bank == 1'(bank))),
             .test_enable (scan_en),
             .gated_clk   (capture_low_clk[bank])
         );
 
         dcu_clock_gate u_gate_capture_high (
             .clk         (clk),
-            .enable      (read_pending & (captured_bank == 1'(bank))),
+            .enable      (capture_pending & (captured_bank == 1'(bank))),
             .test_enable (scan_en),
             .gated_clk   (capture_high_clk[bank])
         );
@@ -210,13 +246,21 @@
 
     always_ff @(posedge state_clk or negedge rst_n) begin
         if (!rst_n) begin
-            read_pending <= 1'b0;
-            head_valid   <= 1'b0;
-            held_valid   <= 1'b0;
+            read_pending  <= 1'b0;
+            head_valid    <= 1'b0;
+            held_valid    <= 1'b0;
+            bypass_busy   <= 1'b0;
+            bypass_unread <= 1'b0;
+            head_bypass   <= 1'b0;
         end else begin
-            read_pending <= read_now;
-            head_valid   <= read_pending | (head_valid & ~head_ready);
-            held_valid   <= write_conflict;
+            read_pending  <= read_now;
+            head_valid    <= read_pending | (head_valid & ~head_ready);
+            held_valid    <= write_conflict;
+            bypass_busy   <= bypass_take | (bypass_busy & ~(pop & head_bypass));
+            bypass_unread <= bypass_take | (bypass_unread & ~bypass_read);
+            if (read_pending) begin
+                head_bypass <= bypass_busy;
+            end
         end
     end
 
@@ -227,15 +271,23 @@
         held_word    <= push_data;
     end
 
+    // Bypass word
+    always_ff @(posedge bypass_clk) begin
+        bypass_word <= push_data;
+    end
+
     // ------------------------------------------------------------------
     // Arrays and head register
     // ------------------------------------------------------------------
 
     // Read data arrives 5.2 to 6.6 ns after the read edge at the slow
     // corner, so each bank's output is captured with no logic in front of
-    // the flops. Those flops are the head register, and the bank select
-    // picks between them behind it.
+    // the flops. Those flops and the bypass register are the head
+    // register, and the selects pick between them behind it.
     logic [63:0] head_word [BANKS];
+    logic [63:0] bank_head;
+
+    assign head_data = head_bypass ? bypass_word : bank_head;
 
     for (genvar bank = 0; bank < BANKS; bank++) begin : g_capture
         logic [31:0] head_low;
@@ -263,7 +315,7 @@
             end
         end
 
-        assign head_data = head_select ? head_word[1] : head_word[0];
+        assign bank_head = head_select ? head_word[1] : head_word[0];
 
         dcu_sram_1p_256x64 u_bank0 (
             .clk     (ram_clk[0]),
@@ -283,7 +335,7 @@
             .rd_data (bank_rd_data[1])
         );
     end else begin : g_single
-        assign head_data = head_word[0];
+        assign bank_head = head_word[0];
 
         dcu_sram_1p_512x64 u_ram (
             .clk     (ram_clk[0]),
--- a/rtl/dcu_residual.sv
+++ b/rtl/dcu_residual.sv
@@ -115,6 +115,45 @@
     assign bank_done = host_stage[3];
 
     // ------------------------------------------------------------------
+    // Node reuse
+    // ------------------------------------------------------------------
+
+    // A shot in the cell and map of the last shot that read its nodes
+    // reads no bank, and takes the four nodes from the capture flops. The
+    // key is that shot's column and row, with the parity flops as their
+    // lowest bits, and the active map, which it loaded at the same edge.
+    // A host access, read or write, clears the valid bit as it is issued,
+    // because its read replaces a capture word and its write must reach
+    // the next shot.
+    logic       reuse_valid;
+    logic [3:0] key_column;
+    logic [3:0] key_row;
+    logic       parity_i;
+    logic       parity_j;
+    logic       column_match;
+    logic       row_match;
+    logic       map_match;
+    logic       reuse;
+    logic       shot_read;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            reuse_valid <= 1'b0;
+        end else begin
+            reuse_valid <= in_valid | (reuse_valid & ~host_issue);
+        end
+    end
+
+    // The compare works on the raw index so that it stays off the
+    // saturation. Half index 15 holds only cell 30, and takes both 30 and
+    // the last 1/32 of the axis.
+    assign column_match = (grid_x[19:16] == key_column) & ((grid_x[15] == parity_i) | (&key_column));
+    assign row_match    = (grid_y[19:16] == key_row) & ((grid_y[15] == parity_j) | (&key_row));
+    assign map_match    = ~in_field_start | (map_sel == active_map);
+    assign reuse        = reuse_valid & column_match & row_match & map_match;
+    assign shot_read    = in_valid & ~reuse;
+
+    // ------------------------------------------------------------------
     // Banks
     // ------------------------------------------------------------------
 
@@ -177,7 +216,7 @@
         end
 
         always_ff @(posedge clk) begin
-            enable <= load_address;
+            enable <= shot_read || host_select;
             write  <= load_data;
         end
 
@@ -266,8 +305,6 @@
     logic        clk_position;
     logic [14:0] shot_fraction_x;
     logic [14:0] shot_fraction_y;
-    logic        parity_i;
-    logic        parity_j;
 
     dcu_clock_gate u_gate_position (
         .clk         (clk),
@@ -281,6 +318,8 @@
         shot_fraction_y <= fraction_y;
         parity_i        <= cell_i[0];
         parity_j        <= cell_j[0];
+        key_column      <= cell_i[4:1];
+        key_row         <= cell_j[4:1];
     end
 
     // Corner nodes, cycle 3. A host read may overwrite the capture flops
