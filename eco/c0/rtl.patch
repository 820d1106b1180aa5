# ----------------------------------------------------------------------
# rtl.patch    Revision C0: queues in single-port SRAM banks
# ----------------------------------------------------------------------
--- a/rtl/dcu_shot_queue.sv
+++ b/rtl/dcu_shot_queue.sv
@@ -1,8 +1,10 @@
 // ----------------------------------------------------------------------
-// dcu_shot_queue.sv    512 x 64 shot FIFO with gated clocks
+// dcu_shot_queue.sv    512 x 64 shot FIFO in single-port banks
 // ----------------------------------------------------------------------
 
-module dcu_shot_queue (
+module dcu_shot_queue #(
+    parameter int BANKS = 1
+) (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
@@ -16,6 +18,10 @@
     input  logic        head_ready
 );
 
+    // Two banks split the words by the address's lowest bit.
+    localparam int BANK_BITS    = (BANKS > 1) ? 1 : 0;
+    localparam int ADDRESS_BITS = 9 - BANK_BITS;
+
     // ------------------------------------------------------------------
     // Read scheduling
     // ------------------------------------------------------------------
@@ -26,7 +32,6 @@
     logic       stored;
     logic       pop;
     logic       read_now;
-    logic       ram_gate_enable;
     logic       state_enable;
 
     // The pointers carry a wrap bit, so equal pointers mean an empty array.
@@ -37,20 +42,86 @@
     assign pop    = head_valid & head_ready;
 
     // A word is read only when the head register is free at the capture
-    // edge, so the read data can go straight into it.
+    // edge, so the read data can go straight into it. Reads are therefore
+    // at least two edges apart.
     assign read_now = stored & ~read_pending & (~head_valid | head_ready);
 
-    assign state_enable = push_valid | read_now | read_pending | pop;
+    // Bank of the next write and the next read
+    logic write_bank;
+    logic read_bank;
+    logic next_write_bank;
+    logic captured_bank;
+
+    assign write_bank      = (BANKS > 1) ? write_pointer[0] : 1'b0;
+    assign read_bank       = (BANKS > 1) ? read_pointer[0] : 1'b0;
+    assign next_write_bank = (BANKS > 1) ? write_pointer[0] ^ push_valid : 1'b0;
+
+    // No read comes at the capture edge, so the pointer has moved on by
+    // exactly the word being captured.
+    assign captured_bank = (BANKS > 1) ? ~read_pointer[0] : 1'b0;
+
+    // ------------------------------------------------------------------
+    // Bank arbitration
+    // ------------------------------------------------------------------
+
+    // A read always takes its bank's port. A write that meets a read of
+    // its bank is held for one edge. The held write lands at the next
+    // edge, which has no read, and the next write to that bank comes an
+    // edge later at the earliest.
+    logic        held_valid;
+    logic        held_bank;
+    logic [8:0]  held_address;
+    logic [63:0] held_word;
+    logic        write_conflict;
+
+    logic [BANKS-1:0]        bank_read;
+    logic [BANKS-1:0]        bank_held;
+    logic [BANKS-1:0]        bank_push;
+    logic [BANKS-1:0]        bank_write;
+    logic [BANKS-1:0]        bank_enable;
+    logic [ADDRESS_BITS-1:0] bank_address [BANKS];
+    logic [63:0]             bank_wr_data [BANKS];
+    logic [63:0]             bank_rd_data [BANKS];
+
+    always_comb begin
+        for (int bank = 0; bank < BANKS; bank++) begin
+            bank_read[bank]    = read_now & (read_bank == 1'(bank));
+            bank_held[bank]    = held_valid & (held_bank == 1'(bank));
+            bank_push[bank]    = push_valid & (write_bank == 1'(bank));
+            bank_write[bank]   = ~bank_read[bank] & (bank_held[bank] | bank_push[bank]);
+            bank_enable[bank]  = bank_read[bank] | bank_write[bank];
+            bank_wr_data[bank] = bank_held[bank] ? held_word : push_data;
+
+            if (bank_read[bank]) begin
+                bank_address[bank] = read_pointer[8:BANK_BITS];
+            end else if (bank_held[bank]) begin
+                bank_address[bank] = held_address[8:BANK_BITS];
+            end else begin
+                bank_address[bank] = write_pointer[8:BANK_BITS];
+            end
+        end
+    end
+
+    assign write_conflict = |(bank_read & bank_push);
+
+    assign state_enable = push_valid | read_now | read_pending | pop | held_valid;
+
+    // The macro gates are clocked early for SRAM hold, so their enables
+    // must come straight from registers. Each is set one cycle ahead of
+    // every access of its bank: a push by push_next, a held write by the
+    // push it came from, and a read by a word stored or pushed. A read in
+    // this cycle blocks one in the next, so the read bank cannot move.
+    logic [BANKS-1:0] ram_gate_enable;
 
-    // The macro gate is clocked early for SRAM hold, so its enable must
-    // come straight from a register. That register is set one cycle ahead
-    // of every macro access, for a push by push_next and for a read by a
-    // word stored or pushed in the cycle before.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            ram_gate_enable <= 1'b0;
+            ram_gate_enable <= '0;
         end else begin
-            ram_gate_enable <= push_next | push_valid | stored;
+            for (int bank = 0; bank < BANKS; bank++) begin
+                ram_gate_enable[bank] <= (push_next & (next_write_bank == 1'(bank)))
+                                       | (push_valid & (write_bank == 1'(bank)))
+                                       | ((stored | push_valid) & (read_bank == 1'(bank)));
+            end
         end
     end
 
@@ -58,19 +129,13 @@
     // Clock gates
     // ------------------------------------------------------------------
 
-    logic ram_clk;
-    logic write_clk;
-    logic read_clk;
-    logic state_clk;
-    logic capture_low_clk;
-    logic capture_high_clk;
-
-    dcu_clock_gate u_gate_ram (
-        .clk         (clk),
-        .enable      (ram_gate_enable),
-        .test_enable (scan_en),
-        .gated_clk   (ram_clk)
-    );
+    logic             write_clk;
+    logic             read_clk;
+    logic             state_clk;
+    logic             held_clk;
+    logic [BANKS-1:0] ram_clk;
+    logic [BANKS-1:0] capture_low_clk;
+    logic [BANKS-1:0] capture_high_clk;
 
     dcu_clock_gate u_gate_write (
         .clk         (clk),
@@ -93,19 +158,35 @@
         .gated_clk   (state_clk)
     );
 
-    dcu_clock_gate u_gate_capture_low (
+    dcu_clock_gate u_gate_held (
         .clk         (clk),
-        .enable      (read_pending),
+        .enable      (write_conflict),
         .test_enable (scan_en),
-        .gated_clk   (capture_low_clk)
+        .gated_clk   (held_clk)
     );
 
-    dcu_clock_gate u_gate_capture_high (
-        .clk         (clk),
-        .enable      (read_pending),
-        .test_enable (scan_en),
-        .gated_clk   (capture_high_clk)
-    );
+    for (genvar bank = 0; bank < BANKS; bank++) begin : g_gates
+        dcu_clock_gate u_gate_ram (
+            .clk         (clk),
+            .enable      (ram_gate_enable[bank]),
+            .test_enable (scan_en),
+            .gated_clk   (ram_clk[bank])
+        );
+
+        dcu_clock_gate u_gate_capture_low (
+            .clk         (clk),
+            .enable      (read_pending & (captured_bank == 1'(bank))),
+            .test_enable (scan_en),
+            .gated_clk   (capture_low_clk[bank])
+        );
+
+        dcu_clock_gate u_gate_capture_high (
+            .clk         (clk),
+            .enable      (read_pending & (captured_bank == 1'(bank))),
+            .test_enable (scan_en),
+            .gated_clk   (capture_high_clk[bank])
+        );
+    end
 
     // ------------------------------------------------------------------
     // Pointers and state
@@ -131,57 +212,87 @@
         if (!rst_n) begin
             read_pending <= 1'b0;
             head_valid   <= 1'b0;
+            held_valid   <= 1'b0;
         end else begin
             read_pending <= read_now;
             head_valid   <= read_pending | (head_valid & ~head_ready);
+            held_valid   <= write_conflict;
         end
     end
 
+    // Held write
+    always_ff @(posedge held_clk) begin
+        held_bank    <= write_bank;
+        held_address <= write_pointer[8:0];
+        held_word    <= push_data;
+    end
+
     // ------------------------------------------------------------------
-    // Arrays
+    // Arrays and head register
     // ------------------------------------------------------------------
 
-    logic [63:0] read_data;
+    // Read data arrives 5.2 to 6.6 ns after the read edge at the slow
+    // corner, so each bank's output is captured with no logic in front of
+    // the flops. Those flops are the head register, and the bank select
+    // picks between them behind it.
+    logic [63:0] head_word [BANKS];
+
+    for (genvar bank = 0; bank < BANKS; bank++) begin : g_capture
+        logic [31:0] head_low;
+        logic [31:0] head_high;
 
-    dcu_sram_2p_512x32 u_ram_lo (
-        .wr_clk  (ram_clk),
-        .wr_en   (push_valid),
-        .wr_addr (write_pointer[8:0]),
-        .wr_data (push_data[31:0]),
-        .rd_clk  (ram_clk),
-        .rd_en   (read_now),
-        .rd_addr (read_pointer[8:0]),
-        .rd_data (read_data[31:0])
-    );
+        always_ff @(posedge capture_low_clk[bank]) begin
+            head_low <= bank_rd_data[bank][31:0];
+        end
 
-    dcu_sram_2p_512x32 u_ram_hi (
-        .wr_clk  (ram_clk),
-        .wr_en   (push_valid),
-        .wr_addr (write_pointer[8:0]),
-        .wr_data (push_data[63:32]),
-        .rd_clk  (ram_clk),
-        .rd_en   (read_now),
-        .rd_addr (read_pointer[8:0]),
-        .rd_data (read_data[63:32])
-    );
+        always_ff @(posedge capture_high_clk[bank]) begin
+            head_high <= bank_rd_data[bank][63:32];
+        end
 
-    // ------------------------------------------------------------------
-    // Head register
-    // ------------------------------------------------------------------
+        assign head_word[bank] = {head_high, head_low};
+    end
 
-    // Read data arrives about 6.7 ns after the read edge at the slow
-    // corner, so it is captured with no logic in front of the flops.
-    logic [31:0] head_low;
-    logic [31:0] head_high;
+    if (BANKS > 1) begin : g_banks
+        logic head_select;
 
-    always_ff @(posedge capture_low_clk) begin
-        head_low <= read_data[31:0];
-    end
+        always_ff @(posedge state_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                head_select <= 1'b0;
+            end else if (read_pending) begin
+                head_select <= captured_bank;
+            end
+        end
 
-    always_ff @(posedge capture_high_clk) begin
-        head_high <= read_data[63:32];
-    end
+        assign head_data = head_select ? head_word[1] : head_word[0];
 
-    assign head_data = {head_high, head_low};
+        dcu_sram_1p_256x64 u_bank0 (
+            .clk     (ram_clk[0]),
+            .enable  (bank_enable[0]),
+            .write   (bank_write[0]),
+            .addr    (bank_address[0]),
+            .wr_data (bank_wr_data[0]),
+            .rd_data (bank_rd_data[0])
+        );
+
+        dcu_sram_1p_256x64 u_bank1 (
+            .clk     (ram_clk[1]),
+            .enable  (bank_enable[1]),
+            .write   (bank_write[1]),
+            .addr    (bank_address[1]),
+            .wr_data (bank_wr_data[1]),
+            .rd_data (bank_rd_data[1])
+        );
+    end else begin : g_single
+        assign head_data = head_word[0];
+
+        dcu_sram_1p_512x64 u_ram (
+            .clk     (ram_clk[0]),
+            .enable  (bank_enable[0]),
+            .write   (bank_write[0]),
+            .addr    (bank_address[0]),
+            .wr_data (bank_wr_data[0]),
+            .rd_data (bank_rd_data[0])
+        );
+    end
 
 endmodule
--- a/rtl/dcu_sram_1p_256x64.sv
+++ b/rtl/dcu_sram_1p_256x64.sv
@@ -0,0 +1,34 @@
+// ----------------------------------------------------------------------
+// dcu_sram_1p_256x64.sv    Single-port 256x64 SRAM
+// ----------------------------------------------------------------------
+
+module dcu_sram_1p_256x64 (
+    input  logic        clk,
+    input  logic        enable,
+    input  logic        write,
+    input  logic [7:0]  addr,
+    input  logic [63:0] wr_data,
+    output logic [63:0] rd_data
+);
+
+    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
+        .A_CLK       (clk),
+        .A_MEN       (enable),
+        .A_WEN       (write),
+        .A_REN       (~write),
+        .A_ADDR      (addr),
+        .A_DIN       (wr_data),
+        .A_DLY       (1'b1),
+        .A_DOUT      (rd_data),
+        .A_BM        ({64{1'b1}}),
+        .A_BIST_CLK  (1'b0),
+        .A_BIST_EN   (1'b0),
+        .A_BIST_MEN  (1'b0),
+        .A_BIST_WEN  (1'b0),
+        .A_BIST_REN  (1'b0),
+        .A_BIST_ADDR (8'd0),
+        .A_BIST_DIN  (64'd0),
+        .A_BIST_BM   (64'd0)
+    );
+
+endmodule
--- a/rtl/dcu_sram_1p_512x64.sv
+++ b/rtl/dcu_sram_1p_512x64.sv
@@ -0,0 +1,34 @@
+// ----------------------------------------------------------------------
+// dcu_sram_1p_512x64.sv    Single-port 512x64 SRAM
+// ----------------------------------------------------------------------
+
+module dcu_sram_1p_512x64 (
+    input  logic        clk,
+    input  logic        enable,
+    input  logic        write,
+    input  logic [8:0]  addr,
+    input  logic [63:0] wr_data,
+    output logic [63:0] rd_data
+);
+
+    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
+        .A_CLK       (clk),
+        .A_MEN       (enable),
+        .A_WEN       (write),
+        .A_REN       (~write),
+        .A_ADDR      (addr),
+        .A_DIN       (wr_data),
+        .A_DLY       (1'b1),
+        .A_DOUT      (rd_data),
+        .A_BM        ({64{1'b1}}),
+        .A_BIST_CLK  (1'b0),
+        .A_BIST_EN   (1'b0),
+        .A_BIST_MEN  (1'b0),
+        .A_BIST_WEN  (1'b0),
+        .A_BIST_REN  (1'b0),
+        .A_BIST_ADDR (9'd0),
+        .A_BIST_DIN  (64'd0),
+        .A_BIST_BM   (64'd0)
+    );
+
+endmodule
--- a/rtl/echinus_dcu.sv
+++ b/rtl/echinus_dcu.sv
@@ -245,7 +245,9 @@
     logic [63:0] queued_word;
     logic        issue_ready;
 
-    dcu_shot_queue u_in_queue (
+    dcu_shot_queue #(
+        .BANKS (2)
+    ) u_in_queue (
         .clk        (core_clk),
         .rst_n      (rst_n),
         .scan_en    (scan_en),
@@ -597,7 +599,9 @@
     // The head moves to the output register only while that is empty, so
     // shot_out_ready reaches no queue logic. The output then runs at one
     // shot in two cycles at most, twice the stream rate.
-    dcu_shot_queue u_out_queue (
+    dcu_shot_queue #(
+        .BANKS (1)
+    ) u_out_queue (
         .clk        (core_clk),
         .rst_n      (rst_n),
         .scan_en    (scan_en),
