diff -ruN a/tb/dsib_tb.sv b/tb/dsib_tb.sv
--- a/tb/dsib_tb.sv
+++ b/tb/dsib_tb.sv
@@ -20,6 +20,8 @@
   localparam logic [11:0] A_STATUS   = 12'h008;
   localparam logic [11:0] A_WIN_BASE = 12'h010;
   localparam logic [11:0] A_COUNT    = 12'h020;
+  localparam int          GUARD_DEFAULT = 1;              // CTRL.GUARD after the register reset
+  localparam logic [31:0] CTRL_DEFAULT  = 32'h0000_0011;
   localparam int EV_ECC    = 0;
   localparam int EV_HEADER = 1;
   localparam int EV_CRC    = 2;
@@ -1689,11 +1691,11 @@
     ctrl_prev_model = ctrl_model;
     ctrl_prev_guard = ctrl_guard;
     ctrl_model = 1;
-    ctrl_guard = 0;
+    ctrl_guard = GUARD_DEFAULT;
     ctrl_write_edge = cyc;
     if (rst_n !== 1'b1) begin
       prio_core = 1;
-      guard_core = 0;
+      guard_core = GUARD_DEFAULT;
     end
     #(2.0 * period_ns * length);
     axi_rst_n = 1'b1;
@@ -1758,7 +1760,7 @@
   // its minimum loads it into the core's copies, so that traffic ahead of the first row 0 request runs with it.
   static task power_up(input int ctrl);
     first_resets();
-    if (ctrl != 1) begin
+    if (ctrl != CTRL_DEFAULT) begin
       write_reg(A_CTRL, ctrl);
       core_reset(CORE_RESET_MIN, 0.5);
       cycles(4);
@@ -1802,11 +1804,11 @@
     axi_rise_edge = NEVER;
     ctrl_model = 1;
     ctrl_prev_model = 1;
-    ctrl_guard = 0;
-    ctrl_prev_guard = 0;
+    ctrl_guard = GUARD_DEFAULT;
+    ctrl_prev_guard = GUARD_DEFAULT;
     ctrl_edge_ok = 1'b0;
     prio_core = 1;
-    guard_core = 0;
+    guard_core = GUARD_DEFAULT;
     ctrl_write_edge = -100;
     for (int L = 0; L < 2; L++) begin
       drv_valid[L] = 1'b0;
@@ -1927,6 +1929,7 @@
       "guard_rows":      seq::test_guard_rows();
       "review":          seq::test_review();
       "reset_lengths":   seq::test_reset_lengths();
+      "guard_resets":    seq::test_guard_resets();
       // The sign-off takes twelve runs at most, so this run starts with the reset length and review cases.
       "guard_config":    begin
         seq::test_reset_lengths();
diff -ruN a/tb/dsib_tb_resets.svh b/tb/dsib_tb_resets.svh
--- a/tb/dsib_tb_resets.svh
+++ b/tb/dsib_tb_resets.svh
@@ -1,8 +1,8 @@
   // RESET LENGTHS
   localparam logic [31:0] CTRL_CHANGED   = 32'h0000_0030;   // PRIO 0, GUARD 3
   localparam logic [31:0] STATUS_OLD     = 32'h000C_0003;   // blanking, copies of CTRL_CHANGED
-  localparam logic [31:0] STATUS_DEFAULT = 32'h0001_0003;
-  localparam logic [31:0] STATUS_ACTIVE  = 32'h0003_0003;   // and link A's window active
+  localparam logic [31:0] STATUS_DEFAULT = 32'h0005_0003;
+  localparam logic [31:0] STATUS_ACTIVE  = 32'h0007_0003;   // and link A's window active
 
   // Returns at a falling clk edge after which pins moved by the reset tasks fall in the first (phase 0) or the
   // second (phase 1) clk cycle of an axi_clk period.
@@ -45,14 +45,19 @@
                      c, r, found, writer == LINK_B ? "B" : "A", taken, why, link == LINK_B ? "B" : "A", since));
   endtask
 
-  // GUARD 0 right after the row 0 request: a whole word two rows ahead and a partial word three rows ahead
-  // are written at once.
-  static task guard_width_zero(input string name, input int tag);
-    if (pn_frame_guard != 0)
+  // GUARD 1 right after the row 0 request: a whole word three rows ahead and a partial word four rows ahead
+  // are written at once, and a whole word two rows ahead waits for the scan. That last probe must start in
+  // row 0, where GUARD 0 would let it go.
+  static task guard_width_default(input string name, input int tag);
+    if (pn_frame_guard != GUARD_DEFAULT)
       fail($sformatf("testbench model: %s leave GUARD %0d for the frame", name, pn_frame_guard));
-    guard_probe(LINK_B, 2, 1'b0, tag);
+    guard_probe(LINK_B, 3, 1'b0, tag);
     probe_check(LINK_B);
-    guard_probe(LINK_B, 3, 1'b1, tag + 10);
+    guard_probe(LINK_B, 4, 1'b1, tag + 10);
+    probe_check(LINK_B);
+    if (pn_row != 0)
+      fail($sformatf("testbench sequence: %s: the probes past the guard ended in row %0d", name, pn_row));
+    guard_probe(LINK_B, 2, 1'b0, tag + 20);
     probe_check(LINK_B);
   endtask
 
@@ -141,7 +146,7 @@
       if (pn_req_edge != core_rise_edge + 3)
         fail($sformatf("%s: row 0 requested at edge %0d, not in the first cycle after the core reset (edge %0d)",
                        name, pn_req_edge, core_rise_edge + 3));
-      guard_width_zero(name, tag + 500);
+      guard_width_default(name, tag + 500);
     end
     wait_idle(LINK_A);
     if (first_accept_edge[LINK_A] != first_ready_edge[LINK_A])
@@ -150,14 +155,14 @@
     if (res.aborted || res.r_edge != first_arready_edge || res.w_edge != first_arready_edge)
       fail($sformatf("%s: AXI read and write presented through the reset taken at edges %0d and %0d, arready rose at %0d",
                      name, res.r_edge, res.w_edge, first_arready_edge));
-    if (res.rdata !== 32'h1 || res.rresp !== 2'b00 || res.bresp !== 2'b00)
+    if (res.rdata !== CTRL_DEFAULT || res.rresp !== 2'b00 || res.bresp !== 2'b00)
       fail($sformatf("%s: CTRL read through the reset returned %08h", name, res.rdata));
 
     // the copies, as the rule gives them
-    if (prio_core != (old_copies ? int'(CTRL_CHANGED[0]) : 1) || guard_core != (old_copies ? 3 : 0))
+    if (prio_core != (old_copies ? int'(CTRL_CHANGED[0]) : 1) || guard_core != (old_copies ? 3 : GUARD_DEFAULT))
       fail($sformatf("testbench model: %s give PRIO %0d and GUARD %0d to the core", name, prio_core, guard_core));
     cycles(8);
-    expect_reg(A_CTRL, 32'h1);
+    expect_reg(A_CTRL, CTRL_DEFAULT);
     if (!asap)
       expect_reg(A_STATUS, old_copies ? STATUS_OLD : STATUS_ACTIVE);
     status_between_requests();
@@ -179,7 +184,7 @@
     if (!asap) begin
       start_panel(340, 16);
       wait_row_request(0);
-      guard_width_zero(name, tag + 500);
+      guard_width_default(name, tag + 500);
       since = cyc;
       send(LINK_B, small_write(tag + 2, 32, 63, row, row + 1));
       wait_idle(LINK_B);
@@ -225,7 +230,7 @@
         end
       join
       cycles(4);
-      if (prio_core != 1 || guard_core != 0)
+      if (prio_core != 1 || guard_core != GUARD_DEFAULT)
         fail($sformatf("testbench model: both resets %0d cycles after a CTRL write give PRIO %0d and GUARD %0d to the core",
                        n, prio_core, guard_core));
       expect_reg(A_CTRL, ctrl_value());
@@ -243,15 +248,15 @@
     align_phase(1);
     both_resets(5, REGS_RESET_MIN, 0.45, 1);
     cycles(4);
-    expect_reg(A_CTRL, 32'h1);
+    expect_reg(A_CTRL, CTRL_DEFAULT);
     expect_reg(A_STATUS, STATUS_OLD);
     check_status();
 
     // and the defaults from the next frame
     start_panel(340, 16);
     wait_row_request(0);
-    guard_width_zero("resets of 5 and 4 cycles", 950);
-    wait_row_request(1);
+    guard_width_default("resets of 5 and 4 cycles", 950);
+    wait_row_request(4);
     pn_enable = 1'b0;
     cycles(20);
     check_status();
@@ -269,3 +274,130 @@
     else
       quiet_scan();
   endtask
+
+  // GUARD FROM RESET
+  // The register reset gives CTRL.GUARD 1. Each case starts with the core's copies at GUARD 3, so that a copy
+  // that kept its old value or took 0 fails.
+  static task copies_changed();
+    write_reg(A_CTRL, CTRL_CHANGED);
+    core_reset(CORE_RESET_MIN, 0.5);
+    cycles(4);
+    expect_reg(A_STATUS, STATUS_OLD);
+  endtask
+
+  // Both resets at their minimum, with a read of CTRL, then one of STATUS, presented through them and taken
+  // at the first axi_clk edge after the register reset
+  static task guard_first_reads();
+    axi_cmd_t c;
+    axi_result_t res;
+    logic [31:0] expected;
+    $display("case both resets: CTRL and STATUS read in the first cycle");
+    for (int k = 0; k < 2; k++) begin
+      copies_changed();
+      fork
+        both_resets(CORE_RESET_MIN, REGS_RESET_MIN, 0.45, 0);
+        begin
+          while (axi_rst_n !== 1'b0)
+            @(negedge clk);
+          while (cyc <= 2 * (axi_fall_edge + 1))
+            @(negedge clk);
+          c = '0;
+          c.read = 1'b1;
+          c.in_reset = 1'b1;
+          c.raddr = (k == 0) ? A_CTRL : A_STATUS;
+          axi_do(c, res);
+        end
+      join
+      expected = (k == 0) ? CTRL_DEFAULT : STATUS_DEFAULT;
+      if (res.aborted || res.r_edge != first_arready_edge || res.rdata !== expected || res.rresp !== 2'b00)
+        fail($sformatf("both resets: read of %03h presented through them returned %08h at edge %0d, expected %08h at edge %0d",
+                       c.raddr, res.rdata, res.r_edge, expected, first_arready_edge));
+      cycles(4);
+    end
+  endtask
+
+  // Both resets at their minimum with the row 0 request in the first cycle after the core reset. Link B then
+  // probes the guard's last row S + 2, which waits for the scan, and the first row past it, S + 3, which is
+  // written at once. Scan rows 0, 7, ..., 63 put each of the two rows in every bank.
+  static task guard_every_bank(input int tag);
+    int S;
+    $display("case both resets: every bank's guard from a row 0 request in the first cycle");
+    copies_changed();
+    pn_period = 340;
+    pn_asap = 1'b1;
+    pn_enable = 1'b1;
+    both_resets(CORE_RESET_MIN, REGS_RESET_MIN, 0.45, 0);
+    pn_asap = 1'b0;
+    while (pn_requests == 0)
+      @(negedge clk);
+    if (pn_req_edge != core_rise_edge + 3)
+      fail($sformatf("both resets: row 0 requested at edge %0d, not in the first cycle after the core reset (edge %0d)",
+                     pn_req_edge, core_rise_edge + 3));
+    if (pn_frame_guard != GUARD_DEFAULT)
+      fail($sformatf("testbench model: both resets leave GUARD %0d for the frame", pn_frame_guard));
+    for (int bank = 0; bank < 10; bank++) begin
+      S = 7 * bank;
+      if (bank > 0)
+        wait_row_request(S);
+      guard_probe(LINK_B, S + 3, 1'b0, tag + 20 * bank);
+      probe_check(LINK_B);
+      if (pn_row != S)
+        fail($sformatf("testbench sequence: the probe past the guard of scan row %0d ended in row %0d", S, pn_row));
+      guard_probe(LINK_B, S + 2, 1'b0, tag + 20 * bank + 10);
+      probe_check(LINK_B);
+    end
+    pn_enable = 1'b0;
+    while (pn_row_active)
+      @(negedge clk);
+    check_status();
+  endtask
+
+  // The register reset alone in mid-frame: CTRL reads its default at once, the core keeps GUARD 3 to the end
+  // of the frame and takes GUARD 1 at the next row 0 request. A core reset alone after a register reset
+  // loads GUARD 1 into the copies at once.
+  static task guard_one_reset(input int tag);
+    $display("case register reset alone: CTRL at once, the copies at the next row 0 request");
+    copies_changed();
+    start_panel(340, 16);
+    wait_row_request(20);
+    axi_reset(REGS_RESET_MIN, 0.4);
+    cycles(2);
+    expect_reg(A_CTRL, CTRL_DEFAULT);
+    check_status();
+    wait_row_request(0);
+    cycles(20);
+    check_status();
+    probe_pair(40, -1, 1'b0, 42, 1'b0, tag);
+    probe_pair(50, -1, 1'b0, 53, 1'b0, tag + 20);
+    pn_enable = 1'b0;
+    while (pn_row_active)
+      @(negedge clk);
+
+    $display("case core reset alone after a register reset: the copies at once");
+    copies_changed();
+    axi_reset(REGS_RESET_MIN, 0.4);
+    cycles(4);
+    expect_reg(A_STATUS, STATUS_OLD);
+    core_reset(CORE_RESET_MIN, 0.5);
+    cycles(4);
+    expect_reg(A_STATUS, STATUS_DEFAULT);
+    check_status();
+  endtask
+
+  static task guard_reset_cases();
+    if (pn_enable) begin
+      pn_enable = 1'b0;
+      while (pn_row_active)
+        @(negedge clk);
+    end
+    guard_first_reads();
+    guard_every_bank(5000);
+    guard_one_reset(5300);
+  endtask
+
+  static task test_guard_resets();
+    settle = 8 * 340 + 512;
+    power_up(CTRL_DEFAULT);
+    guard_reset_cases();
+    quiet_scan();
+  endtask
diff -ruN a/tb/dsib_tb_review.svh b/tb/dsib_tb_review.svh
--- a/tb/dsib_tb_review.svh
+++ b/tb/dsib_tb_review.svh
@@ -69,11 +69,11 @@
     ctrl_prev_model = ctrl_model;
     ctrl_prev_guard = ctrl_guard;
     ctrl_model = 1;
-    ctrl_guard = 0;
+    ctrl_guard = GUARD_DEFAULT;
     ctrl_write_edge = act;
     if (rst_n !== 1'b1) begin
       prio_core = 1;
-      guard_core = 0;
+      guard_core = GUARD_DEFAULT;
     end
     #(period_ns * 2.8);
     axi_rst_n = 1'b1;
@@ -97,7 +97,7 @@
     ctrl_at_reset_end(32'h30, 0);
     cycles(4);
     expect_reg(A_CTRL, ctrl_fields(32'h30));
-    expect_copies(32'h01, "CTRL written at the core reset's last edge");
+    expect_copies(CTRL_DEFAULT, "CTRL written at the core reset's last edge");
     check_status();
     start_panel(340, 40);
     wait_row_request(0);
@@ -122,8 +122,8 @@
     start_panel(340, 200);
     reset_at_row0(4);
     cycles(20);
-    expect_reg(A_CTRL, 32'h1);
-    expect_copies(32'h01, "row 0 after a register reset four axi_clk edges before it");
+    expect_reg(A_CTRL, CTRL_DEFAULT);
+    expect_copies(CTRL_DEFAULT, "row 0 after a register reset four axi_clk edges before it");
     check_status();
     pn_enable = 1'b0;
     wait_row_done(0);
@@ -135,7 +135,7 @@
     start_panel(340, 200);
     reset_at_row0(0);
     cycles(20);
-    expect_reg(A_CTRL, 32'h1);
+    expect_reg(A_CTRL, CTRL_DEFAULT);
     expect_copies(32'h30, "row 0 taken at the edge where the register reset acts");
     check_status();
     wait_row_request(120);
@@ -147,7 +147,7 @@
     expect_copies(32'h30, "row 239 after a register reset at the row 0 request");
     wait_row_request(0);
     cycles(20);
-    expect_copies(32'h01, "the next row 0 after a register reset at the row 0 request");
+    expect_copies(CTRL_DEFAULT, "the next row 0 after a register reset at the row 0 request");
     check_status();
     pn_enable = 1'b0;
     wait_row_done(0);
@@ -248,8 +248,8 @@
       shown[r] = (r < 120) ? 1 : 2;
     require_known = 1'b1;
     start_panel(340, 16);
-    blanking_case(0, 80, 70);
-    blanking_case(0, 0, 71);
+    blanking_case(GUARD_DEFAULT, 80, 70);
+    blanking_case(GUARD_DEFAULT, 0, 71);
     write_reg(A_CTRL, 32'h31);
     blanking_case(3, 80, 72);
     blanking_case(3, 0, 73);
diff -ruN a/tb/dsib_tb_tests.svh b/tb/dsib_tb_tests.svh
--- a/tb/dsib_tb_tests.svh
+++ b/tb/dsib_tb_tests.svh
@@ -176,7 +176,7 @@
     unmapped = '{12'h00C, 12'h040, 12'h0FC, 12'h100, 12'hFFC};
     long_types = '{6'h09, 6'h19, 6'h29, 6'h39, 6'h0C, 6'h1C, 6'h2C, 6'h0D, 6'h1D, 6'h3D, 6'h0E, 6'h1E, 6'h2E, 6'h3E};
     short_types = '{6'h01, 6'h02, 6'h03, 6'h05, 6'h06, 6'h08, 6'h11, 6'h13, 6'h15, 6'h21, 6'h23, 6'h32, 6'h37, 6'h3F};
-    power_up(1);
+    power_up(CTRL_DEFAULT);
 
     // reset values and access rules
     expect_reset_values();
@@ -192,7 +192,7 @@
     write_reg(12'h00C, 32'h1, 2'b10);
     write_reg(12'h100, 32'h1, 2'b10);
     write_reg(A_CTRL, 32'h0, 2'b00, 4'h0);
-    expect_reg(A_CTRL, 32'h1);
+    expect_reg(A_CTRL, CTRL_DEFAULT);
     write_reg(A_CTRL, 32'hFFFF_FFFE, 2'b00, 4'h1);
     expect_reg(A_CTRL, 32'h30);
     write_reg(A_CTRL, 32'hFFFF_FFFF, 2'b00, 4'hE);
@@ -492,7 +492,7 @@
     int b_row_end;
     int b_send_edge;
     settle = 8 * 400 + 512;
-    power_up(1);
+    power_up(CTRL_DEFAULT);
     write_rect(LINK_B, 2, 0, COLS - 1, 0, 139);
     write_rect(LINK_A, 1, 0, COLS - 1, 140, ROWS - 1);
     wait_links();
@@ -802,7 +802,7 @@
           c.wstrb = 4'hF;
           axi_do(c, res);
           first_axi = axi_to_clk(axi_rise_edge + 2);
-          if (res.rdata !== 32'h1)
+          if (res.rdata !== CTRL_DEFAULT)
             fail($sformatf("%s: CTRL read through the register reset returned %08h", name, res.rdata));
         end
         else begin
@@ -887,7 +887,7 @@
     axi_cmd_t c;
     axi_result_t res;
     logic [31:0] after;
-    write_reg(A_CTRL, 32'h1);
+    write_reg(A_CTRL, CTRL_DEFAULT);
     core_reset(CORE_RESET_MIN, 0.5);
     cycles(4);
     send(LINK_A, small_write(tag, 8 * (tag % 40), 8 * (tag % 40) + 1, 230, 230));
@@ -900,7 +900,7 @@
     transfer_with_reset(kind, phase, k, c, res);
     after = STATUS_ACTIVE;
     if (kind != RESET_REGS && res.r_edge >= core_fall_edge + 3)
-      after = 32'h0001_0003;
+      after = STATUS_DEFAULT;
     status_reads[res.aborted ? 2 : (after == STATUS_ACTIVE ? 0 : 1)]++;
     if (kind != RESET_CORE && res.aborted)
       ;
@@ -921,7 +921,7 @@
     int base;
     settle = 8 * 340 + 512;
     pn_period = 340;
-    power_up(1);
+    power_up(CTRL_DEFAULT);
     expect_reset_values();
 
     // frame buffer content for the rest
@@ -1047,6 +1047,11 @@
     require_known = 1'b1;
     quiet_scan();
     check_counters();
+
+    // GUARD from each reset
+    guard_reset_cases();
+    check_counters();
+    check_windows();
   endtask
 
   // one write burst with a core reset n cycles after its first word was taken
@@ -1101,7 +1106,7 @@
     for (int p = 0; p < PIXELS; p++)
       expected_image[p] = 24'hFFFFFF;
     $readmemh({dir, "/expected.hex"}, expected_image);
-    power_up(1);
+    power_up(CTRL_DEFAULT);
     send_model_stream(LINK_A, {dir, "/link_a.hex"});
     wait_links();
     cycles(BLANK_SURE + 16);
@@ -1184,7 +1189,7 @@
     logic [31:0] d;
     logic [1:0] r;
     settle = 8 * 440 + 512;
-    power_up(1);
+    power_up(CTRL_DEFAULT);
     prefill(1, 2, 120);
     require_known = 1'b1;
     pn_ready_pct = urange(RNG_MAIN, 70, 100);
@@ -1509,7 +1514,7 @@
 
   static task test_counter_clear();
     settle = 8 * 340 + 512;
-    power_up(1);
+    power_up(CTRL_DEFAULT);
     for (int L = 0; L < 2; L++)
       for (int kind = 0; kind < 4; kind++)
         clear_timing(L, kind);
@@ -1684,11 +1689,14 @@
       probe_pair(184 - g, 187, 1'b1, -1, 1'b0, 7000 + 100 * n);
       probe_pair(185 - g, 187, 1'b1, -1, 1'b0, 7010 + 100 * n);
       if (n == 0 || n == 2) begin
-        // in mid-frame: CTRL reads back at once, the core keeps its copy until the frame ends
+        // in mid-frame: CTRL reads back at once, the core keeps its copy until the frame ends. The poller
+        // pauses, since its reads and these share the AXI master and could take each other's results.
         wait_row_request(200);
+        pause_polling();
         write_reg(A_CTRL, 32'h11 + 32'h10 * n);
         expect_reg(A_CTRL, ctrl_value());
         check_status();
+        poll_enable = 1'b1;
       end
 
       // row 239 is held only while the guard reaches it, and row 0 never while row 239 is scanned
@@ -1765,15 +1773,16 @@
     wait_row_request(60);
     axi_reset(REGS_RESET_MIN, 0.4);
     cycles(2);
-    expect_reg(A_CTRL, 32'h1);
+    expect_reg(A_CTRL, CTRL_DEFAULT);
     check_status();
     probe_pair(80, 83, 1'b0, 84, 1'b1, 7020);
 
-    // GUARD 0 from the next frame; GUARD 3 written in mid-frame waits for the frame after
+    // GUARD 1 from the next frame, held at both ends; GUARD 3 written in mid-frame waits for the frame after
     wait_row_request(0);
     cycles(20);
     check_status();
-    probe_pair(40, 42, 1'b0, 43, 1'b1, 7040);
+    probe_pair(30, 32, 1'b0, 33, 1'b1, 7030);
+    probe_pair(40, 43, 1'b0, 44, 1'b1, 7040);
     wait_row_request(50);
     write_reg(A_CTRL, 32'h31);
     expect_reg(A_CTRL, 32'h31);
@@ -1812,7 +1821,7 @@
       end
     join
     cycles(4);
-    expect_reg(A_CTRL, 32'h1);
+    expect_reg(A_CTRL, CTRL_DEFAULT);
     check_status();
 
     // both resets together return the defaults
diff -ruN a/tests/unit/axi_regs_tb.sv b/tests/unit/axi_regs_tb.sv
--- a/tests/unit/axi_regs_tb.sv
+++ b/tests/unit/axi_regs_tb.sv
@@ -335,7 +335,7 @@
   logic [31:0] model_w_data;
   logic [3:0]  model_w_strobe;
   logic        model_ctrl = 1'b1;
-  logic [1:0]  model_guard = '0;
+  logic [1:0]  model_guard = 2'd1;
   logic [NUM_COUNTERS-1:0] clear_expected = '0;
   bit          b_due = 1'b0;
   logic [1:0]  b_expected;
@@ -462,7 +462,7 @@
       model_aw_full <= 1'b0;
       model_w_full <= 1'b0;
       model_ctrl <= 1'b1;
-      model_guard <= '0;
+      model_guard <= 2'd1;
       clear_expected <= '0;
       b_due <= 1'b0;
       r_due <= 1'b0;
@@ -655,7 +655,7 @@
   localparam int          CORE_RESET_CYCLES  = 6;
   localparam int          REGS_RESET_CYCLES  = 8;            // 4 axi_clk cycles
   localparam logic [31:0] CTRL_FIELDS        = 32'h0000_0031;
-  localparam logic [31:0] CTRL_DEFAULT       = 32'h0000_0001;
+  localparam logic [31:0] CTRL_DEFAULT       = 32'h0000_0011;
 
   bit          sweep_on = 1'b0;
   bit          sweep_core;
@@ -968,7 +968,7 @@
     // reset values
     $display("reset values");
     expect_read(12'h000, 32'h4453_4942, OKAY);
-    expect_read(12'h004, 32'h0000_0001, OKAY);
+    expect_read(12'h004, 32'h0000_0011, OKAY);
     expect_read(12'h008, 32'h0001_0003, OKAY);
     expect_read(12'h010, 32'h013F_0000, OKAY);
     expect_read(12'h014, 32'h00EF_0000, OKAY);
@@ -1161,7 +1161,7 @@
     wait_idle();
     pulse_reset(0, 4);
     wait_idle();
-    expect_read(12'h004, 32'h1, OKAY);
+    expect_read(12'h004, 32'h11, OKAY);
     expect_read(12'h020, 32'h1, OKAY);
     expect_read(12'h03C, 32'h1, OKAY);
 
@@ -1178,18 +1178,18 @@
       #80;
       axi_rst_n = 1'b1;
       wait_idle();
-      if (cfg_prio !== 1'b1 || cfg_guard !== 2'd0) begin
+      if (cfg_prio !== 1'b1 || cfg_guard !== 2'd1) begin
         fail($sformatf("case A: cfg_prio %b, cfg_guard %0d after the register reset alone", cfg_prio, cfg_guard), 1);
       end
       read_register(12'h004, 0, 0, data, response);
-      if (data !== 32'h1) fail($sformatf("case A: CTRL %h after the register reset alone", data), 1);
+      if (data !== 32'h11) fail($sformatf("case A: CTRL %h after the register reset alone", data), 1);
     end
 
     // Core reset alone at its minimum with CTRL changed: the write data bus
     // holds the other value throughout, so a register file that loads during
     // the core reset shows it. The counters follow the core reset.
     $display("core reset alone at its minimum");
-    expect_write(12'h004, 32'h0000_0010, 4'b0001, OKAY);
+    expect_write(12'h004, 32'h0000_0020, 4'b0001, OKAY);
     event_pulse = 8'h24;
     wait_idle();
     expect_read(12'h028, 32'h1, OKAY);
@@ -1198,11 +1198,11 @@
     axi_wstrb = 4'b1111;
     pulse_reset(1, 6);
     wait_idle();
-    if (cfg_prio !== 1'b0 || cfg_guard !== 2'd1) begin
+    if (cfg_prio !== 1'b0 || cfg_guard !== 2'd2) begin
       fail($sformatf("case B: cfg_prio %b, cfg_guard %0d after the core reset alone", cfg_prio, cfg_guard), 1);
     end
     read_register(12'h004, 0, 0, data, response);
-    if (data !== 32'h10) fail($sformatf("case B: CTRL %h after the core reset alone", data), 1);
+    if (data !== 32'h20) fail($sformatf("case B: CTRL %h after the core reset alone", data), 1);
     expect_read(12'h028, 32'h0, OKAY);
     expect_read(12'h034, 32'h0, OKAY);
 
@@ -1215,7 +1215,7 @@
     send_data(32'h0, 4'b0001, 0);
     repeat (6) @(negedge axi_clk);
     if (b_due || axi_bvalid !== 1'b0) fail("write completed across a reset");
-    expect_read(12'h004, 32'h1, OKAY);
+    expect_read(12'h004, 32'h11, OKAY);
     send_address(12'h004, 0);
     take_response(0, response);
     expect_read(12'h004, 32'h0, OKAY);
@@ -1250,7 +1250,7 @@
     axi_bready = 1'b0;
     axi_rready = 1'b0;
     if (b_count + r_count != count_before) fail("response after a reset");
-    expect_read(12'h004, 32'h1, OKAY);
+    expect_read(12'h004, 32'h11, OKAY);
 
     // an access waiting through the reset is taken in the first cycle after it
     $display("access in the first cycle after reset");
@@ -1280,7 +1280,7 @@
     repeat (2) @(negedge axi_clk);
     axi_bready = 1'b0;
     axi_rready = 1'b0;
-    if (r_last_data !== 32'h1) fail("read in the first cycle after reset");
+    if (r_last_data !== 32'h11) fail($sformatf("read of CTRL in the first cycle after reset gave %h", r_last_data), 1);
     expect_read(12'h004, 32'h0, OKAY);
 
     // random traffic against the model
@@ -1324,7 +1324,7 @@
       logic [31:0] new_values [2];
       outcomes = '{default: 0};
       points = 0;
-      old_values = '{32'h0000_0000, 32'h0000_0011};
+      old_values = '{32'h0000_0000, 32'h0000_0001};
       new_values = '{32'h0000_0021, 32'h0000_0030};
       for (int kind = 0; kind < 3; kind++) begin
         for (int pair = 0; pair < 2; pair++) begin
