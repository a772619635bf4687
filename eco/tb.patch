diff -ruN a/tb/dsib_tb.sv b/tb/dsib_tb.sv
--- a/tb/dsib_tb.sv
+++ b/tb/dsib_tb.sv
@@ -281,7 +281,11 @@
   int bl_end[$];
   int ctrl_model;
   int ctrl_prev_model;                    // CTRL before its latest change
+  int ctrl_guard;
+  int ctrl_prev_guard;
+  bit ctrl_edge_ok;                       // the sequence places a CTRL write at the row 0 request on purpose
   int prio_core;
+  int guard_core;
   int ctrl_write_edge;
 
   function automatic int last_le(input int q[$], input int t);
@@ -453,10 +457,10 @@
   int          latency_count[8];
   bit          pn_spurious_sent;
   int          pn_after_reset;
-  bit          pn_prev_valid;             // previous line request since the last core reset
-  int          pn_prev_row;
-  int          pn_prev_edge;
+  int          pn_req_at[ROWS];           // line request edge of each row of this frame, NEVER if not yet
+  int          pn_frame_guard;            // GUARD of this frame, taken at its row 0 request
   int          pn_guard_from;             // writes to the current row taken from here on wait for the next row
+  int          pn_merge_from;             // and partial words from here on
   int          st_change_edge;            // last edge at which TE, BLANK or the scan row moved
   logic [9:0]  st_last;
   logic        line_req_r;
@@ -469,19 +473,22 @@
   int          h_seq  [PIXELS][NH];
   bit          h_link [PIXELS][NH];
   bit          h_lost [PIXELS][NH];
+  bit          h_part [PIXELS][NH];       // the word can't be whole, as the window leaves out some of its lanes
   byte         h_cache[PIXELS][NH];       // final link B drop status plus one, 0 while open
   int          h_count[PIXELS];
   int          h_wild [PIXELS];
   int          link_seq[2];
   int          overflows;
-  // A write taken while the previous row was scanned is held by the guard until the next line request, so the
-  // row's own scan can't show it.
+  // A write taken once the guard covers a row is held until the row has been scanned, so the row's own scan
+  // can't show it. Partial words need a merge read, which the guard holds one row earlier.
   int          guard_from;
+  int          guard_merge_from;
 
   // per record scratch for one pixel
   bit          r_cand  [NH];
   bit          r_writes[NH];
   bit          r_lost  [NH];
+  bit          r_held  [NH];
   int          r_g1    [NH];
   int          r_status[NH];
   int          r_sp    [NH];
@@ -508,6 +515,7 @@
     while (n < h_count[p] && h_time[p][n] <= T && h_time[p][n] < guard_from)
       n++;
     for (int i = 0; i < n; i++) begin
+      r_held[i] = h_part[p][i] && h_time[p][i] >= guard_merge_from;
       r_sp[i] = sure_point(h_time[p][i]);
       lt = h_lost[p][i] ? h_time[p][i] : lost_at(h_time[p][i], r_sp[i]);
       r_lost[i] = lt != NEVER && lt <= T;
@@ -524,14 +532,14 @@
         if (r_g1[i] < T)
           h_cache[p][i] = byte'(r_status[i] + 1);
       end
-      r_writes[i] = !r_lost[i] && r_sp[i] <= T && r_status[i] == KEEP;
+      r_writes[i] = !r_lost[i] && !r_held[i] && r_sp[i] <= T && r_status[i] == KEEP;
     end
     unknown_ok = 1'b1;
     for (int i = 0; i < n; i++)
       if (r_writes[i])
         unknown_ok = 1'b0;
     for (int i = 0; i < n; i++) begin
-      r_cand[i] = r_status[i] != DROP;
+      r_cand[i] = r_status[i] != DROP && !r_held[i];
       for (int j = 0; j < n && r_cand[i]; j++) begin
         if (j == i || !r_writes[j])
           continue;
@@ -567,6 +575,7 @@
       h_seq  [p][keep_n] = h_seq  [p][i];
       h_link [p][keep_n] = h_link [p][i];
       h_lost [p][keep_n] = h_lost [p][i];
+      h_part [p][keep_n] = h_part [p][i];
       h_cache[p][keep_n] = h_cache[p][i];
       keep_n++;
     end
@@ -574,7 +583,7 @@
   endfunction
 
   function automatic void record_pixel(input int link, input int c, input int r, input logic [15:0] v,
-                                       input int t, input bit lost);
+                                       input int t, input bit lost, input bit part);
     int p;
     int k;
     p = r * COLS + c;
@@ -588,6 +597,7 @@
         h_seq  [p][i - 1] = h_seq  [p][i];
         h_link [p][i - 1] = h_link [p][i];
         h_lost [p][i - 1] = h_lost [p][i];
+        h_part [p][i - 1] = h_part [p][i];
         h_cache[p][i - 1] = h_cache[p][i];
       end
       h_count[p] = NH - 1;
@@ -600,6 +610,7 @@
     h_seq  [p][k] = link_seq[link];
     h_link [p][k] = link[0];
     h_lost [p][k] = lost;
+    h_part [p][k] = part;
     h_cache[p][k] = 0;
     h_count[p] = k + 1;
     link_seq[link]++;
@@ -640,6 +651,7 @@
     int k;
     rows_checked++;
     guard_from = pn_guard_from;
+    guard_merge_from = pn_merge_from;
     k = last_le(reset_falls, T);
     last_fall = (k < 0) ? -1 : reset_falls[k];
     for (int L = 0; L < 2; L++) begin
@@ -748,6 +760,7 @@
         fail($sformatf("row %0d (line request at edge %0d) mixes writes of link %s: column %0d shows a later write landed, column %0d shows an earlier one had not",
                        r, T, L ? "B" : "A", lo_col[L], hi_col[L]));
     guard_from = NEVER;
+    guard_merge_from = NEVER;
   endfunction
 
   // LINK PARSER MODEL
@@ -845,7 +858,8 @@
       ap_time.push_back(t);
     if (first_pixel_edge[L] == NEVER)
       first_pixel_edge[L] = t;
-    record_pixel(L, walk_c[L], walk_r[L], v, t, 1'b0);
+    record_pixel(L, walk_c[L], walk_r[L], v, t, 1'b0,
+                 win_sc[L] > walk_c[L] / 4 * 4 || win_ec[L] < walk_c[L] / 4 * 4 + 3);
     walk_c[L]++;
     if (walk_c[L] > win_ec[L]) begin
       walk_c[L] = win_sc[L];
@@ -1074,18 +1088,29 @@
   assign pix_line_req = line_req_r;
   assign pix_ready = pix_ready_r;
 
+  // The core takes CTRL as it stood before edge e. A write that the AXI process models at this same edge is
+  // undone here, whichever of the two processes ran first.
   function automatic void line_request(input int row, input int e);
+    int prio;
     pn_scan_row = row;
     if (row == 0) begin
       blank_finish(e);
       pn_blank = 1'b0;
-      if (ctrl_write_edge > e - 8 && ctrl_write_edge < e + 8)
+      if (!ctrl_edge_ok && ctrl_write_edge > e - 8 && ctrl_write_edge < e + 8)
         fail("testbench sequence: CTRL written too close to a row 0 line request");
-      if (ctrl_model != prio_core) begin
-        prio_core = ctrl_model;
+      prio = (ctrl_write_edge >= e) ? ctrl_prev_model : ctrl_model;
+      guard_core = (ctrl_write_edge >= e) ? ctrl_prev_guard : ctrl_guard;
+      pn_frame_guard = guard_core;
+      if (prio != prio_core) begin
+        prio_core = prio;
         push_epoch(e, prio_core);
       end
+      for (int r = 0; r < ROWS; r++)
+        pn_req_at[r] = NEVER;
     end
+    pn_req_at[row] = e;
+    pn_guard_from = pn_req_at[row > pn_frame_guard + 1 ? row - pn_frame_guard - 1 : 0];
+    pn_merge_from = pn_req_at[row > pn_frame_guard + 2 ? row - pn_frame_guard - 2 : 0];
   endfunction
 
   always @(posedge clk) begin
@@ -1106,7 +1131,8 @@
       pix_ready_r <= 1'b1;
       pn_after_reset = e;
       pn_requests = 0;
-      pn_prev_valid = 1'b0;
+      for (int r = 0; r < ROWS; r++)
+        pn_req_at[r] = NEVER;
     end
     else begin
       // tearing effect, as expected for this edge
@@ -1124,10 +1150,6 @@
         pn_next_row = (pn_next_row + 1) % ROWS;
         pn_stall_left = pn_start_stall;
         pn_spurious_sent = 1'b0;
-        pn_guard_from = (pn_prev_valid && pn_row > 0 && pn_prev_row == pn_row - 1) ? pn_prev_edge : NEVER;
-        pn_prev_valid = 1'b1;
-        pn_prev_row = pn_row;
-        pn_prev_edge = e;
         line_request(pn_row, e);
         pn_requests++;
         if (pn_row == 0)
@@ -1247,15 +1269,22 @@
   int          ax_reads_open;
   int          first_arready_edge;
 
+  function automatic logic [31:0] ctrl_value();
+    return {26'd0, 2'(ctrl_guard), 3'd0, 1'(ctrl_model)};
+  endfunction
+
   function automatic void axi_write_effect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                            input int e);
     int n;
     if (addr[11:2] == A_CTRL[11:2] && strb[0]) begin
       ctrl_prev_model = ctrl_model;
+      ctrl_prev_guard = ctrl_guard;
       ctrl_model = data[0];
+      ctrl_guard = data[5:4];
       ctrl_write_edge = e;
       if (rst_n !== 1'b1 || core_takes_write(e)) begin
         prio_core = ctrl_model;
+        guard_core = ctrl_guard;
         if (rst_n === 1'b1 && ep_time[ep_time.size() - 1] == core_rise_edge + 2)
           ep_prio[ep_prio.size() - 1] = ctrl_model;
       end
@@ -1514,7 +1543,8 @@
     e = last_le(ep_time, cyc);
     active = ep_prio[e] != 0 && a_pixel_between(ep_time[e], cyc);
     axi_read(A_STATUS, d, r);
-    expected = {14'd0, active, 1'(prio_core), pn_blank ? 8'd0 : 8'(pn_scan_row), 6'd0, pn_blank, pn_te_exp};
+    expected = {12'd0, 2'(guard_core), active, 1'(prio_core), pn_blank ? 8'd0 : 8'(pn_scan_row), 6'd0, pn_blank,
+                pn_te_exp};
     if (pn_blank && pn_requests > 0)
       d[15:8] = 8'd0;
     if (d !== expected || r !== 2'b00)
@@ -1528,7 +1558,7 @@
       host_q[L].push_back(w[i]);
   endtask
 
-  // A link that takes no word for 20000 cycles ends the run; the guard holds a writer for two rows at most.
+  // A link that takes no word for 20000 cycles ends the run; the guard holds a writer for six rows at most.
   static task wait_idle(input int L);
     int taken;
     int waited;
@@ -1617,6 +1647,7 @@
     rst_n = 1'b1;
     core_rise_edge = cyc;
     prio_core = regs_reset_late() ? ctrl_prev_model : ctrl_model;
+    guard_core = regs_reset_late() ? ctrl_prev_guard : ctrl_guard;
     push_epoch(cyc + 2, prio_core);
     blank_begin(cyc + 2);
     pn_row0_at = pn_asap ? 0 : cyc + 3 + pn_period * pn_blank_lines;
@@ -1631,10 +1662,14 @@
     axi_rise_edge = NEVER;
     first_arready_edge = NEVER;
     ctrl_prev_model = ctrl_model;
+    ctrl_prev_guard = ctrl_guard;
     ctrl_model = 1;
+    ctrl_guard = 0;
     ctrl_write_edge = cyc;
-    if (rst_n !== 1'b1)
+    if (rst_n !== 1'b1) begin
       prio_core = 1;
+      guard_core = 0;
+    end
     #(2.0 * period_ns * length);
     axi_rst_n = 1'b1;
     axi_rise_edge = acyc;
@@ -1687,6 +1722,7 @@
     core_rise_edge = cyc;
     push_epoch(cyc + 2, ctrl_model);
     prio_core = ctrl_model;
+    guard_core = ctrl_guard;
     blank_begin(cyc + 2);
     cycles(4);
   endtask
@@ -1727,7 +1763,11 @@
     axi_rise_edge = NEVER;
     ctrl_model = 1;
     ctrl_prev_model = 1;
+    ctrl_guard = 0;
+    ctrl_prev_guard = 0;
+    ctrl_edge_ok = 1'b0;
     prio_core = 1;
+    guard_core = 0;
     ctrl_write_edge = -100;
     for (int L = 0; L < 2; L++) begin
       drv_valid[L] = 1'b0;
@@ -1782,11 +1822,13 @@
     pn_blank = 1'b1;
     pn_spurious_sent = 1'b0;
     pn_after_reset = 0;
-    pn_prev_valid = 1'b0;
-    pn_prev_row = 0;
-    pn_prev_edge = 0;
+    for (int r = 0; r < ROWS; r++)
+      pn_req_at[r] = NEVER;
+    pn_frame_guard = 0;
     pn_guard_from = NEVER;
+    pn_merge_from = NEVER;
     guard_from = NEVER;
+    guard_merge_from = NEVER;
     st_change_edge = 0;
     st_last = '0;
     max_latency = 0;
@@ -1841,8 +1883,15 @@
       "random":          seq::test_random();
       "scan_guard":      seq::test_scan_guard();
       "counter_clear":   seq::test_counter_clear();
+      "guard_rows":      seq::test_guard_rows();
       "review":          seq::test_review();
       "reset_lengths":   seq::test_reset_lengths();
+      // The sign-off takes twelve runs at most, so the review and reset length cases follow this run's own.
+      "guard_config":    begin
+        seq::test_guard_config();
+        seq::review_cases();
+        seq::reset_lengths_cases();
+      end
       default:           fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/dsib_tb_resets.svh b/tb/dsib_tb_resets.svh
--- a/tb/dsib_tb_resets.svh
+++ b/tb/dsib_tb_resets.svh
@@ -1,8 +1,8 @@
   // RESET LENGTHS
   localparam int          CORE_RESET_MIN = 6;               // clk cycles
   localparam int          REGS_RESET_MIN = 4;               // axi_clk cycles
-  localparam logic [31:0] CTRL_CHANGED   = 32'h0000_0000;   // PRIO 0
-  localparam logic [31:0] STATUS_OLD     = 32'h0000_0003;   // blanking, copies of CTRL_CHANGED
+  localparam logic [31:0] CTRL_CHANGED   = 32'h0000_0030;   // PRIO 0, GUARD 3
+  localparam logic [31:0] STATUS_OLD     = 32'h000C_0003;   // blanking, copies of CTRL_CHANGED
   localparam logic [31:0] STATUS_DEFAULT = 32'h0001_0003;
   localparam logic [31:0] STATUS_ACTIVE  = 32'h0003_0003;   // and link A's window active
 
@@ -19,6 +19,7 @@
         rst_n = 1'b1;
         core_rise_edge = cyc;
         prio_core = regs_reset_late() ? ctrl_prev_model : ctrl_model;
+        guard_core = regs_reset_late() ? ctrl_prev_guard : ctrl_guard;
         push_epoch(cyc + 2, prio_core);
         blank_begin(cyc + 2);
       end
@@ -72,6 +73,17 @@
                      c, r, found, writer == LINK_B ? "B" : "A", taken, why, link == LINK_B ? "B" : "A", since));
   endtask
 
+  // GUARD 0 right after the row 0 request: a whole word two rows ahead and a partial word three rows ahead
+  // are written at once.
+  static task guard_width_zero(input string name, input int tag);
+    if (pn_frame_guard != 0)
+      fail($sformatf("testbench model: %s leave GUARD %0d for the frame", name, pn_frame_guard));
+    guard_probe(LINK_B, 2, 1'b0, tag);
+    probe_check(LINK_B);
+    guard_probe(LINK_B, 3, 1'b1, tag + 10);
+    probe_check(LINK_B);
+  endtask
+
   // One pair of resets in traffic, with CTRL changed and taken by the core beforehand. The pins fall together
   // in the given clk cycle of an axi_clk period. With late set, axi_rst_n falls one clk cycle after rst_n: a
   // register synchronizer whose first stage resolves one edge late acts as if its pin had fallen there.
@@ -157,6 +169,7 @@
       if (pn_req_edge != core_rise_edge + 3)
         fail($sformatf("%s: row 0 requested at edge %0d, not in the first cycle after the core reset (edge %0d)",
                        name, pn_req_edge, core_rise_edge + 3));
+      guard_width_zero(name, tag + 500);
     end
     wait_idle(LINK_A);
     if (first_accept_edge[LINK_A] != first_ready_edge[LINK_A])
@@ -169,8 +182,8 @@
       fail($sformatf("%s: CTRL read through the reset returned %08h", name, res.rdata));
 
     // the copies, as the rule gives them
-    if (prio_core != (old_copies ? int'(CTRL_CHANGED[0]) : 1))
-      fail($sformatf("testbench model: %s give PRIO %0d to the core", name, prio_core));
+    if (prio_core != (old_copies ? int'(CTRL_CHANGED[0]) : 1) || guard_core != (old_copies ? 3 : 0))
+      fail($sformatf("testbench model: %s give PRIO %0d and GUARD %0d to the core", name, prio_core, guard_core));
     cycles(8);
     expect_reg(A_CTRL, 32'h1);
     if (!asap)
@@ -194,6 +207,7 @@
     if (!asap) begin
       start_panel(340, 16);
       wait_row_request(0);
+      guard_width_zero(name, tag + 500);
       since = cyc;
       send(LINK_B, small_write(tag + 2, 32, 63, row, row + 1));
       wait_idle(LINK_B);
@@ -239,10 +253,10 @@
         end
       join
       cycles(4);
-      if (prio_core != 1)
-        fail($sformatf("testbench model: both resets %0d cycles after a CTRL write give PRIO %0d to the core", n,
-                       prio_core));
-      expect_reg(A_CTRL, 32'(ctrl_model));
+      if (prio_core != 1 || guard_core != 0)
+        fail($sformatf("testbench model: both resets %0d cycles after a CTRL write give PRIO %0d and GUARD %0d to the core",
+                       n, prio_core, guard_core));
+      expect_reg(A_CTRL, ctrl_value());
       expect_reg(A_STATUS, STATUS_DEFAULT);
       check_status();
     end
@@ -263,6 +277,8 @@
 
     // and the defaults from the next frame
     start_panel(340, 16);
+    wait_row_request(0);
+    guard_width_zero("resets of 5 and 4 cycles", 950);
     wait_row_request(1);
     pn_enable = 1'b0;
     cycles(20);
diff -ruN a/tb/dsib_tb_review.svh b/tb/dsib_tb_review.svh
--- a/tb/dsib_tb_review.svh
+++ b/tb/dsib_tb_review.svh
@@ -1,7 +1,7 @@
   // CTRL AND THE CORE'S COPIES
   static function logic [31:0] ctrl_fields(input logic [31:0] value);
     /*verilator no_inline_task*/
-    return value & 32'h1;
+    return value & 32'h31;
   endfunction
 
   // STATUS.PRIO_ACTIVE and STATUS.GUARD_ACTIVE against the fields of ctrl
@@ -66,10 +66,15 @@
     axi_rise_edge = NEVER;
     first_arready_edge = NEVER;
     wait_edge(act + 1);
+    ctrl_prev_model = ctrl_model;
+    ctrl_prev_guard = ctrl_guard;
     ctrl_model = 1;
+    ctrl_guard = 0;
     ctrl_write_edge = act;
-    if (rst_n !== 1'b1)
+    if (rst_n !== 1'b1) begin
       prio_core = 1;
+      guard_core = 0;
+    end
     #(period_ns * 2.8);
     axi_rst_n = 1'b1;
     axi_rise_edge = acyc;
@@ -245,6 +250,9 @@
     start_panel(340, 16);
     blanking_case(0, 80, 70);
     blanking_case(0, 0, 71);
+    write_reg(A_CTRL, 32'h31);
+    blanking_case(3, 80, 72);
+    blanking_case(3, 0, 73);
     check_counters();
     check_windows();
   endtask
diff -ruN a/tb/dsib_tb_tests.svh b/tb/dsib_tb_tests.svh
--- a/tb/dsib_tb_tests.svh
+++ b/tb/dsib_tb_tests.svh
@@ -1,7 +1,7 @@
   // SHARED STEPS
   static task expect_reset_values();
     expect_reg(A_ID, 32'h4453_4942);
-    expect_reg(A_CTRL, 32'(ctrl_model));
+    expect_reg(A_CTRL, ctrl_value());
     check_status();
     check_windows();
     check_counters();
@@ -96,12 +96,15 @@
   static task test_workload();
     pixel_q q;
     int frame_cycles;
+    int guard;
+    guard = 0;
+    void'($value$plusargs("guard=%d", guard));
     settle = 8 * 800 + 512;
     pn_blank_lines = 4;
     require_known = 1'b1;
     host_enable[0] = 1'b0;
     host_enable[1] = 1'b0;
-    power_up(0);
+    power_up(32'(guard) << 4);
     for (int L = 0; L < 2; L++) begin
       send(L, window_bytes(0, COLS - 1, 0, ROWS - 1));
       for (int k = 0; k < 3; k++) begin
@@ -119,10 +122,13 @@
     $display("link A: first pixel word at edge %0d, last word at edge %0d; link B last word at edge %0d",
              first_pixel_edge[LINK_A], last_word_edge[LINK_A], last_word_edge[LINK_B]);
     $display("FIGURE frame_cycles %0d", frame_cycles);
+    if (frame_cycles > 39168)
+      fail($sformatf("frame_cycles %0d at GUARD %0d, above the bound of 39168", frame_cycles, guard));
     wait_frames(1);
     check_counters();
     check_windows();
-    expect_reg(A_CTRL, 32'h0);
+    expect_reg(A_CTRL, ctrl_value());
+    check_status();
   endtask
 
   static task cut_header_burst(input int L, input int i);
@@ -188,13 +194,13 @@
     write_reg(A_CTRL, 32'h0, 2'b00, 4'h0);
     expect_reg(A_CTRL, 32'h1);
     write_reg(A_CTRL, 32'hFFFF_FFFE, 2'b00, 4'h1);
-    expect_reg(A_CTRL, 32'h0);
+    expect_reg(A_CTRL, 32'h30);
     write_reg(A_CTRL, 32'hFFFF_FFFF, 2'b00, 4'hE);
-    expect_reg(A_CTRL, 32'h0);
-    expect_reg(12'h006, 32'h0);
-    // the core takes PRIO only at a row 0 line request
+    expect_reg(A_CTRL, 32'h30);
+    expect_reg(12'h006, 32'h30);
+    // the core takes PRIO and GUARD only at a row 0 line request
     check_status();
-    read_with_write(A_CTRL, 32'h1, 32'h0, 32'h1);
+    read_with_write(A_CTRL, 32'h1, 32'h30, 32'h1);
     read_with_write(A_CTRL, 32'h0, 32'h1, 32'h0);
     read_with_write(A_CTRL, 32'h1, 32'h0, 32'h1);
     check_status();
@@ -454,7 +460,7 @@
         write_order(A_STATUS, k, 2'b00);
       end
     check_windows();
-    expect_reg(A_CTRL, 32'(ctrl_model));
+    expect_reg(A_CTRL, ctrl_value());
 
     // the image
     require_known = 1'b1;
@@ -794,7 +800,7 @@
         axi_reset(4, 0.2);
       end
     join
-    expect_reg(A_CTRL, 32'(ctrl_model));
+    expect_reg(A_CTRL, ctrl_value());
     quiet_links();
     check_counters();
     wait_row_request(100);
@@ -836,7 +842,7 @@
         end
       join
       cycles(2);
-      expect_reg(A_CTRL, 32'(ctrl_model));
+      expect_reg(A_CTRL, ctrl_value());
       fork
         begin
           c = new_cmd();
@@ -1076,7 +1082,8 @@
     polls[kind]++;
     e = last_le(ep_time, cyc);
     active = ep_prio[e] != 0 && a_pixel_between(ep_time[e], cyc);
-    expected = {14'd0, active, 1'(prio_core), pn_blank ? 8'd0 : 8'(pn_scan_row), 6'd0, pn_blank, pn_te_exp};
+    expected = {12'd0, 2'(guard_core), active, 1'(prio_core), pn_blank ? 8'd0 : 8'(pn_scan_row), 6'd0, pn_blank,
+                pn_te_exp};
     // the row shown in blanking after a frame is not specified
     if (pn_blank && pn_requests > 0)
       d[15:8] = 8'd0;
@@ -1342,3 +1349,302 @@
     pn_enable = 1'b0;
     cycles(400);
   endtask
+
+  // GUARD WIDTH
+  // Probes: a burst of 24 words into one row, sent right after a line request, whose link either finishes at
+  // once or stalls until the guard lets the row go. Whole words fill columns 0 to 95; partial words take lanes
+  // 1 and 2 of six words from column 160 on, each four times over, so every one needs a merge read.
+  static int probe_row[2];
+  static bit probe_partial[2];
+  static int probe_scan[2];
+  static int probe_sent[2];
+
+  static task guard_probe(input int L, input int row, input bit partial, input int tag);
+    byte_q b;
+    probe_row[L] = row;
+    probe_partial[L] = partial;
+    probe_scan[L] = pn_row;
+    probe_sent[L] = cyc;
+    if (partial)
+      for (int k = 0; k < 6; k++)
+        b = join_bytes(b, join_bytes(window_bytes(161 + 4 * k, 162 + 4 * k, row, row), mw(tag + k, 8)));
+    else
+      b = join_bytes(window_bytes(0, 95, row, row), mw(tag, 96));
+    send(L, b);
+  endtask
+
+  // Held: the last word is taken after the line request of the next row, or after row 239 has left.
+  // Free: the burst is taken within 200 cycles, well inside a line period.
+  static task probe_check(input int L);
+    int reach;
+    int let_go;
+    bit held;
+    int S;
+    int row;
+    string kind;
+    wait_idle(L);
+    kind = probe_partial[L] ? "partial" : "whole";
+    S = probe_scan[L];
+    row = probe_row[L];
+    reach = pn_frame_guard + (probe_partial[L] ? 2 : 1);
+    held = row >= S && row <= S + reach;
+    if (held) begin
+      let_go = NEVER;
+      if (row < ROWS - 1)
+        let_go = pn_req_at[row + 1];
+      else if (bl_start.size() > 0 && bl_start[bl_start.size() - 1] > probe_sent[L])
+        let_go = bl_start[bl_start.size() - 1];
+      if (last_word_edge[L] <= let_go)
+        fail($sformatf("GUARD %0d, scan row %0d: link %s took all its %s words to row %0d by edge %0d, before the guard let the row go (edge %0d)",
+                       pn_frame_guard, S, L ? "B" : "A", kind, row, last_word_edge[L], let_go));
+    end
+    else if (last_word_edge[L] > probe_sent[L] + 200)
+      fail($sformatf("GUARD %0d, scan row %0d: link %s was held %0d cycles by its %s words to row %0d, which the guard leaves free",
+                     pn_frame_guard, S, L ? "B" : "A", last_word_edge[L] - probe_sent[L], kind, row));
+  endtask
+
+  static task probe_pair(input int S, input int row_a, input bit part_a, input int row_b, input bit part_b,
+                         input int tag);
+    if (row_a >= 0)
+      wait_idle(LINK_A);
+    if (row_b >= 0)
+      wait_idle(LINK_B);
+    wait_row_request(S);
+    if (row_a >= 0)
+      guard_probe(LINK_A, row_a, part_a, tag);
+    if (row_b >= 0)
+      guard_probe(LINK_B, row_b, part_b, tag + 10);
+    if (row_a >= 0)
+      probe_check(LINK_A);
+    if (row_b >= 0)
+      probe_check(LINK_B);
+  endtask
+
+  static task pause_polling();
+    poll_enable = 1'b0;
+    while (poll_busy)
+      @(negedge clk);
+  endtask
+
+  // CTRL written so that it takes effect offset edges after the edge that takes the row 0 request. The row 0
+  // request is moved to fit, so the AXI master must be idle and no poll may run meanwhile.
+  static task ctrl_at_frame_start(input logic [31:0] value, input int offset);
+    axi_cmd_t c;
+    axi_result_t res;
+    int t_axi;
+    while (!pn_blank || pn_row0_at - cyc < 60)
+      @(negedge clk);
+    c = '0;
+    c.write = 1'b1;
+    c.waddr = A_CTRL;
+    c.wdata = value;
+    c.wstrb = 4'h1;
+    t_axi = axi_edge_from(20);
+    pn_row0_at = t_axi + 2 - offset;
+    ctrl_edge_ok = 1'b1;
+    wait_edge(t_axi);
+    axi_do(c, res);
+    while (!(pn_row_active && pn_row == 0))
+      @(negedge clk);
+    if (res.aborted || res.bresp !== 2'b00 || res.w_edge - pn_req_edge != offset)
+      fail($sformatf("testbench sequence: CTRL write at edge %0d, row 0 request at edge %0d, offset %0d wanted",
+                     res.w_edge, pn_req_edge, offset));
+    cycles(10);
+    ctrl_edge_ok = 1'b0;
+    expect_reg(A_CTRL, ctrl_value());
+    check_status();
+  endtask
+
+  // A trailing host: right after the line request of row S, whole and partial words into the rows the guard
+  // holds and the row just past it. Each purpose keeps its own band of 80 columns.
+  static task trail_rows(input int first, input int last, input int tag);
+    int g;
+    int k;
+    int inner;
+    g = pn_frame_guard;
+    for (int S = first; S <= last; S++) begin
+      wait_row_request(S);
+      k = S % 20;
+      inner = S + S % (g + 2);
+      send(LINK_A, small_write(tag + S, 4 * k + 1, 4 * k + 2, S, S));
+      send(LINK_A, small_write(tag + 300 + S, 80 + 4 * k, 83 + 4 * k, S + g + 1, S + g + 1));
+      send(LINK_B, small_write(tag + 600 + S, 160 + 4 * k, 163 + 4 * k, S + g + 2, S + g + 2));
+      send(LINK_B, small_write(tag + 900 + S, 161 + 4 * ((k + 10) % 20), 162 + 4 * ((k + 10) % 20), S + g + 2,
+                               S + g + 2));
+      if (S % 2 == 0)
+        send(LINK_B, small_write(tag + 1200 + S, 240 + 4 * k, 243 + 4 * k, inner, inner));
+      else
+        send(LINK_B, small_write(tag + 1200 + S, 241 + 4 * k, 242 + 4 * k, inner, inner));
+    end
+  endtask
+
+  // Partial words of both links into rows 0 to 4 from late in the blanking until after the row 0 request,
+  // where a wider guard begins
+  static task frame_start_words(input int tag);
+    while (!pn_blank || cyc < pn_row0_at - 300)
+      @(negedge clk);
+    for (int k = 0; k < 20; k++) begin
+      send(LINK_A, small_write(tag + k, 4 * k + 1, 4 * k + 2, k % 5, k % 5));
+      send(LINK_B, small_write(tag + 50 + k, 161 + 4 * k, 162 + 4 * k, (k + 2) % 5, (k + 2) % 5));
+    end
+  endtask
+
+  // Each GUARD value in turn, one frame each: the trailing host over the first rows, then probes at the
+  // near and far ends of the guard, past it, behind the scan and at the bottom of the frame.
+  static task test_guard_rows();
+    int g;
+    settle = 8 * 400 + 512;
+    power_up(1);
+    prefill(1, 2, 120);
+    require_known = 1'b1;
+    start_panel(400, 16);
+    poll_enable = 1'b1;
+    wait_row_request(0);
+    for (int n = 0; n < 4; n++) begin
+      g = pn_frame_guard;
+      if (g != n)
+        fail($sformatf("testbench sequence: frame runs at GUARD %0d, not %0d", g, n));
+      trail_rows(1, 110, 10000 + 2000 * n);
+      probe_pair(130, 130, 1'b0, 129, 1'b0, 6000 + 100 * n);
+      probe_pair(150, 150 + g + 1, 1'b0, 150 + g + 2, 1'b0, 6020 + 100 * n);
+      probe_pair(170, 170 + g + 2, 1'b1, 170 + g + 3, 1'b1, 6040 + 100 * n);
+      // link A's partial words into bank 7, just past the guard and then at its far end
+      probe_pair(184 - g, 187, 1'b1, -1, 1'b0, 7000 + 100 * n);
+      probe_pair(185 - g, 187, 1'b1, -1, 1'b0, 7010 + 100 * n);
+      if (n == 0 || n == 2) begin
+        // in mid-frame: CTRL reads back at once, the core keeps its copy until the frame ends
+        wait_row_request(200);
+        write_reg(A_CTRL, 32'h11 + 32'h10 * n);
+        expect_reg(A_CTRL, ctrl_value());
+        check_status();
+      end
+
+      // row 239 is held only while the guard reaches it, and row 0 never while row 239 is scanned
+      wait_idle(LINK_A);
+      wait_idle(LINK_B);
+      wait_row_request(236);
+      guard_probe(LINK_A, 239, 1'b0, 6060 + 100 * n);
+      wait_row_request(239);
+      guard_probe(LINK_B, 0, 1'b0, 6080 + 100 * n);
+      probe_check(LINK_B);
+      probe_check(LINK_A);
+      if (n == 1) begin
+        // one edge before the row 0 request: taken for the frame
+        pause_polling();
+        ctrl_at_frame_start(32'h21, -1);
+        poll_enable = 1'b1;
+      end
+      else if (n != 3) begin
+        frame_start_words(8000 + 100 * n);
+        wait_row_request(0);
+      end
+    end
+    wait_links();
+    wait_frames(2);
+    stop_polling();
+    check_counters();
+    check_windows();
+  endtask
+
+  // CTRL.GUARD access, resets, changes in mid-frame and at the row 0 request, with probes that show the width
+  // the core works with.
+  static task test_guard_config();
+    settle = 8 * 400 + 512;
+    power_up(1);
+
+    // field, strobe and reserved bits
+    expect_reg(A_CTRL, 32'h1);
+    check_status();
+    write_reg(A_CTRL, 32'h31, 2'b00, 4'h1);
+    expect_reg(A_CTRL, 32'h31);
+    write_reg(A_CTRL, 32'h0, 2'b00, 4'hE);
+    expect_reg(A_CTRL, 32'h31);
+    write_reg(A_CTRL, 32'hFFFF_FFCF, 2'b00, 4'h1);
+    expect_reg(A_CTRL, 32'h1);
+    write_reg(A_CTRL, 32'h0000_002E, 2'b00, 4'hF);
+    expect_reg(A_CTRL, 32'h20);
+    expect_reg(12'h007, 32'h20);
+    write_reg(A_CTRL, 32'h21);
+    check_status();
+
+    // core reset alone: the copy follows the register
+    core_reset(4, 0.3);
+    cycles(4);
+    expect_reg(A_CTRL, 32'h21);
+    check_status();
+
+    // the register reset in mid-frame leaves the core's GUARD 2 until the frame ends
+    prefill(1, 2, 120);
+    require_known = 1'b1;
+    start_panel(400, 16);
+    wait_row_request(0);
+    cycles(20);
+    check_status();
+    probe_pair(40, 43, 1'b0, 44, 1'b1, 7000);
+    wait_row_request(60);
+    axi_reset(4, 0.4);
+    cycles(2);
+    expect_reg(A_CTRL, 32'h1);
+    check_status();
+    probe_pair(80, 83, 1'b0, 84, 1'b1, 7020);
+
+    // GUARD 0 from the next frame; GUARD 3 written in mid-frame waits for the frame after
+    wait_row_request(0);
+    cycles(20);
+    check_status();
+    probe_pair(40, 42, 1'b0, 43, 1'b1, 7040);
+    wait_row_request(50);
+    write_reg(A_CTRL, 32'h31);
+    expect_reg(A_CTRL, 32'h31);
+    check_status();
+    probe_pair(60, 62, 1'b0, 63, 1'b1, 7060);
+    wait_row_request(0);
+    cycles(20);
+    check_status();
+    probe_pair(40, 44, 1'b0, 45, 1'b1, 7080);
+    probe_pair(100, 106, 1'b0, 105, 1'b1, 7100);
+
+    // a write that takes effect at the row 0 request is left for the next frame
+    ctrl_at_frame_start(32'h11, 0);
+    probe_pair(40, 44, 1'b0, 45, 1'b1, 7120);
+    probe_pair(60, 59, 1'b0, 65, 1'b0, 7140);
+    wait_links();
+    stop_panel_after_frame();
+    cycles(800);
+    check_status();
+
+    // a CTRL write and a register reset while the core is in reset reach its copy at once
+    fork
+      core_reset(30, 0.4);
+      begin
+        cycles(8);
+        write_reg(A_CTRL, 32'h21);
+      end
+    join
+    cycles(4);
+    check_status();
+    fork
+      core_reset(30, 0.6);
+      begin
+        cycles(8);
+        axi_reset(4, 0.3);
+      end
+    join
+    cycles(4);
+    expect_reg(A_CTRL, 32'h1);
+    check_status();
+
+    // both resets together return the defaults
+    write_reg(A_CTRL, 32'h30);
+    core_reset(4, 0.5);
+    cycles(4);
+    check_status();
+    both_resets(4, 4, 0.6, 0);
+    cycles(2);
+    expect_reset_values();
+
+    // the image after all of it
+    quiet_scan();
+    check_counters();
+    check_windows();
+  endtask
diff -ruN a/tests/unit/axi_regs_tb.sv b/tests/unit/axi_regs_tb.sv
--- a/tests/unit/axi_regs_tb.sv
+++ b/tests/unit/axi_regs_tb.sv
@@ -52,10 +52,12 @@
   logic                       axi_rvalid;
   logic                       axi_rready;
   logic                       cfg_prio;
+  logic [1:0]                 cfg_guard;
   logic                       st_te;
   logic                       st_blank;
   logic [ROW_W-1:0]           st_scan_row;
   logic                       st_prio;
+  logic [1:0]                 st_guard;
   logic                       st_prot_active;
   logic [COL_W-1:0]           win_a_sc;
   logic [COL_W-1:0]           win_a_ec;
@@ -114,10 +116,12 @@
     .axi_rvalid    (axi_rvalid),
     .axi_rready    (axi_rready),
     .cfg_prio      (cfg_prio),
+    .cfg_guard     (cfg_guard),
     .st_te         (st_te),
     .st_blank      (st_blank),
     .st_scan_row   (st_scan_row),
     .st_prio       (st_prio),
+    .st_guard      (st_guard),
     .st_prot_active(st_prot_active),
     .win_a_sc      (win_a_sc),
     .win_a_ec      (win_a_ec),
@@ -148,7 +152,7 @@
 
   always @(posedge clk) begin
     if (status_random && $urandom_range(3) == 0) begin
-      {st_prot_active, st_prio, st_blank, st_te} <= 4'($urandom);
+      {st_guard, st_prot_active, st_prio, st_blank, st_te} <= 6'($urandom);
       st_scan_row <= 8'($urandom);
       win_a_sc <= 9'($urandom);
       win_a_ec <= 9'($urandom);
@@ -275,6 +279,7 @@
   logic [31:0] model_w_data;
   logic [3:0]  model_w_strobe;
   logic        model_ctrl = 1'b1;
+  logic [1:0]  model_guard = '0;
   logic [NUM_COUNTERS-1:0] clear_expected = '0;
   bit          b_due = 1'b0;
   logic [1:0]  b_expected;
@@ -310,8 +315,9 @@
     response = OKAY;
     case (word)
       0: return 32'h4453_4942;
-      1: return 32'(model_ctrl);
-      2: return 32'(st_te) | 32'(st_blank) << 1 | 32'(st_scan_row) << 8 | 32'(st_prio) << 16 | 32'(st_prot_active) << 17;
+      1: return 32'(model_ctrl) | 32'(model_guard) << 4;
+      2: return 32'(st_te) | 32'(st_blank) << 1 | 32'(st_scan_row) << 8 | 32'(st_prio) << 16 | 32'(st_prot_active) << 17
+                 | 32'(st_guard) << 18;
       4: return 32'(win_a_sc) | 32'(win_a_ec) << 16;
       5: return 32'(win_a_sp) | 32'(win_a_ep) << 16;
       6: return 32'(win_b_sc) | 32'(win_b_ec) << 16;
@@ -354,6 +360,9 @@
       if (cfg_prio !== model_ctrl) begin
         fail($sformatf("cfg_prio %b, expected %b", cfg_prio, model_ctrl));
       end
+      if (cfg_guard !== model_guard) begin
+        fail($sformatf("cfg_guard %b, expected %b", cfg_guard, model_guard));
+      end
       if (b_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== b_waiting_resp)) begin
         fail("write response changed before it was taken");
       end
@@ -397,6 +406,7 @@
       model_aw_full <= 1'b0;
       model_w_full <= 1'b0;
       model_ctrl <= 1'b1;
+      model_guard <= '0;
       clear_expected <= '0;
       b_due <= 1'b0;
       r_due <= 1'b0;
@@ -427,6 +437,7 @@
         response = (word <= 2 || (word >= 4 && word <= 15)) ? OKAY : SLVERR;
         if (word == 1 && strobe[0]) begin
           model_ctrl <= data[0];
+          model_guard <= data[5:4];
         end
         if (word >= 8 && word <= 15) begin
           clear_expected <= NUM_COUNTERS'(1) << (word - 8);
@@ -605,6 +616,7 @@
     st_blank = 1'b1;
     st_scan_row = '0;
     st_prio = 1'b1;
+    st_guard = 2'd0;
     st_prot_active = 1'b0;
     win_a_sc = 9'd0;
     win_a_ec = 9'd319;
@@ -672,6 +684,7 @@
     st_blank = 1'b0;
     st_scan_row = 8'hA5;
     st_prio = 1'b0;
+    st_guard = 2'd2;
     st_prot_active = 1'b1;
     win_a_sc = 9'h1A5;
     win_a_ec = 9'h05A;
@@ -681,7 +694,7 @@
     win_b_ec = 9'h10F;
     win_b_sp = 8'h81;
     win_b_ep = 8'h18;
-    expect_read(12'h008, 32'h0002_A501, OKAY);
+    expect_read(12'h008, 32'h000A_A501, OKAY);
     expect_read(12'h010, 32'h005A_01A5, OKAY);
     expect_read(12'h014, 32'h003C_00C3, OKAY);
     expect_read(12'h018, 32'h010F_00F0, OKAY);
@@ -689,8 +702,9 @@
     st_te = 1'b0;
     st_blank = 1'b1;
     st_prio = 1'b1;
+    st_guard = 2'd1;
     st_prot_active = 1'b0;
-    expect_read(12'h008, 32'h0001_A502, OKAY);
+    expect_read(12'h008, 32'h0005_A502, OKAY);
 
     // CTRL and its strobe
     $display("CTRL and strobes");
@@ -700,9 +714,9 @@
     expect_write(12'h004, 32'hFFFF_FFFF, 4'b1110, OKAY);
     expect_read(12'h004, 32'h0, OKAY);
     expect_write(12'h004, 32'hFFFF_FFFF, 4'b1111, OKAY);
-    expect_read(12'h004, 32'h1, OKAY);
+    expect_read(12'h004, 32'h31, OKAY);
     expect_write(12'h004, 32'hFFFF_FFFE, 4'b0001, OKAY);
-    expect_read(12'h004, 32'h0, OKAY);
+    expect_read(12'h004, 32'h30, OKAY);
     expect_write(12'h007, 32'h0000_0001, 4'b0001, OKAY);
     expect_read(12'h006, 32'h1, OKAY);
     expect_read(12'h005, 32'h1, OKAY);
@@ -852,18 +866,21 @@
     expect_read(12'h03C, 32'h1, OKAY);
 
     // Register reset alone at its minimum, at two phases of the pin, with PRIO
-    // cleared: it must bring back the default even where nothing is written.
+    // cleared and GUARD set: it must bring back the defaults even where nothing
+    // is written.
     $display("register reset alone at its minimum");
     for (int phase = 0; phase < 2; phase++) begin
       expect_write(12'h004, 32'h0000_0030, 4'b0001, OKAY);
-      expect_read(12'h004, 32'h0, OKAY);
+      expect_read(12'h004, 32'h30, OKAY);
       @(negedge axi_clk);
       #(5 * phase);
       axi_rst_n = 1'b0;
       #80;
       axi_rst_n = 1'b1;
       wait_idle();
-      if (cfg_prio !== 1'b1) fail($sformatf("case A: cfg_prio %b after the register reset alone", cfg_prio), 1);
+      if (cfg_prio !== 1'b1 || cfg_guard !== 2'd0) begin
+        fail($sformatf("case A: cfg_prio %b, cfg_guard %0d after the register reset alone", cfg_prio, cfg_guard), 1);
+      end
       read_register(12'h004, 0, 0, data, response);
       if (data !== 32'h1) fail($sformatf("case A: CTRL %h after the register reset alone", data), 1);
     end
@@ -881,9 +898,11 @@
     axi_wstrb = 4'b1111;
     pulse_reset(1, 6);
     wait_idle();
-    if (cfg_prio !== 1'b0) fail($sformatf("case B: cfg_prio %b after the core reset alone", cfg_prio), 1);
+    if (cfg_prio !== 1'b0 || cfg_guard !== 2'd1) begin
+      fail($sformatf("case B: cfg_prio %b, cfg_guard %0d after the core reset alone", cfg_prio, cfg_guard), 1);
+    end
     read_register(12'h004, 0, 0, data, response);
-    if (data !== 32'h0) fail($sformatf("case B: CTRL %h after the core reset alone", data), 1);
+    if (data !== 32'h10) fail($sformatf("case B: CTRL %h after the core reset alone", data), 1);
     expect_read(12'h028, 32'h0, OKAY);
     expect_read(12'h034, 32'h0, OKAY);
 
diff -ruN a/tests/unit/bank_ctrl_tb.sv b/tests/unit/bank_ctrl_tb.sv
--- a/tests/unit/bank_ctrl_tb.sv
+++ b/tests/unit/bank_ctrl_tb.sv
@@ -53,6 +53,7 @@
   logic [ROW_W-1:0]   prot_ep = '0;
   logic               scan_active = 1'b0;
   logic [ROW_W-1:0]   scan_row = '0;
+  logic [1:0]         guard = '0;
   logic               scan_rd_valid = 1'b0;
   logic [BANK_W-1:0]  scan_rd_bank = '0;
   logic [ADDR_W-1:0]  scan_rd_addr = '0;
@@ -86,6 +87,7 @@
     .prot_ep      (prot_ep),
     .scan_active  (scan_active),
     .scan_row     (scan_row),
+    .guard        (guard),
     .scan_rd_valid(scan_rd_valid),
     .scan_rd_bank (scan_rd_bank),
     .scan_rd_addr (scan_rd_addr),
@@ -116,18 +118,19 @@
     return data;
   endfunction
 
+  // Rows past 239 do not exist, so the ranges never wrap to row 0.
   function automatic logic write_guarded(int row);
     if (!scan_active) begin
       return 1'b0;
     end
-    return (row == scan_row) || (scan_row != LAST_ROW && row == scan_row + 1);
+    return row >= int'(scan_row) && row <= int'(scan_row) + int'(guard) + 1;
   endfunction
 
   function automatic logic read_guarded(int row);
     if (!scan_active) begin
       return 1'b0;
     end
-    return (row >= scan_row) && (row <= scan_row + 2);
+    return row >= int'(scan_row) && row <= int'(scan_row) + int'(guard) + 2;
   endfunction
 
   function automatic logic [LANES-1:0] dropped_lanes(int row, int cword);
@@ -370,8 +373,8 @@
             errors++;
           end
           if (write_guarded(word.row)) begin
-            $error("cycle %0d: link %0d seq %0d lands in guarded row %0d (scan row %0d)",
-                   cycle, link, word.seq, word.row, scan_row);
+            $error("cycle %0d: link %0d seq %0d lands in guarded row %0d (scan row %0d, guard %0d)",
+                   cycle, link, word.seq, word.row, scan_row, guard);
             errors++;
           end
           if (din !== merge_lanes(shadow_word(address), word.data, lanes)) begin
@@ -419,7 +422,8 @@
             errors++;
           end
           if (read_guarded(word.row)) begin
-            $error("cycle %0d: merge read of guarded row %0d (scan row %0d)", cycle, word.row, scan_row);
+            $error("cycle %0d: merge read of guarded row %0d (scan row %0d, guard %0d)", cycle, word.row, scan_row,
+                   guard);
             errors++;
           end
         end
@@ -1289,6 +1293,9 @@
 
   task automatic case_merge_after_cancel();
     merge_after_cancel("merge after cancel", 1, 2);
+    guard = 2'd3;
+    merge_after_cancel("merge after widened cancel", 4, 5);
+    guard = '0;
   endtask
 
   // A write-back falls due in the first cycle of row 0's scan. The guard is
@@ -1370,6 +1377,107 @@
     report("merge with next word queued", errors_at_start);
   endtask
 
+  // For each guard width, a whole word and a partial word of row R sent with the scan at distances g + 3 down
+  // to 0 behind R: the whole word waits from distance g + 1, the partial word's merge read from g + 2, and
+  // both go once the scan has passed R.
+  task automatic case_guard_width();
+    int errors_at_start = errors;
+    int row;
+    int a_seq;
+    int b_seq;
+    int cword;
+    logic [DATA_W-1:0] old [4];
+    row = bank_row(12);
+    for (int g = 0; g < 4; g++) begin
+      cword = 20 + 4 * g;
+      for (int index = 0; index < 4; index++) begin
+        background(row, cword + index);
+      end
+      drain("guard width");
+      for (int index = 0; index < 4; index++) begin
+        old[index] = shadow_word(word_address(row, cword + index));
+      end
+      guard = 2'(g);
+      a_seq = sequence_number[LINK_A];
+      b_seq = sequence_number[LINK_B];
+      line_request(row - g - 3);
+      send(LINK_B, row, cword, 4'b0110);
+      wait_cycles(12);
+      if (expected[LINK_B].size() != 0) begin
+        $error("guard width %0d: merge read held three rows past the guard", g);
+        errors++;
+      end
+      line_request(row - g - 2);
+      send(LINK_A, row, cword + 1, 4'b1111);
+      send(LINK_B, row, cword + 2, 4'b1001);
+      wait_cycles(12);
+      if (expected[LINK_A].size() != 0 || expected[LINK_B].size() != 1) begin
+        $error("guard width %0d: one row past the write guard the write must land and the merge wait (A %0d, B %0d left)",
+               g, expected[LINK_A].size(), expected[LINK_B].size());
+        errors++;
+      end
+      line_request(row - g - 1);
+      send(LINK_A, row, cword + 3, 4'b1111);
+      wait_cycles(12);
+      if (expected[LINK_A].size() != 1 || expected[LINK_B].size() != 1) begin
+        $error("guard width %0d: at the far end of the guard both must wait (A %0d, B %0d left)",
+               g, expected[LINK_A].size(), expected[LINK_B].size());
+        errors++;
+      end
+      line_request(row);
+      wait_cycles(12);
+      if (expected[LINK_A].size() != 1 || expected[LINK_B].size() != 1) begin
+        $error("guard width %0d: row R released while scanned", g);
+        errors++;
+      end
+      line_request(row + 1);
+      drain("guard width");
+      frame_end();
+      expect_word("guard width", row, cword, tag_lanes(LINK_B, b_seq, 4'b0110, old[0]));
+      expect_word("guard width", row, cword + 1, word_tag(LINK_A, a_seq));
+      expect_word("guard width", row, cword + 2, tag_lanes(LINK_B, b_seq + 1, 4'b1001, old[2]));
+      expect_word("guard width", row, cword + 3, word_tag(LINK_A, a_seq + 1));
+      drain("guard width");
+    end
+    guard = '0;
+    report("guard width", errors_at_start);
+  endtask
+
+  // A merge read granted in vertical blanking whose write-back falls due after the row 0 line request, where
+  // the wider guard starts: rows 0 to GUARD + 1 are guarded at once, so the write-back is cancelled.
+  task automatic case_widened_cancel();
+    int errors_at_start = errors;
+    int seq;
+    int writebacks_before;
+    logic [DATA_W-1:0] old;
+    if (BANK > 4) begin
+      $display("case %-28s runs only in banks 0 to 4", "widened guard cancel");
+      return;
+    end
+    background(BANK, 33);
+    drain("widened guard cancel");
+    old = shadow_word(word_address(BANK, 33));
+    seq = sequence_number[LINK_A];
+    send(LINK_A, BANK, 33, 4'b1010);
+    wait_merge_read();
+    writebacks_before = writebacks;
+    step();
+    guard = 2'd3;
+    scan_request(0, 0, 1'b1);
+    wait_cycles(20);
+    if (writebacks != writebacks_before || expected[LINK_A].size() != 1) begin
+      $error("widened guard cancel: write-back landed in row %0d under guard 3", BANK);
+      errors++;
+    end
+    line_request(BANK + 1);
+    drain("widened guard cancel");
+    frame_end();
+    expect_word("widened guard cancel", BANK, 33, tag_lanes(LINK_A, seq, 4'b1010, old));
+    drain("widened guard cancel");
+    guard = '0;
+    report("widened guard cancel", errors_at_start);
+  endtask
+
   // SEQUENCE
   initial begin
     $display("bank_ctrl_tb: bank %0d, queue depth %0d", BANK, WRITE_QUEUE_DEPTH);
@@ -1396,6 +1504,8 @@
     case_read_register_shared();
     case_one_merge_in_flight();
     case_guard_at_first_read();
+    case_guard_width();
+    case_widened_cancel();
     $display("bank_ctrl_tb: %0d merges, %0d write-backs, %0d retires", merges, writebacks, retires);
     $display("bank_ctrl_tb: A_DOUT hold checked at %0d edges (%0d writes, %0d idle), rd_data in %0d cycles",
              hold_edges, hold_writes, hold_idles, read_register_cycles);
diff -ruN a/tests/unit/scan_out_tb.sv b/tests/unit/scan_out_tb.sv
--- a/tests/unit/scan_out_tb.sv
+++ b/tests/unit/scan_out_tb.sv
@@ -27,6 +27,8 @@
   logic                        blank;
   logic                        cfg_prio;
   logic                        prio;
+  logic [1:0]                  cfg_guard;
+  logic [1:0]                  guard;
 
   scan_out dut (.*);
 
@@ -94,6 +96,7 @@
   int  row_expected = 0;
   bit  te_expected = 1'b1;
   bit  prio_expected = 1'b1;
+  logic [1:0] guard_expected = '0;
   bit  leaving = 1'b0;
   int  accept_edge = 0;
   bit  awaiting_first = 1'b0;
@@ -115,6 +118,7 @@
   int  stall_checks = 0;
   int  prio_held_cycles = 0;
   int  prio_frame_loads = 0;
+  int  guard_held_cycles = 0;
   int  resets_in_row = 0;
   int  delayed_reads = 0;
 
@@ -201,6 +205,9 @@
       if ($urandom_range(2999) == 0) begin
         cfg_prio = !cfg_prio;
       end
+      if ($urandom_range(2999) == 0) begin
+        cfg_guard = 2'($urandom);
+      end
     end
   end
 
@@ -232,9 +239,15 @@
       if (first_read_due && scan_rd_valid !== 1'b1) begin
         fail("first read not registered with the line request");
       end
+      if (guard !== guard_expected) begin
+        fail($sformatf("guard %0d, expected %0d", guard, guard_expected));
+      end
       if (rst_n && prio !== cfg_prio && !te_expected) begin
         prio_held_cycles++;
       end
+      if (rst_n && guard !== cfg_guard && !te_expected) begin
+        guard_held_cycles++;
+      end
     end
 
     if (!rst_n) begin
@@ -242,6 +255,7 @@
       te_expected <= 1'b1;
       row_expected <= 0;
       prio_expected <= cfg_prio;
+      guard_expected <= cfg_guard;
       if (leaving) begin
         resets_in_row++;
       end
@@ -345,6 +359,7 @@
           end
           if (te_expected) begin
             prio_expected <= cfg_prio;
+            guard_expected <= cfg_guard;
             prio_frame_loads++;
           end
           row_expected <= row_next;
@@ -367,6 +382,7 @@
     repeat (cycles) begin
       @(negedge clk);
       cfg_prio = !cfg_prio;
+      cfg_guard = cfg_guard + 2'd1;
     end
     rst_n = 1'b1;
   endtask
@@ -377,10 +393,13 @@
     pix_ready = 1'b0;
     pix_line_req = 1'b0;
     cfg_prio = 1'b1;
+    cfg_guard = 2'd3;
     repeat (3) @(negedge clk);
     cfg_prio = 1'b0;
+    cfg_guard = 2'd1;
     repeat (2) @(negedge clk);
     cfg_prio = 1'b1;
+    cfg_guard = 2'd0;
     @(negedge clk);
     rst_n = 1'b1;
     repeat (20) @(negedge clk);
@@ -421,10 +440,10 @@
     $display("line latency 6: %0d rows, 7: %0d rows, longest %0d", latency_counts[LATENCY], latency_counts[LATENCY+1], latency_max);
     $display("requests ignored %0d (%0d at a row's last pixel), stalled line starts %0d, delayed reads %0d",
              requests_ignored, requests_at_last_take, stall_checks, delayed_reads);
-    $display("prio held mid-frame %0d cycles, loaded at %0d frame starts, resets in a row %0d",
-             prio_held_cycles, prio_frame_loads, resets_in_row);
+    $display("prio held mid-frame %0d cycles, guard %0d cycles, loaded at %0d frame starts, resets in a row %0d",
+             prio_held_cycles, guard_held_cycles, prio_frame_loads, resets_in_row);
     if (latency_counts[LATENCY] == 0 || latency_counts[LATENCY+1] == 0 || requests_ignored == 0
-        || requests_at_last_take == 0 || stall_checks == 0 || prio_held_cycles == 0 || resets_in_row < 2
+        || requests_at_last_take == 0 || stall_checks == 0 || prio_held_cycles == 0 || guard_held_cycles == 0 || resets_in_row < 2
         || frames_done < 4 || pixels_checked < 4 * PANEL_ROWS * PANEL_COLS) begin
       fail("a case was not reached");
     end
