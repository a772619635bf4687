diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -27,12 +27,14 @@
 
   // CONFIGURATION
   output logic                       cfg_prio,
+  output logic [1:0]                 cfg_guard,
 
   // CORE STATUS (clk domain)
   input  logic                       st_te,
   input  logic                       st_blank,
   input  logic [ROW_W-1:0]           st_scan_row,
   input  logic                       st_prio,
+  input  logic [1:0]                 st_guard,
   input  logic                       st_prot_active,
   input  logic [COL_W-1:0]           win_a_sc,
   input  logic [COL_W-1:0]           win_a_ec,
@@ -58,11 +60,13 @@
   logic              aw_error;
   logic              w_full;                    // data held, address not yet seen
   logic              w_prio;
+  logic [1:0]        w_guard;
   logic              w_strobe;
   logic              write_fire;
   logic [WORD_W-1:0] write_word;
   logic              write_error;
   logic              write_prio;
+  logic [1:0]        write_guard;
   logic              write_strobe;
   logic              ar_error;
   logic [31:0]       read_value;
@@ -97,6 +101,7 @@
   assign write_word = aw_full ? aw_word : axi_awaddr[5:2];
   assign write_error = aw_full ? aw_error : unmapped(axi_awaddr);
   assign write_prio = w_full ? w_prio : axi_wdata[0];
+  assign write_guard = w_full ? w_guard : axi_wdata[5:4];
   assign write_strobe = w_full ? w_strobe : axi_wstrb[0];
 
   always_ff @(posedge axi_clk) begin
@@ -116,6 +121,7 @@
     end
     if (w_take) begin
       w_prio <= axi_wdata[0];
+      w_guard <= axi_wdata[5:4];
       w_strobe <= axi_wstrb[0];
     end
   end
@@ -139,8 +145,10 @@
   always_ff @(posedge axi_clk) begin
     if (!rst_n) begin
       cfg_prio <= 1'b1;
+      cfg_guard <= '0;
     end else if (write_fire && !write_error && write_word == WORD_W'(REG_CTRL[5:2]) && write_strobe) begin
       cfg_prio <= write_prio;
+      cfg_guard <= write_guard;
     end
   end
 
@@ -158,8 +166,8 @@
   always_comb begin
     case (axi_araddr[5:2])
       WORD_W'(REG_ID[5:2]):         read_value = ID_VALUE;
-      WORD_W'(REG_CTRL[5:2]):       read_value = {31'b0, cfg_prio};
-      WORD_W'(REG_STATUS[5:2]):     read_value = {14'b0, st_prot_active, st_prio, st_scan_row, 6'b0, st_blank, st_te};
+      WORD_W'(REG_CTRL[5:2]):       read_value = {26'b0, cfg_guard, 3'b0, cfg_prio};
+      WORD_W'(REG_STATUS[5:2]):     read_value = {12'b0, st_guard, st_prot_active, st_prio, st_scan_row, 6'b0, st_blank, st_te};
       WORD_W'(REG_WIN_A_COL[5:2]):  read_value = {7'b0, win_a_ec, 7'b0, win_a_sc};
       WORD_W'(REG_WIN_A_PAGE[5:2]): read_value = {8'b0, win_a_ep, 8'b0, win_a_sp};
       WORD_W'(REG_WIN_B_COL[5:2]):  read_value = {7'b0, win_b_ec, 7'b0, win_b_sc};
diff -ruN a/rtl/bank_ctrl.sv b/rtl/bank_ctrl.sv
--- a/rtl/bank_ctrl.sv
+++ b/rtl/bank_ctrl.sv
@@ -36,6 +36,7 @@
   // SCAN-OUT
   input  logic               scan_active,
   input  logic [ROW_W-1:0]   scan_row,
+  input  logic [1:0]         guard,
   input  logic               scan_rd_valid,
   input  logic [BANK_W-1:0]  scan_rd_bank,
   input  logic [ADDR_W-1:0]  scan_rd_addr,
@@ -128,6 +129,7 @@
   tear_guard u_guard (
     .scan_active (scan_active),
     .scan_row    (scan_row),
+    .guard       (guard),
     .a_row       (a_head_row),
     .b_row       (b_head_row),
     .a_write_hold(a_write_hold),
diff -ruN a/rtl/dsib.sv b/rtl/dsib.sv
--- a/rtl/dsib.sv
+++ b/rtl/dsib.sv
@@ -148,6 +148,7 @@
   logic [COL_W-1:0]      b_prot_sc, b_prot_ec;
   logic [ROW_W-1:0]      b_prot_sp, b_prot_ep;
   logic                  prio;
+  logic [1:0]            guard;
 
   window_gen u_win_a (
     .clk            (clk),
@@ -223,6 +224,7 @@
   logic [NUM_BANKS-1:0]          rd_valid;
   logic [NUM_BANKS*DATA_W-1:0]   rd_data;
   logic                          cfg_prio;
+  logic [1:0]                    cfg_guard;
   logic                          blank;
 
   scan_out u_scan (
@@ -245,11 +247,25 @@
     .scan_row     (scan_row),
     .blank        (blank),
     .cfg_prio     (cfg_prio),
-    .prio         (prio)
+    .prio         (prio),
+    .cfg_guard    (cfg_guard),
+    .guard        (guard)
   );
 
   // BANKS
   for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
+    // Each bank's compare reads a copy of CTRL.GUARD beside its arbiter. The copy follows cfg_guard
+    // through blanking and holds from the row 0 request on, so while any row is guarded it equals the
+    // scan-out's copy, which loads at that same edge. A copy passed on from the scan-out's copy would
+    // lag it into the grants of the frame's first rows.
+    logic [1:0] guard_copy;
+
+    always_ff @(posedge clk) begin
+      if (!scan_active) begin
+        guard_copy <= cfg_guard;
+      end
+    end
+
     bank_ctrl #(
       .BANK_INDEX(bank)
     ) u_bank (
@@ -277,6 +293,7 @@
       .prot_ep      (prot_ep),
       .scan_active  (scan_active),
       .scan_row     (scan_row),
+      .guard        (guard_copy),
       .scan_rd_valid(scan_rd_valid),
       .scan_rd_bank (scan_rd_bank),
       .scan_rd_addr (scan_rd_addr),
@@ -321,10 +338,12 @@
     .axi_rvalid    (axi_rvalid),
     .axi_rready    (axi_rready),
     .cfg_prio      (cfg_prio),
+    .cfg_guard     (cfg_guard),
     .st_te         (te),
     .st_blank      (blank),
     .st_scan_row   (scan_row),
     .st_prio       (prio),
+    .st_guard      (guard),
     .st_prot_active(prot_active),
     .win_a_sc      (a_win_sc),
     .win_a_ec      (a_win_ec),
diff -ruN a/rtl/scan_out.sv b/rtl/scan_out.sv
--- a/rtl/scan_out.sv
+++ b/rtl/scan_out.sv
@@ -27,7 +27,9 @@
   // STATUS AND CONFIGURATION
   output logic                        blank,
   input  logic                        cfg_prio,
-  output logic                        prio
+  output logic                        prio,
+  input  logic [1:0]                  cfg_guard,
+  output logic [1:0]                  guard
 );
 
   localparam int FIFO_WORDS = 3;                // sustains one pixel per cycle
@@ -128,6 +130,15 @@
     end
   end
 
+  // CORE COPY OF GUARD
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      guard <= cfg_guard;
+    end else if (frame_start) begin
+      guard <= cfg_guard;
+    end
+  end
+
   // READ REQUESTS
   assign read_issue = !scan_rd_valid && reads_left != '0 && words_pending < 2'(FIFO_WORDS);
 
diff -ruN a/rtl/tear_guard.sv b/rtl/tear_guard.sv
--- a/rtl/tear_guard.sv
+++ b/rtl/tear_guard.sv
@@ -4,6 +4,7 @@
 (
   input  logic             scan_active,
   input  logic [ROW_W-1:0] scan_row,
+  input  logic [1:0]       guard,
   input  logic [ROW_W-1:0] a_row,
   input  logic [ROW_W-1:0] b_row,
   output logic             a_write_hold,
@@ -21,12 +22,12 @@
   assign a_ahead = {1'b0, a_row} - {1'b0, scan_row};
   assign b_ahead = {1'b0, b_row} - {1'b0, scan_row};
 
-  // WRITES: ROWS S AND S + 1
-  assign a_write_hold = scan_active && (a_ahead <= (ROW_W + 1)'(1));
-  assign b_write_hold = scan_active && (b_ahead <= (ROW_W + 1)'(1));
+  // WRITES: ROWS S TO S + GUARD + 1
+  assign a_write_hold = scan_active && (a_ahead <= (ROW_W + 1)'(guard) + (ROW_W + 1)'(1));
+  assign b_write_hold = scan_active && (b_ahead <= (ROW_W + 1)'(guard) + (ROW_W + 1)'(1));
 
-  // MERGE READS: ROWS S TO S + 2
-  assign a_read_hold = scan_active && (a_ahead <= (ROW_W + 1)'(2));
-  assign b_read_hold = scan_active && (b_ahead <= (ROW_W + 1)'(2));
+  // MERGE READS: ROWS S TO S + GUARD + 2
+  assign a_read_hold = scan_active && (a_ahead <= (ROW_W + 1)'(guard) + (ROW_W + 1)'(2));
+  assign b_read_hold = scan_active && (b_ahead <= (ROW_W + 1)'(guard) + (ROW_W + 1)'(2));
 
 endmodule
