`timescale 1ns/1ps

module dsib_tb;
  import dsib_tb_pkg::*;

  localparam int NH         = 32;         // write records kept per pixel
  localparam int BLANK_SURE = 256;        // blanking cycles that drain every queue
  localparam int NEVER      = 32'h3FFF_FFFF;
  localparam int KEEP       = 0;
  localparam int DROP       = 1;
  localparam int MAYBE      = 2;
  localparam int LINK_A     = 0;
  localparam int LINK_B     = 1;
  localparam int CORE_RESET_MIN = 6;      // clk cycles
  localparam int REGS_RESET_MIN = 4;      // axi_clk cycles

  // REGISTER MAP
  localparam logic [11:0] A_ID       = 12'h000;
  localparam logic [11:0] A_CTRL     = 12'h004;
  localparam logic [11:0] A_STATUS   = 12'h008;
  localparam logic [11:0] A_WIN_BASE = 12'h010;
  localparam logic [11:0] A_COUNT    = 12'h020;
  localparam int EV_ECC    = 0;
  localparam int EV_HEADER = 1;
  localparam int EV_CRC    = 2;
  localparam int EV_WINDOW = 3;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  int   cyc;                              // index of the next clk edge
  int   acyc;                             // index of the next axi_clk edge
  int   axi_offset;                       // clk edge index of axi_clk edge 0

  initial begin
    real high;
    real low;
    period_ns = 11.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low  = period_ns - high;
    clk = 1'b0;
    axi_clk = 1'b0;
    // axi_phase 1 starts axi_clk high, so its first rising edge comes with the second clk edge
    axi_offset = $test$plusargs("axi_phase=1") ? 1 : 0;
    axi_clk = 1'(axi_offset);
    forever begin
      #(low);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high);
      clk = 1'b0;
    end
  end

  initial begin
    cyc = 0;
    acyc = 0;
  end

  always @(posedge clk)
    cyc <= cyc + 1;

  always @(posedge axi_clk)
    acyc <= acyc + 1;

  // DUT
  logic [31:0] drv_data  [2];
  logic [3:0]  drv_keep  [2];
  logic        drv_first [2];
  logic        drv_last  [2];
  logic        drv_valid [2];
  logic        link_ready[2];

  logic [23:0] pix_data;
  logic        pix_valid;
  logic        pix_sof;
  logic        pix_eol;
  logic        pix_ready;
  logic        pix_line_req;
  logic        te;

  logic [11:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [7:0]  scan_out;
  logic        lnka_ready;
  logic        lnkb_ready;
  logic        test_mode_r;

  // RESET AND TEST PINS
  // The sequence sets rst_n, axi_rst_n and test_mode_r inside class methods. A simulator may not follow such
  // writes into the combinational logic behind a pin, which then keeps its old value, so this process copies
  // them to the pins in the same time step and the bypass of each reset synchronizer sees every change.
  logic        rst_n_pin;
  logic        axi_rst_n_pin;
  logic        test_mode_pin;

  initial forever begin
    rst_n_pin = rst_n;
    axi_rst_n_pin = axi_rst_n;
    test_mode_pin = test_mode_r;
    @(rst_n or axi_rst_n or test_mode_r);
  end

  assign link_ready[0] = lnka_ready;
  assign link_ready[1] = lnkb_ready;

  dsib dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n_pin),
    .axi_rst_n   (axi_rst_n_pin),
    .lnka_data   (drv_data[0]),
    .lnka_keep   (drv_keep[0]),
    .lnka_first  (drv_first[0]),
    .lnka_last   (drv_last[0]),
    .lnka_valid  (drv_valid[0]),
    .lnka_ready  (lnka_ready),
    .lnkb_data   (drv_data[1]),
    .lnkb_keep   (drv_keep[1]),
    .lnkb_first  (drv_first[1]),
    .lnkb_last   (drv_last[1]),
    .lnkb_valid  (drv_valid[1]),
    .lnkb_ready  (lnkb_ready),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .pix_ready   (pix_ready),
    .pix_line_req(pix_line_req),
    .te          (te),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (1'b0),
    .test_mode   (test_mode_pin),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS AND ERRORS
  string test_name;
  int    seed;
  int    errors;
  int    settle;                          // cycles after which an accepted word has surely landed
  bit    quiet_latency;                   // no partial word in flight, so no merge can delay a scan read

  function automatic void fail(input string msg);
    errors++;
    $display("ERROR [cycle %0d] %s", cyc, msg);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // xorshift generators, one for each user, so that timing of one does not move another
  int unsigned rng[6];
  localparam int RNG_MAIN  = 0;
  localparam int RNG_HOST  = 1;           // and 2
  localparam int RNG_PANEL = 3;
  localparam int RNG_AXI   = 4;
  localparam int RNG_POLL  = 5;

  function automatic int unsigned rand32(input int who);
    int unsigned x;
    x = rng[who];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng[who] = x;
    return x;
  endfunction

  function automatic int urange(input int who, input int lo, input int hi);
    return lo + int'(rand32(who) % (hi - lo + 1));
  endfunction

  // CORE RESET TIMELINE
  // Edges are counted from the pin, which never moves at an edge. The synchronizer takes a fall at edge f, and
  // the logic is reset at edges f + 2 to r + 1 for a rise before edge r. The link readies and pix_valid are
  // gated by the synchronized reset, so they are low from edge f + 2, and the ready registers behind them rise
  // at edge r + 2, so the readies stay low to r + 2. An AXI ready follows the synchronized reset alone, so
  // counted in axi_clk edges it is low from f + 2 to r + 1. The windows are exact, so a ready or valid that is
  // high at one edge of the reset fails.
  int core_fall_edge;
  int core_rise_edge;                     // NEVER while the pin is low
  int axi_fall_edge;                      // axi_clk edges
  int axi_rise_edge;
  int reset_falls[$];                     // clk edges of every core reset

  // In test mode the pin drives the reset straight. Registers clear at the first edge after the pin falls and
  // run again from the first edge after it rises. The link readies and pix_valid follow the pin, so they are
  // low from the first edge after the fall, and stay low until the first after the rise, where the ready
  // registers rise. The AXI readies and valids follow the pin itself and are low at every edge from the first
  // after the fall to the last before the rise. The pins move well inside a cycle, so each edge samples
  // settled values.

  function automatic bit core_strict(input int e);
    if (test_mode_r)
      return core_fall_edge != NEVER && e >= core_fall_edge && (core_rise_edge == NEVER || e <= core_rise_edge);
    return core_fall_edge != NEVER && e >= core_fall_edge + 2 && (core_rise_edge == NEVER || e <= core_rise_edge + 2);
  endfunction

  // the first edge at which the core reset acts
  function automatic int core_first_edge();
    return core_fall_edge + (test_mode_r ? 0 : 2);
  endfunction

  // the first edge at which a link ready shows the core out of reset
  function automatic int core_ready_edge();
    if (core_rise_edge == NEVER)
      return NEVER;
    return core_rise_edge + (test_mode_r ? 1 : 3);
  endfunction

  // a word taken at these edges is lost, and the panel starts again
  function automatic bit core_window(input int e);
    return core_fall_edge != NEVER && e >= core_fall_edge &&
           (core_rise_edge == NEVER || e <= core_rise_edge + (test_mode_r ? 0 : 1));
  endfunction

  // The core's copies load CTRL at every edge at which the core reset acts, each time with the value from
  // before that edge, so a write at edge e reaches them only if the reset still acts at a later edge.
  function automatic bit core_takes_write(input int e);
    if (core_fall_edge == NEVER || e < core_fall_edge)
      return 1'b0;
    if (core_rise_edge == NEVER)
      return 1'b1;
    return test_mode_r ? e + 2 <= core_rise_edge : e <= core_rise_edge;
  endfunction

  // in axi_clk edges
  function automatic bit axi_strict(input int a);
    if (test_mode_r)
      return axi_fall_edge != NEVER && a >= axi_fall_edge && (axi_rise_edge == NEVER || a < axi_rise_edge);
    return axi_fall_edge != NEVER && a >= axi_fall_edge + 2 && (axi_rise_edge == NEVER || a <= axi_rise_edge + 1);
  endfunction

  // the clk edge index of axi_clk edge a
  function automatic int axi_to_clk(input int a);
    return 2 * a + axi_offset;
  endfunction

  function automatic bit axi_disturbed(input int a);
    return axi_fall_edge != NEVER && a >= axi_fall_edge && (axi_rise_edge == NEVER || a <= axi_rise_edge + 2);
  endfunction

  // The core's copies load CTRL at every edge at which the core reset acts and keep what CTRL held before the
  // last one. CTRL takes its default at the third axi_clk edge after the register reset pin falls, so a register
  // reset that has not acted before that last edge leaves the copies with the value from before it. In test mode
  // both resets act from the first edge after their pins fall and the core's last edge is the one before its rise.
  function automatic bit regs_reset_late();
    int core_last;
    int regs_first;
    if (axi_fall_edge == NEVER)
      return 1'b0;
    core_last = test_mode_r ? core_rise_edge - 1 : core_rise_edge + 1;
    regs_first = 2 * (test_mode_r ? axi_fall_edge : axi_fall_edge + 2) + axi_offset;
    return regs_first >= core_last;
  endfunction

  // PROTECTION, PRIORITY AND BLANKING TIMELINES
  int aw_time[$];                         // link A memory writes: first pixel and window
  int aw_sc[$];
  int aw_ec[$];
  int aw_sp[$];
  int aw_ep[$];
  int ap_time[$];                         // cycles in which link A completed a pixel
  int ep_time[$];                         // priority epochs: start and core copy of PRIO
  int ep_prio[$];
  int bl_start[$];                        // vertical blanking, no row guarded
  int bl_end[$];
  int ctrl_model;
  int ctrl_prev_model;                    // CTRL before its latest change
  int prio_core;
  int ctrl_write_edge;

  function automatic int last_le(input int q[$], input int t);
    int lo;
    int hi;
    int mid;
    lo = 0;
    hi = q.size() - 1;
    if (hi < 0 || q[0] > t)
      return -1;
    while (lo < hi) begin
      mid = (lo + hi + 1) / 2;
      if (q[mid] <= t)
        lo = mid;
      else
        hi = mid - 1;
    end
    return lo;
  endfunction

  function automatic bit a_pixel_between(input int t0, input int t1);
    int k;
    if (t1 < t0)
      return 1'b0;
    k = last_le(ap_time, t1);
    return k >= 0 && ap_time[k] >= t0;
  endfunction

  function automatic void push_epoch(input int t, input int prio);
    ep_time.push_back(t);
    ep_prio.push_back(prio);
  endfunction

  function automatic void blank_begin(input int t);
    if (bl_end.size() > 0 && bl_end[bl_end.size() - 1] == NEVER)
      return;
    bl_start.push_back(t);
    bl_end.push_back(NEVER);
  endfunction

  function automatic void blank_finish(input int t);
    if (bl_end.size() > 0 && bl_end[bl_end.size() - 1] == NEVER)
      bl_end[bl_end.size() - 1] = t;
  endfunction

  // the edge by which a word accepted at t has surely landed, if no reset intervenes
  function automatic int sure_point(input int t);
    int best;
    int from;
    int upto;
    best = t + settle;
    for (int i = bl_start.size() - 1; i >= 0; i--) begin
      if (bl_end[i] != NEVER && bl_end[i] < t)
        break;
      from = (bl_start[i] > t) ? bl_start[i] : t;
      upto = (bl_end[i] == NEVER) ? cyc : bl_end[i];
      if (from + BLANK_SURE <= upto && from + BLANK_SURE < best)
        best = from + BLANK_SURE;
    end
    return best;
  endfunction

  // the first core reset after t that came before the word surely landed, else NEVER
  function automatic int lost_at(input int t, input int sp);
    int k;
    k = last_le(reset_falls, t);
    k = k + 1;
    if (k < reset_falls.size() && reset_falls[k] < sp)
      return reset_falls[k];
    return NEVER;
  endfunction

  function automatic bit in_window(input int k, input int c, input int r);
    return c >= aw_sc[k] && c <= aw_ec[k] && r >= aw_sp[k] && r <= aw_ep[k];
  endfunction

  // link B pixel at (c, r), granted somewhere in [t0, g1]
  function automatic int b_status(input int c, input int r, input int t0, input int g1);
    int lo;
    int hi;
    bit in_all;
    bit in_none;
    int e0;
    int e1;
    bit sure_active;
    bit may_active;
    hi = last_le(aw_time, g1);
    if (hi < 0)
      return KEEP;
    lo = last_le(aw_time, t0 - settle);
    in_all = lo >= 0;
    in_none = 1'b1;
    for (int k = (lo < 0 ? 0 : lo); k <= hi; k++) begin
      if (in_window(k, c, r))
        in_none = 1'b0;
      else
        in_all = 1'b0;
    end
    if (in_none)
      return KEEP;
    e0 = last_le(ep_time, t0 - 2);
    e1 = last_le(ep_time, g1 + 2);
    if (e0 < 0)
      e0 = 0;
    if (e0 != e1) begin
      for (int k = e0; k <= e1; k++)
        if (ep_prio[k] != 0)
          return MAYBE;
      return KEEP;
    end
    if (ep_prio[e0] == 0)
      return KEEP;
    sure_active = a_pixel_between(ep_time[e0], t0 - settle);
    may_active = a_pixel_between(ep_time[e0] - settle, g1);
    if (!may_active)
      return KEEP;
    if (sure_active && in_all)
      return DROP;
    return MAYBE;
  endfunction

  // link A pixel at (c, r) accepted at ta keeps the protection over it until g1
  function automatic bit protect_holds(input int c, input int r, input int ta, input int g1);
    int e0;
    int e1;
    int k;
    if (g1 <= ta)
      return 1'b1;
    e0 = last_le(ep_time, ta);
    e1 = last_le(ep_time, g1 + 2);
    if (e0 < 0 || e0 != e1 || ep_prio[e0] == 0 || ta < ep_time[e0])
      return 1'b0;
    k = last_le(aw_time, ta) + 1;
    while (k < aw_time.size() && aw_time[k] <= g1) begin
      if (!in_window(k, c, r))
        return 1'b0;
      k++;
    end
    return 1'b1;
  endfunction

  // PANEL STATE
  bit          pn_enable;
  int          pn_period;
  int          pn_blank_lines;
  int          pn_ready_pct;
  int          pn_start_stall;
  bit          pn_spurious;
  bit          pn_asap;                   // request row 0 in the first cycle after a core reset
  int          pn_requests;               // line requests since the last core reset
  int          pn_row0_at;                // earliest edge for the next row 0 request
  int          pn_next_row;
  int          pn_last_req;
  bit          pn_row_active;
  int          pn_row;
  int          pn_col;
  int          pn_req_edge;
  bit          pn_lat_pending;
  logic [23:0] pn_pixels[COLS];
  int          pn_frames;
  int          pn_stall_left;
  bit          pn_te_exp;
  int          pn_scan_row;               // row last requested, for STATUS
  bit          pn_blank;                  // in vertical blanking, for STATUS
  int          max_latency;
  bit          poll_enable;
  bit          poll_busy;
  int          polls[4];                  // compared during a row, between rows, in blanking; skipped
  int          latency_count[8];
  int          pn_valid_edge;             // last edge at which pix_valid was high
  int          pn_valid_resets;           // core resets that first acted at the edge after pix_valid was high
  bit          pn_spurious_sent;
  int          pn_after_reset;
  int          pn_poke_at;                // one line request sampled at this edge, whatever the panel's state
  bit          pn_prev_valid;             // previous line request since the last core reset
  int          pn_prev_row;
  int          pn_prev_edge;
  int          pn_guard_from;             // writes to the current row taken from here on wait for the next row
  int          st_change_edge;            // last edge at which TE, BLANK or the scan row moved
  logic [9:0]  st_last;
  logic        line_req_r;
  logic        pix_ready_r;

  // FRAME BUFFER MODEL
  // Every pixel keeps its recent writes; a scanned value must be one that the rules leave possible.
  logic [15:0] h_value[PIXELS][NH];
  int          h_time [PIXELS][NH];
  int          h_seq  [PIXELS][NH];
  bit          h_link [PIXELS][NH];
  bit          h_lost [PIXELS][NH];
  byte         h_cache[PIXELS][NH];       // final link B drop status plus one, 0 while open
  int          h_count[PIXELS];
  int          h_wild [PIXELS];
  int          link_seq[2];
  int          overflows;
  // A write taken while the previous row was scanned is held by the guard until the next line request, so the
  // row's own scan can't show it.
  int          guard_from;

  // per record scratch for one pixel
  bit          r_cand  [NH];
  bit          r_writes[NH];
  bit          r_lost  [NH];
  int          r_g1    [NH];
  int          r_status[NH];
  int          r_sp    [NH];
  int          r_res   [NH];              // edge by which the write surely landed or was lost

  initial begin
    for (int p = 0; p < PIXELS; p++) begin
      h_count[p] = 0;
      h_wild[p] = 0;
    end
    link_seq[0] = 0;
    link_seq[1] = 0;
    overflows = 0;
  end

  function automatic void evaluate(input int p, input int T, output int n, output bit unknown_ok);
    int c;
    int r;
    int lt;
    bit later;
    c = p % COLS;
    r = p / COLS;
    n = 0;
    while (n < h_count[p] && h_time[p][n] <= T && h_time[p][n] < guard_from)
      n++;
    for (int i = 0; i < n; i++) begin
      r_sp[i] = sure_point(h_time[p][i]);
      lt = h_lost[p][i] ? h_time[p][i] : lost_at(h_time[p][i], r_sp[i]);
      r_lost[i] = lt != NEVER && lt <= T;
      r_res[i] = (lt != NEVER && lt < r_sp[i]) ? lt : r_sp[i];
      r_g1[i] = r_res[i];
      if (r_g1[i] > T)
        r_g1[i] = T;
      if (h_link[p][i] == LINK_A)
        r_status[i] = KEEP;
      else if (h_cache[p][i] != 0)
        r_status[i] = h_cache[p][i] - 1;
      else begin
        r_status[i] = b_status(c, r, h_time[p][i], r_g1[i]);
        if (r_g1[i] < T)
          h_cache[p][i] = byte'(r_status[i] + 1);
      end
      r_writes[i] = !r_lost[i] && r_sp[i] <= T && r_status[i] == KEEP;
    end
    unknown_ok = 1'b1;
    for (int i = 0; i < n; i++)
      if (r_writes[i])
        unknown_ok = 1'b0;
    for (int i = 0; i < n; i++) begin
      r_cand[i] = r_status[i] != DROP;
      for (int j = 0; j < n && r_cand[i]; j++) begin
        if (j == i || !r_writes[j])
          continue;
        later = 1'b0;
        if (h_link[p][j] == h_link[p][i] && h_seq[p][j] > h_seq[p][i])
          later = 1'b1;
        else if (r_res[i] <= h_time[p][j])
          later = 1'b1;
        else if (h_link[p][j] == LINK_A && h_link[p][i] == LINK_B &&
                 protect_holds(c, r, h_time[p][j], r_g1[i]))
          later = 1'b1;
        if (later)
          r_cand[i] = 1'b0;
      end
    end
  endfunction

  // drop records that no later scan can show, so that the table stays small
  // A row is checked when its last pixel leaves, against its line request edge, so the horizon stays behind it.
  function automatic void prune(input int p);
    int n;
    bit unknown_ok;
    int keep_n;
    int horizon;
    horizon = pn_row_active ? pn_req_edge : cyc;
    evaluate(p, horizon, n, unknown_ok);
    keep_n = 0;
    for (int i = 0; i < h_count[p]; i++) begin
      if (i < n && !r_cand[i] && r_res[i] < horizon)
        continue;
      h_value[p][keep_n] = h_value[p][i];
      h_time [p][keep_n] = h_time [p][i];
      h_seq  [p][keep_n] = h_seq  [p][i];
      h_link [p][keep_n] = h_link [p][i];
      h_lost [p][keep_n] = h_lost [p][i];
      h_cache[p][keep_n] = h_cache[p][i];
      keep_n++;
    end
    h_count[p] = keep_n;
  endfunction

  function automatic void record_pixel(input int link, input int c, input int r, input logic [15:0] v,
                                       input int t, input bit lost);
    int p;
    int k;
    p = r * COLS + c;
    if (h_count[p] >= NH / 2)
      prune(p);
    if (h_count[p] == NH) begin
      // too many writes in flight to one pixel: forget the oldest and leave the pixel unchecked a while
      for (int i = 1; i < NH; i++) begin
        h_value[p][i - 1] = h_value[p][i];
        h_time [p][i - 1] = h_time [p][i];
        h_seq  [p][i - 1] = h_seq  [p][i];
        h_link [p][i - 1] = h_link [p][i];
        h_lost [p][i - 1] = h_lost [p][i];
        h_cache[p][i - 1] = h_cache[p][i];
      end
      h_count[p] = NH - 1;
      h_wild[p] = t + 3 * settle;
      overflows++;
    end
    k = h_count[p];
    h_value[p][k] = v;
    h_time [p][k] = t;
    h_seq  [p][k] = link_seq[link];
    h_link [p][k] = link[0];
    h_lost [p][k] = lost;
    h_cache[p][k] = 0;
    h_count[p] = k + 1;
    link_seq[link]++;
  endfunction

  // ROW CHECK
  int  rows_checked;
  int  unknown_pixels;
  bit  require_known;
  bit  model_case_mode;
  logic [23:0] expected_image[PIXELS];
  int  model_disagree;
  int  model_compared;

  function automatic string rgb(input logic [15:0] v);
    /*verilator no_inline_task*/
    return $sformatf("%06h", expand(v));
  endfunction

  function automatic void check_row(input int r, input int T, input logic [23:0] px[COLS]);
    int lo[2];
    int hi[2];
    int lo_col[2];
    int hi_col[2];
    int n;
    bit unknown_ok;
    int p;
    logic [15:0] v;
    int m_n;
    int m_link;
    bit m_mixed;
    int m_min;
    int m_max;
    bit m_old;
    int next;
    int last_fall;
    string list;
    int k;
    rows_checked++;
    guard_from = pn_guard_from;
    k = last_le(reset_falls, T);
    last_fall = (k < 0) ? -1 : reset_falls[k];
    for (int L = 0; L < 2; L++) begin
      lo[L] = -1;
      hi[L] = NEVER;
      lo_col[L] = -1;
      hi_col[L] = -1;
    end
    for (int c = 0; c < COLS; c++) begin
      p = r * COLS + c;
      v = {px[c][23:19], px[c][15:10], px[c][7:3]};
      if (expand(v) !== px[c]) begin
        fail($sformatf("row %0d column %0d: pixel %06h is not an expanded RGB565 value", r, c, px[c]));
        continue;
      end
      if (h_wild[p] > T)
        continue;
      evaluate(p, T, n, unknown_ok);
      if (unknown_ok) begin
        unknown_pixels++;
        if (require_known) begin
          fail($sformatf("row %0d column %0d was never surely written (testbench sequence)", r, c));
          if (errors <= 2)
            for (int i = 0; i < n; i++)
              $display("  write %s seq %0d at edge %0d: %s, settled by %0d, %s%s%s",
                       h_link[p][i] ? "B" : "A", h_seq[p][i], h_time[p][i], rgb(h_value[p][i]), r_res[i],
                       r_status[i] == KEEP ? "kept" : (r_status[i] == DROP ? "dropped" : "maybe dropped"),
                       r_lost[i] ? ", maybe lost" : "", r_cand[i] ? ", possible" : "");
        end
        continue;
      end
      m_n = 0;
      m_mixed = 1'b0;
      m_link = -1;
      m_min = NEVER;
      m_max = -1;
      m_old = 1'b0;
      list = "";
      for (int i = 0; i < n; i++) begin
        if (!r_cand[i])
          continue;
        list = {list, " ", rgb(h_value[p][i]), h_link[p][i] ? "(B)" : "(A)"};
        if (h_value[p][i] != v)
          continue;
        m_n++;
        if (m_link >= 0 && m_link != h_link[p][i])
          m_mixed = 1'b1;
        m_link = h_link[p][i];
        if (h_seq[p][i] < m_min)
          m_min = h_seq[p][i];
        if (h_seq[p][i] > m_max)
          m_max = h_seq[p][i];
        if (r_lost[i] || h_time[p][i] <= last_fall)
          m_old = 1'b1;
      end
      if (model_case_mode) begin
        int only;
        int cands;
        model_compared++;
        if (expected_image[p] !== px[c])
          fail($sformatf("model case: row %0d column %0d seen %06h, the reference model expects %06h",
                         r, c, px[c], expected_image[p]));
        cands = 0;
        only = 0;
        for (int i = 0; i < n; i++)
          if (r_cand[i]) begin
            cands++;
            only = i;
          end
        if (cands == 1 && expand(h_value[p][only]) !== expected_image[p] && model_disagree < 5) begin
          model_disagree++;
          fail($sformatf("model case: the testbench model gives %s at row %0d column %0d, the reference model %06h",
                         rgb(h_value[p][only]), r, c, expected_image[p]));
        end
      end
      if (m_n == 0) begin
        fail($sformatf("row %0d column %0d (line request at edge %0d): seen %06h, expected one of%s",
                       r, c, T, px[c], list));
        if (errors <= 3)
          for (int i = 0; i < n; i++)
            $display("  write %s seq %0d at edge %0d: %s, settled by %0d, %s%s%s",
                     h_link[p][i] ? "B" : "A", h_seq[p][i], h_time[p][i], rgb(h_value[p][i]), r_res[i],
                     r_status[i] == KEEP ? "kept" : (r_status[i] == DROP ? "dropped" : "maybe dropped"),
                     r_lost[i] ? ", maybe lost" : "", r_cand[i] ? ", possible" : "");
        continue;
      end
      if (m_mixed || m_old)
        continue;
      // the words of one link to this row land in order, so the row shows a prefix of them
      if (m_min > lo[m_link]) begin
        lo[m_link] = m_min;
        lo_col[m_link] = c;
      end
      next = NEVER;
      for (int i = 0; i < n; i++)
        if (h_link[p][i] == m_link && h_seq[p][i] > m_max && !r_lost[i] && r_status[i] == KEEP &&
            h_seq[p][i] < next)
          next = h_seq[p][i];
      if (next != NEVER && next - 1 < hi[m_link]) begin
        hi[m_link] = next - 1;
        hi_col[m_link] = c;
      end
    end
    for (int L = 0; L < 2; L++)
      if (lo[L] > hi[L])
        fail($sformatf("row %0d (line request at edge %0d) mixes writes of link %s: column %0d shows a later write landed, column %0d shows an earlier one had not",
                       r, T, L ? "B" : "A", lo_col[L], hi_col[L]));
    guard_from = NEVER;
  endfunction

  // LINK PARSER MODEL
  bit          ps_discard[2];
  int          ps_hdr_n  [2];
  logic [7:0]  ps_hdr    [2][4];
  logic [5:0]  ps_dt     [2];
  int          ps_wc     [2];
  int          ps_pay_n  [2];
  int          ps_crc_n  [2];
  logic [15:0] ps_crc    [2];
  logic [15:0] ps_crc_rx [2];
  logic [7:0]  ps_cmd    [2];
  logic [7:0]  ps_param  [2][4];
  int          ps_param_n[2];
  bit          ps_hi_valid[2];
  logic [7:0]  ps_hi     [2];
  bit          ps_first_pixel[2];
  int          win_sc[2];
  int          win_ec[2];
  int          win_sp[2];
  int          win_ep[2];
  int          walk_c[2];
  int          walk_r[2];
  bit          walk_valid[2];
  bit          win_changed[2];
  int          first_pixel_edge[2];
  int          last_word_edge[2];

  // EVENT COUNTER MODEL
  int ev_time [8][$];
  bit ev_maybe[8][$];
  int ev_clear[8];

  function automatic void add_event(input int n, input int t, input bit maybe);
    ev_time[n].push_back(t);
    ev_maybe[n].push_back(maybe);
  endfunction

  function automatic void clear_counter(input int n, input int t);
    ev_clear[n] = t;
    while (ev_time[n].size() > 0 && sure_point(ev_time[n][0]) <= t) begin
      void'(ev_time[n].pop_front());
      void'(ev_maybe[n].pop_front());
    end
  endfunction

  // An event is counted when the receiver reaches its byte, which a stalled link can delay like a pixel.
  function automatic void counter_range(input int n, input int t, output int lo, output int hi);
    lo = 0;
    hi = 0;
    foreach (ev_time[n][i]) begin
      if (!ev_maybe[n][i] && ev_time[n][i] >= ev_clear[n] + 8 && sure_point(ev_time[n][i]) <= t)
        lo++;
      if (sure_point(ev_time[n][i]) > ev_clear[n] && ev_time[n][i] <= t)
        hi++;
    end
    if (lo > 16'hFFFF)
      lo = 16'hFFFF;
    if (hi > 16'hFFFF)
      hi = 16'hFFFF;
  endfunction

  function automatic void parser_reset(input int L);
    ps_discard[L] = 1'b1;
    ps_hdr_n[L] = 0;
    ps_hi_valid[L] = 1'b0;
    ps_cmd[L] = 8'h00;
    win_sc[L] = 0;
    win_ec[L] = COLS - 1;
    win_sp[L] = 0;
    win_ep[L] = ROWS - 1;
    walk_valid[L] = 1'b0;
    win_changed[L] = 1'b0;
  endfunction

  function automatic void packet_end(input int L);
    ps_hdr_n[L] = 0;
    ps_hi_valid[L] = 1'b0;
    ps_cmd[L] = 8'h00;
  endfunction

  function automatic void model_pixel(input int L, input logic [15:0] v, input int t);
    if (ps_first_pixel[L]) begin
      ps_first_pixel[L] = 1'b0;
      if (L == LINK_A) begin
        aw_time.push_back(t);
        aw_sc.push_back(win_sc[L]);
        aw_ec.push_back(win_ec[L]);
        aw_sp.push_back(win_sp[L]);
        aw_ep.push_back(win_ep[L]);
      end
    end
    if (L == LINK_A && (ap_time.size() == 0 || ap_time[ap_time.size() - 1] != t))
      ap_time.push_back(t);
    if (first_pixel_edge[L] == NEVER)
      first_pixel_edge[L] = t;
    record_pixel(L, walk_c[L], walk_r[L], v, t, 1'b0);
    walk_c[L]++;
    if (walk_c[L] > win_ec[L]) begin
      walk_c[L] = win_sc[L];
      walk_r[L]++;
      if (walk_r[L] > win_ep[L])
        walk_r[L] = win_sp[L];
    end
  endfunction

  function automatic void apply_window(input int L, input int t);
    int start;
    int stop;
    int limit;
    if (ps_param_n[L] < 4) begin
      add_event(L * 4 + EV_WINDOW, t, 1'b0);
      return;
    end
    start = {ps_param[L][0], ps_param[L][1]};
    stop  = {ps_param[L][2], ps_param[L][3]};
    limit = (ps_cmd[L] == CMD_CASET) ? COLS - 1 : ROWS - 1;
    if (start > stop || stop > limit) begin
      add_event(L * 4 + EV_WINDOW, t, 1'b0);
      return;
    end
    if (ps_cmd[L] == CMD_CASET) begin
      win_sc[L] = start;
      win_ec[L] = stop;
    end
    else begin
      win_sp[L] = start;
      win_ep[L] = stop;
    end
    win_changed[L] = 1'b1;
  endfunction

  function automatic void header_done(input int L, input int t);
    logic [23:0] d;
    logic [5:0]  syndrome;
    bit          fixed;
    d = {ps_hdr[L][2], ps_hdr[L][1], ps_hdr[L][0]};
    syndrome = header_ecc(d) ^ ps_hdr[L][3][5:0];
    if (syndrome != 6'd0) begin
      fixed = $onehot(syndrome);
      for (int i = 0; i < 24; i++)
        if (header_ecc(24'(1) << i) == syndrome) begin
          d[i] = ~d[i];
          fixed = 1'b1;
        end
      if (!fixed) begin
        add_event(L * 4 + EV_HEADER, t, 1'b0);
        packet_end(L);
        ps_discard[L] = 1'b1;
        return;
      end
      add_event(L * 4 + EV_ECC, t, 1'b0);
    end
    ps_dt[L] = d[5:0];
    if (long_type(d[5:0])) begin
      ps_wc[L] = d[23:8];
      ps_pay_n[L] = 0;
      ps_crc_n[L] = 0;
      ps_crc[L] = 16'hFFFF;
      ps_param_n[L] = 0;
      ps_cmd[L] = 8'h00;
      ps_hi_valid[L] = 1'b0;
    end
    else
      packet_end(L);
  endfunction

  function automatic void packet_done(input int L, input int t);
    bit ok;
    ok = ps_crc_rx[L] == ps_crc[L];
    if (!ok)
      add_event(L * 4 + EV_CRC, t, 1'b0);
    else if (ps_dt[L] == DT_DCS_LONG[5:0] && ps_wc[L] > 0 && (ps_cmd[L] == CMD_CASET || ps_cmd[L] == CMD_PASET))
      apply_window(L, t);
    packet_end(L);
  endfunction

  function automatic void model_byte(input int L, input logic [7:0] b, input int t);
    if (ps_hdr_n[L] < 4) begin
      ps_hdr[L][ps_hdr_n[L]] = b;
      ps_hdr_n[L]++;
      if (ps_hdr_n[L] == 4)
        header_done(L, t);
      return;
    end
    if (ps_pay_n[L] < ps_wc[L]) begin
      ps_crc[L] = crc_byte(ps_crc[L], b);
      ps_pay_n[L]++;
      if (ps_dt[L] != DT_DCS_LONG[5:0])
        return;
      if (ps_pay_n[L] == 1) begin
        ps_cmd[L] = b;
        // a continue right after a window command has no position that the specification fixes
        if (b == CMD_CONTINUE && win_changed[L] && walk_valid[L])
          $display("note: memory write continue after a window command on link %s, cycle %0d", L ? "B" : "A", t);
        if (b == CMD_WRITE || (b == CMD_CONTINUE && !walk_valid[L])) begin
          walk_c[L] = win_sc[L];
          walk_r[L] = win_sp[L];
          walk_valid[L] = 1'b1;
        end
        if (b == CMD_WRITE || b == CMD_CONTINUE) begin
          ps_first_pixel[L] = 1'b1;
          win_changed[L] = 1'b0;
        end
        return;
      end
      if (ps_cmd[L] == CMD_CASET || ps_cmd[L] == CMD_PASET) begin
        if (ps_param_n[L] < 4) begin
          ps_param[L][ps_param_n[L]] = b;
          ps_param_n[L]++;
        end
      end
      else if (ps_cmd[L] == CMD_WRITE || ps_cmd[L] == CMD_CONTINUE) begin
        if (!ps_hi_valid[L]) begin
          ps_hi[L] = b;
          ps_hi_valid[L] = 1'b1;
        end
        else begin
          ps_hi_valid[L] = 1'b0;
          model_pixel(L, {ps_hi[L], b}, t);
        end
      end
      return;
    end
    ps_crc_rx[L][8 * ps_crc_n[L] +: 8] = b;
    ps_crc_n[L]++;
    if (ps_crc_n[L] == 2)
      packet_done(L, t);
  endfunction

  function automatic void model_word(input int L, input logic [31:0] data, input logic [3:0] keep,
                                     input logic first, input logic last, input int t);
    int nbytes;
    if (core_window(t))
      return;
    if (first) begin
      if (ps_hdr_n[L] != 0)
        add_event(L * 4 + EV_CRC, t, 1'b1);
      packet_end(L);
      ps_discard[L] = 1'b0;
    end
    if (ps_discard[L])
      return;
    nbytes = last ? $countones(keep) : 4;
    for (int k = 0; k < nbytes && !ps_discard[L]; k++)
      model_byte(L, data[8 * k +: 8], t);
    if (last) begin
      last_word_edge[L] = t;
      if (!ps_discard[L] && ps_hdr_n[L] != 0) begin
        // A burst that ends inside a packet, its header included, ends it. Whether a cut window command
        // also counts as a window error is left open.
        add_event(L * 4 + EV_CRC, t, 1'b0);
        if (ps_hdr_n[L] == 4 && ps_dt[L] == DT_DCS_LONG[5:0] && (ps_cmd[L] == CMD_CASET || ps_cmd[L] == CMD_PASET))
          add_event(L * 4 + EV_WINDOW, t, 1'b1);
      end
      packet_end(L);
      ps_discard[L] = 1'b1;
    end
  endfunction

  // HOSTS
  link_word_t host_q[2][$];
  bit         host_enable[2];
  int         host_gap_pct[2];
  bit         host_hold[2];               // keep sending the rest of a burst across a core reset
  bit         host_steady[2];             // hold the word on offer through a core reset until it is taken
  bit         host_flushed[2];
  int         host_words[2];
  int         first_ready_edge[2];        // after the last core reset
  int         first_accept_edge[2];
  int         accept_edge[2];             // latest word taken

  always @(posedge clk) begin
    int e;
    bit accepted;
    link_word_t w;
    e = cyc;
    for (int L = 0; L < 2; L++) begin
      accepted = drv_valid[L] === 1'b1 && link_ready[L] === 1'b1;
      if (core_strict(e) && link_ready[L] !== 1'b0)
        fail($sformatf("link %s ready is not low while the core is in reset (pin fell before edge %0d, rose before %0d)",
                       L ? "B" : "A", core_fall_edge, core_rise_edge));
      if (e == core_ready_edge() && link_ready[L] !== 1'b1)
        fail($sformatf("link %s ready is not high at edge %0d, after the core reset pin rose before edge %0d",
                       L ? "B" : "A", e, core_rise_edge));
      if (core_rise_edge != NEVER && e >= core_rise_edge) begin
        if (first_ready_edge[L] == NEVER && link_ready[L] === 1'b1)
          first_ready_edge[L] = e;
        if (first_accept_edge[L] == NEVER && accepted)
          first_accept_edge[L] = e;
      end
      if (accepted) begin
        host_words[L]++;
        accept_edge[L] = e;
        model_word(L, drv_data[L], drv_keep[L], drv_first[L], drv_last[L], e);
      end
      if (rst_n !== 1'b1 && !host_steady[L]) begin
        if (drv_valid[L] && !accepted && host_hold[L])
          host_q[L].push_front('{drv_data[L], drv_keep[L], drv_first[L], drv_last[L]});
        if (!host_hold[L] && !host_flushed[L]) begin
          while (host_q[L].size() > 0 && !host_q[L][0].first)
            void'(host_q[L].pop_front());
          host_flushed[L] = 1'b1;
        end
        drv_valid[L] <= 1'b0;
      end
      else if (!drv_valid[L] || accepted) begin
        host_flushed[L] = 1'b0;
        if (host_enable[L] && host_q[L].size() > 0 && int'(rand32(RNG_HOST + L) % 100) >= host_gap_pct[L]) begin
          w = host_q[L].pop_front();
          drv_data[L]  <= w.data;
          drv_keep[L]  <= w.keep;
          drv_first[L] <= w.first;
          drv_last[L]  <= w.last;
          drv_valid[L] <= 1'b1;
        end
        else begin
          drv_valid[L] <= 1'b0;
          drv_data[L]  <= 32'(rand32(RNG_HOST + L));
        end
      end
    end
  end

  // PANEL
  assign pix_line_req = line_req_r;
  assign pix_ready = pix_ready_r;

  function automatic void line_request(input int row, input int e);
    pn_scan_row = row;
    if (row == 0) begin
      blank_finish(e);
      pn_blank = 1'b0;
      if (ctrl_write_edge > e - 8 && ctrl_write_edge < e + 8)
        fail("testbench sequence: CTRL written too close to a row 0 line request");
      if (ctrl_model != prio_core) begin
        prio_core = ctrl_model;
        push_epoch(e, prio_core);
      end
    end
  endfunction

  always @(posedge clk) begin
    int e;
    int lat;
    e = cyc;
    if (core_strict(e) && pix_valid !== 1'b0)
      fail("pix_valid is not low while the core is in reset");
    if (core_fall_edge != NEVER && e == core_first_edge() && pn_valid_edge == e - 1)
      pn_valid_resets++;
    if (pix_valid === 1'b1)
      pn_valid_edge = e;
    if (core_window(e)) begin
      pn_row_active = 1'b0;
      pn_lat_pending = 1'b0;
      pn_next_row = 0;
      pn_te_exp = 1'b1;
      pn_blank = 1'b1;
      pn_scan_row = 0;
      pn_stall_left = 0;
      line_req_r <= 1'b0;
      pix_ready_r <= 1'b1;
      pn_after_reset = e;
      pn_requests = 0;
      pn_prev_valid = 1'b0;
    end
    else begin
      // tearing effect, as expected for this edge
      if (e > pn_after_reset + 1 && te !== pn_te_exp)
        fail($sformatf("te is %b, expected %b", te, pn_te_exp));

      // requests
      if (line_req_r === 1'b1 && !pn_row_active) begin
        pn_row = pn_next_row;
        pn_row_active = 1'b1;
        pn_col = 0;
        pn_req_edge = e;
        pn_lat_pending = 1'b1;
        pn_last_req = e;
        pn_next_row = (pn_next_row + 1) % ROWS;
        pn_stall_left = pn_start_stall;
        pn_spurious_sent = 1'b0;
        pn_guard_from = (pn_prev_valid && pn_row > 0 && pn_prev_row == pn_row - 1) ? pn_prev_edge : NEVER;
        pn_prev_valid = 1'b1;
        pn_prev_row = pn_row;
        pn_prev_edge = e;
        line_request(pn_row, e);
        pn_requests++;
        if (pn_row == 0)
          pn_te_exp = 1'b0;
      end

      // pixels
      if (pix_valid === 1'b1) begin
        if (!pn_row_active)
          fail("pix_valid without a line request");
        else if (pn_lat_pending) begin
          pn_lat_pending = 1'b0;
          lat = e - pn_req_edge;
          if (lat > max_latency)
            max_latency = lat;
          latency_count[lat > 7 ? 7 : lat]++;
          if (lat > 7 || lat < 6)
            fail($sformatf("line latency of row %0d is %0d cycles (request at edge %0d)", pn_row, lat, pn_req_edge));
          else if (quiet_latency && lat != 6)
            fail($sformatf("line latency of row %0d is %0d cycles with no partial word in flight", pn_row, lat));
        end
      end
      else if (pix_valid !== 1'b0 && e > pn_after_reset + 1)
        fail("pix_valid is unknown");
      if (pix_valid === 1'b1 && pix_ready_r === 1'b1 && pn_row_active) begin
        if (pix_sof !== (pn_row == 0 && pn_col == 0))
          fail($sformatf("pix_sof is %b at row %0d column %0d", pix_sof, pn_row, pn_col));
        if (pix_eol !== (pn_col == COLS - 1))
          fail($sformatf("pix_eol is %b at row %0d column %0d", pix_eol, pn_row, pn_col));
        pn_pixels[pn_col] = pix_data;
        pn_col++;
        if (pn_col == COLS) begin
          pn_row_active = 1'b0;
          check_row(pn_row, pn_req_edge, pn_pixels);
          if (pn_row == ROWS - 1) begin
            pn_frames++;
            pn_te_exp = 1'b1;
            pn_blank = 1'b1;
            blank_begin(e + 1);
            pn_row0_at = pn_last_req + pn_period * (1 + pn_blank_lines);
          end
        end
      end

      // next request and ready
      line_req_r <= 1'b0;
      if (pn_enable && !pn_row_active && line_req_r !== 1'b1 && e > pn_after_reset) begin
        if (pn_next_row == 0 ? (e + 1 >= pn_row0_at) : (e + 1 >= pn_last_req + pn_period))
          line_req_r <= 1'b1;
      end
      if (pn_spurious && pn_row_active && pn_col == 100 && !pn_spurious_sent) begin
        line_req_r <= 1'b1;
        pn_spurious_sent = 1'b1;
      end
      if (pn_stall_left > 0) begin
        pn_stall_left--;
        pix_ready_r <= 1'b0;
      end
      else
        pix_ready_r <= int'(rand32(RNG_PANEL) % 100) < pn_ready_pct;
    end

    if (e + 1 == pn_poke_at)
      line_req_r <= 1'b1;

    // STATUS as the panel sees it
    if ({pn_te_exp, pn_blank, 8'(pn_scan_row)} !== st_last) begin
      st_last = {pn_te_exp, pn_blank, 8'(pn_scan_row)};
      st_change_edge = e;
    end
  end

  // AXI MASTER
  typedef struct packed {
    logic        write;
    logic        read;
    logic        in_reset;                // present during the register reset and wait
    logic [11:0] waddr;
    logic [11:0] raddr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic [3:0]  aw_delay;
    logic [3:0]  w_delay;
    logic [3:0]  b_delay;
    logic [3:0]  r_delay;
    logic [3:0]  ar_delay;
  } axi_cmd_t;

  typedef struct packed {
    logic        aborted;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    int          w_edge;                  // clk edge at which the write was complete
    int          r_edge;                  // clk edge at which the read address was taken
    int          aw_edge;
    int          wd_edge;
  } axi_result_t;

  axi_cmd_t    axi_cmd_q[$];
  axi_result_t axi_res_q[$];
  bit          ax_busy;
  axi_cmd_t    ax_cmd;
  axi_result_t ax_res;
  bit          ax_aw_done;
  bit          ax_w_done;
  bit          ax_ar_done;
  bit          ax_b_done;
  bit          ax_r_done;
  int          ax_aw_edge;
  int          ax_w_edge;
  int          ax_count;
  logic        ax_prev_bvalid;
  logic        ax_prev_bready;
  logic [1:0]  ax_prev_bresp;
  logic        ax_prev_rvalid;
  logic        ax_prev_rready;
  logic [31:0] ax_prev_rdata;
  int          ax_writes_open;
  int          ax_reads_open;
  int          first_arready_edge;

  function automatic void axi_write_effect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                           input int e);
    int n;
    if (addr[11:2] == A_CTRL[11:2] && strb[0]) begin
      ctrl_prev_model = ctrl_model;
      ctrl_model = data[0];
      ctrl_write_edge = e;
      if (rst_n !== 1'b1 || core_takes_write(e)) begin
        prio_core = ctrl_model;
        if (rst_n === 1'b1 && ep_time[ep_time.size() - 1] == core_rise_edge + 2)
          ep_prio[ep_prio.size() - 1] = ctrl_model;
      end
    end
    if (addr[11:2] >= A_COUNT[11:2] && addr[11:2] < A_COUNT[11:2] + 8) begin
      n = addr[11:2] - A_COUNT[11:2];
      clear_counter(n, e);
    end
  endfunction

  always @(posedge axi_clk) begin
    int e;
    int ae;
    e = cyc;
    ae = acyc;

    if (first_arready_edge == NEVER && axi_rise_edge != NEVER && ae >= axi_rise_edge && axi_arready === 1'b1)
      first_arready_edge = e;

    // protocol
    if (axi_strict(ae)) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail("an AXI ready is not low while the register file is in reset");
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail("an AXI response is pending during the register reset");
    end
    if (axi_rise_edge != NEVER && ae == axi_rise_edge + (test_mode_r ? 0 : 2) &&
        (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1))
      fail($sformatf("an AXI ready is not high at axi_clk edge %0d, after the register reset pin rose before edge %0d",
                     ae, axi_rise_edge));
    if (!axi_disturbed(ae)) begin
      if (ax_prev_bvalid === 1'b1 && ax_prev_bready !== 1'b1 && (axi_bvalid !== 1'b1 || axi_bresp !== ax_prev_bresp))
        fail("axi_bvalid or axi_bresp changed before the response was taken");
      if (ax_prev_rvalid === 1'b1 && ax_prev_rready !== 1'b1 && (axi_rvalid !== 1'b1 || axi_rdata !== ax_prev_rdata))
        fail("axi_rvalid or axi_rdata changed before the response was taken");
      if (axi_bvalid === 1'b1 && ax_writes_open == 0)
        fail("axi_bvalid with no write outstanding");
      if (axi_rvalid === 1'b1 && ax_reads_open == 0)
        fail("axi_rvalid with no read outstanding");
      if (axi_awready === 1'bx || axi_wready === 1'bx || axi_arready === 1'bx || axi_bvalid === 1'bx || axi_rvalid === 1'bx)
        fail("an AXI control output is unknown");
    end
    ax_prev_bvalid = axi_bvalid;
    ax_prev_bready = axi_bready;
    ax_prev_bresp = axi_bresp;
    ax_prev_rvalid = axi_rvalid;
    ax_prev_rready = axi_rready;
    ax_prev_rdata = axi_rdata;

    if (ax_busy) begin
      if (axi_awvalid && axi_awready === 1'b1) begin
        ax_aw_done = 1'b1;
        ax_aw_edge = e;
        if (axi_strict(ae))
          fail("AXI write address taken during the register reset");
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        ax_w_done = 1'b1;
        ax_w_edge = e;
        if (axi_strict(ae))
          fail("AXI write data taken during the register reset");
      end
      if (ax_cmd.write && ax_aw_done && ax_w_done && ax_res.w_edge == NEVER) begin
        ax_res.w_edge = (ax_aw_edge > ax_w_edge) ? ax_aw_edge : ax_w_edge;
        ax_res.aw_edge = ax_aw_edge;
        ax_res.wd_edge = ax_w_edge;
        ax_writes_open++;
        // a write taken as the register reset begins is undone by it
        if (!(axi_fall_edge != NEVER && ae >= axi_fall_edge && (axi_rise_edge == NEVER || ae <= axi_rise_edge + 1)))
          axi_write_effect(ax_cmd.waddr, ax_cmd.wdata, ax_cmd.wstrb, ax_res.w_edge);
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        ax_ar_done = 1'b1;
        ax_res.r_edge = e;
        ax_reads_open++;
        if (axi_strict(ae))
          fail("AXI read address taken during the register reset");
      end
      if (axi_bvalid === 1'b1 && axi_bready) begin
        ax_b_done = 1'b1;
        ax_res.bresp = axi_bresp;
        ax_writes_open--;
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        ax_r_done = 1'b1;
        ax_res.rresp = axi_rresp;
        ax_res.rdata = axi_rdata;
        ax_reads_open--;
      end
      if (axi_rst_n !== 1'b1 && !ax_cmd.in_reset) begin
        ax_res.aborted = 1'b1;
        ax_busy = 1'b0;
        axi_res_q.push_back(ax_res);
      end
      else if ((!ax_cmd.write || ax_b_done) && (!ax_cmd.read || ax_r_done)) begin
        ax_busy = 1'b0;
        axi_res_q.push_back(ax_res);
      end
    end
    if (axi_rst_n !== 1'b1) begin
      ax_writes_open = 0;
      ax_reads_open = 0;
    end

    if (!ax_busy && axi_cmd_q.size() > 0 && (axi_rst_n === 1'b1 || axi_cmd_q[0].in_reset)) begin
      ax_cmd = axi_cmd_q.pop_front();
      ax_busy = 1'b1;
      ax_aw_done = 1'b0;
      ax_w_done = 1'b0;
      ax_ar_done = 1'b0;
      ax_b_done = 1'b0;
      ax_r_done = 1'b0;
      ax_count = 0;
      ax_res = '0;
      ax_res.w_edge = NEVER;
      ax_res.r_edge = NEVER;
    end
    else if (ax_busy)
      ax_count++;

    axi_awvalid <= ax_busy && ax_cmd.write && !ax_aw_done && ax_count >= ax_cmd.aw_delay;
    axi_wvalid  <= ax_busy && ax_cmd.write && !ax_w_done && ax_count >= ax_cmd.w_delay;
    axi_arvalid <= ax_busy && ax_cmd.read && !ax_ar_done && ax_count >= ax_cmd.ar_delay;
    axi_bready  <= ax_busy && ax_cmd.write && !ax_b_done && ax_count >= ax_cmd.b_delay;
    axi_rready  <= ax_busy && ax_cmd.read && !ax_r_done && ax_count >= ax_cmd.r_delay;
    axi_awaddr  <= ax_busy ? ax_cmd.waddr : 12'(rand32(RNG_AXI));
    axi_wdata   <= ax_busy ? ax_cmd.wdata : rand32(RNG_AXI);
    axi_wstrb   <= ax_busy ? ax_cmd.wstrb : 4'(rand32(RNG_AXI));
    axi_araddr  <= ax_busy ? ax_cmd.raddr : 12'(rand32(RNG_AXI));
  end

  // SEQUENCE HELPERS
  // The sequence acts only at falling clk edges, so it never races the clocked models.
  // Its steps are static methods of a class, which Verilator compiles once instead of at every call.
  localparam int MODEL_WORDS = 262144;
  int last_read_edge;
  logic [39:0] model_words[MODEL_WORDS];

  class seq;

  static task cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  static task axi_do(input axi_cmd_t cmd, output axi_result_t res);
    axi_cmd_q.push_back(cmd);
    axi_result(res);
  endtask

  // An unanswered transfer ends the run at once, rather than at the watchdog.
  static task axi_result(output axi_result_t res);
    int waited;
    waited = 0;
    while (axi_res_q.size() == 0) begin
      @(negedge clk);
      waited++;
      if (waited == 20000) begin
        fail("an AXI transfer was not answered within 20000 cycles");
        $display("BENCH FAIL");
        $finish;
      end
    end
    res = axi_res_q.pop_front();
  endtask

  static function axi_cmd_t new_cmd();
    axi_cmd_t c;
    c = '0;
    c.wstrb = 4'hF;
    c.aw_delay = 4'(urange(RNG_MAIN, 0, 2));
    c.w_delay = 4'(urange(RNG_MAIN, 0, 2));
    c.b_delay = 4'(urange(RNG_MAIN, 0, 5));
    c.r_delay = 4'(urange(RNG_MAIN, 0, 5));
    return c;
  endfunction

  static task axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_cmd_t c;
    axi_result_t r;
    c = new_cmd();
    c.read = 1'b1;
    c.raddr = addr;
    axi_do(c, r);
    if (r.aborted)
      fail($sformatf("AXI read of %03h aborted", addr));
    data = r.rdata;
    resp = r.rresp;
    last_read_edge = r.r_edge;
  endtask

  static task axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    axi_cmd_t c;
    axi_result_t r;
    c = new_cmd();
    c.write = 1'b1;
    c.waddr = addr;
    c.wdata = data;
    c.wstrb = strb;
    axi_do(c, r);
    if (r.aborted)
      fail($sformatf("AXI write of %03h aborted", addr));
    resp = r.bresp;
  endtask

  static task expect_reg(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] resp = 2'b00);
    logic [31:0] d;
    logic [1:0] r;
    axi_read(addr, d, r);
    if (d !== value || r !== resp)
      fail($sformatf("register %03h reads %08h with response %0d, expected %08h with %0d", addr, d, r, value, resp));
  endtask

  static task write_reg(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] resp = 2'b00,
                           input logic [3:0] strb = 4'hF);
    logic [1:0] r;
    axi_write(addr, value, strb, r);
    if (r !== resp)
      fail($sformatf("write of %08h to %03h gave response %0d, expected %0d", value, addr, r, resp));
  endtask

  static task check_windows();
    for (int L = 0; L < 2; L++) begin
      expect_reg(A_WIN_BASE + 12'(8 * L), {7'd0, 9'(win_ec[L]), 7'd0, 9'(win_sc[L])});
      expect_reg(A_WIN_BASE + 12'(8 * L + 4), {8'd0, 8'(win_ep[L]), 8'd0, 8'(win_sp[L])});
    end
  endtask

  static task check_counters();
    logic [31:0] d;
    logic [1:0] r;
    int lo;
    int hi;
    for (int n = 0; n < 8; n++) begin
      axi_read(A_COUNT + 12'(4 * n), d, r);
      counter_range(n, last_read_edge, lo, hi);
      if (r !== 2'b00 || d[31:16] !== 16'h0 || int'(d[15:0]) < lo || int'(d[15:0]) > hi)
        fail($sformatf("counter %0d (link %s, kind %0d) reads %0d, expected %0d to %0d",
                       n, n >= 4 ? "B" : "A", n % 4, d, lo, hi));
    end
  endtask

  static task expect_count(input int link, input int kind, input int value);
    int lo;
    int hi;
    counter_range(link * 4 + kind, cyc, lo, hi);
    if (lo != value || hi != value)
      fail($sformatf("testbench model counts %0d to %0d events of kind %0d on link %s, the sequence expects %0d",
                     lo, hi, kind, link ? "B" : "A", value));
  endtask

  static task check_status();
    logic [31:0] d;
    logic [1:0] r;
    logic [31:0] expected;
    bit active;
    int e;
    e = last_le(ep_time, cyc);
    active = ep_prio[e] != 0 && a_pixel_between(ep_time[e], cyc);
    axi_read(A_STATUS, d, r);
    expected = {14'd0, active, 1'(prio_core), pn_blank ? 8'd0 : 8'(pn_scan_row), 6'd0, pn_blank, pn_te_exp};
    if (pn_blank && pn_requests > 0)
      d[15:8] = 8'd0;
    if (d !== expected || r !== 2'b00)
      fail($sformatf("STATUS reads %08h, expected %08h (scan row ignored in blanking)", d, expected));
  endtask

  static task send(input int L, input byte_q bytes);
    word_q w;
    w = burst_words(bytes);
    foreach (w[i])
      host_q[L].push_back(w[i]);
  endtask

  // A link that takes no word for 20000 cycles ends the run; the guard holds a writer for two rows at most.
  static task wait_idle(input int L);
    int taken;
    int waited;
    taken = host_words[L];
    waited = 0;
    while (host_q[L].size() > 0 || drv_valid[L] === 1'b1) begin
      @(negedge clk);
      waited++;
      if (host_words[L] != taken) begin
        taken = host_words[L];
        waited = 0;
      end
      else if (waited == 20000) begin
        fail($sformatf("link %s took no word for 20000 cycles", L ? "B" : "A"));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  static task wait_links();
    wait_idle(0);
    wait_idle(1);
  endtask

  static task quiet_links();
    wait_idle(0);
    wait_idle(1);
    cycles((pn_enable ? settle : BLANK_SURE) + 40);
  endtask

  static function byte_q window_bytes(input int sc, input int ec, input int sp, input int ep);
    /*verilator no_inline_task*/
    return join_bytes(window_command(CMD_CASET, sc, ec), window_command(CMD_PASET, sp, ep));
  endfunction

  static function pixel_q rect_pixels(input int tag, input int sc, input int ec, input int sp, input int ep);
    /*verilator no_inline_task*/
    pixel_q q;
    for (int r = sp; r <= ep; r++)
      for (int c = sc; c <= ec; c++)
        q.push_back(pattern(tag, c, r));
    return q;
  endfunction

  // window, then a memory write of the whole rectangle in packets of at most rows_per_packet rows
  static task write_rect(input int L, input int tag, input int sc, input int ec, input int sp, input int ep,
                            input int rows_per_packet = 80);
    pixel_q q;
    send(L, window_bytes(sc, ec, sp, ep));
    for (int r = sp; r <= ep; r += rows_per_packet) begin
      q = rect_pixels(tag, sc, ec, r, (r + rows_per_packet - 1 > ep) ? ep : r + rows_per_packet - 1);
      send(L, memory_write(r == sp ? CMD_WRITE : CMD_CONTINUE, q));
    end
  endtask

  static task wait_row_request(input int row);
    while (!(pn_row_active && pn_row == row && pn_req_edge == cyc - 1))
      @(negedge clk);
  endtask

  static task wait_frames(input int n);
    int target;
    target = pn_frames + n;
    while (pn_frames < target)
      @(negedge clk);
  endtask

  // A reset pin moves a fraction of a period after a rising clk edge; the sequence calls from a falling edge.
  static task core_reset(input int length, input real fraction);
    #(period_ns * (0.5 + fraction));
    rst_n = 1'b0;
    core_fall_edge = cyc;
    core_rise_edge = NEVER;
    reset_falls.push_back(cyc);
    for (int L = 0; L < 2; L++) begin
      parser_reset(L);
      for (int n = 0; n < 4; n++)
        clear_counter(L * 4 + n, cyc);
      first_ready_edge[L] = NEVER;
      first_accept_edge[L] = NEVER;
    end
    blank_finish(cyc);
    push_epoch(cyc, 0);
    #(period_ns * length);
    rst_n = 1'b1;
    core_rise_edge = cyc;
    prio_core = regs_reset_late() ? ctrl_prev_model : ctrl_model;
    push_epoch(cyc + 2, prio_core);
    blank_begin(cyc + 2);
    pn_row0_at = pn_asap ? 0 : cyc + 3 + pn_period * pn_blank_lines;
    @(negedge clk);
  endtask

  // phase 1 moves the pin by one more clk cycle, to the other phase of axi_clk
  static task axi_reset(input int length, input real fraction, input int phase = 0);
    #(period_ns * (0.5 + fraction + phase));
    axi_rst_n = 1'b0;
    axi_fall_edge = acyc;
    axi_rise_edge = NEVER;
    first_arready_edge = NEVER;
    ctrl_prev_model = ctrl_model;
    ctrl_model = 1;
    ctrl_write_edge = cyc;
    if (rst_n !== 1'b1)
      prio_core = 1;
    #(2.0 * period_ns * length);
    axi_rst_n = 1'b1;
    axi_rise_edge = acyc;
    @(negedge clk);
  endtask

  static task both_resets(input int core_length, input int axi_length, input real fraction, input int phase);
    fork
      core_reset(core_length, fraction);
      axi_reset(axi_length, fraction, phase);
    join
  endtask

  static task start_panel(input int period, input int first_delay);
    pn_period = period;
    pn_row0_at = cyc + first_delay;
    pn_enable = 1'b1;
  endtask

  static task stop_panel_after_frame();
    wait_frames(1);
    pn_enable = 1'b0;
  endtask

  static task quiet_scan();
    // links idle, then one whole frame so that every row is seen settled
    wait_links();
    cycles(BLANK_SURE + 16);
    if (!pn_enable)
      start_panel(340, 8);
    wait_frames(1);
  endtask

  // Both pins are low from time zero and rise at their minimum lengths, so a gate-level run starts this reset
  // from whatever its flip-flops held.
  static task first_resets();
    core_fall_edge = 0;
    axi_fall_edge = 0;
    reset_falls.push_back(0);
    push_epoch(0, 0);
    fork
      begin
        #(period_ns * CORE_RESET_MIN);
        rst_n = 1'b1;
        core_rise_edge = cyc;
        prio_core = regs_reset_late() ? ctrl_prev_model : ctrl_model;
        push_epoch(cyc + 2, prio_core);
        blank_begin(cyc + 2);
      end
      begin
        #(2.0 * period_ns * REGS_RESET_MIN);
        axi_rst_n = 1'b1;
        axi_rise_edge = acyc;
      end
    join
    cycles(4);
  endtask

  // Power-up at the minimum reset lengths. Another CTRL is written after the resets, and a core reset alone at
  // its minimum loads it into the core's copies, so that traffic ahead of the first row 0 request runs with it.
  static task power_up(input int ctrl);
    first_resets();
    if (ctrl != 1) begin
      write_reg(A_CTRL, ctrl);
      core_reset(CORE_RESET_MIN, 0.5);
      cycles(4);
    end
  endtask

  static task prefill(input int tag_a, input int tag_b, input int split);
    write_rect(LINK_A, tag_a, 0, COLS - 1, 0, split - 1);
    write_rect(LINK_B, tag_b, 0, COLS - 1, split, ROWS - 1);
    wait_links();
    cycles(BLANK_SURE + 16);
  endtask

  // TESTS
  `include "dsib_tb_tests.svh"
  `include "dsib_tb_review.svh"
  `include "dsib_tb_resets.svh"
  `include "dsib_tb_gaps.svh"
  endclass

  // INITIAL STATE
  // Kept apart from the sequence, so that no value set here is taken as constant across its waits.
  bit init_done;

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode_r = 1'b0;
    errors = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < 6; i++)
      rng[i] = 32'h9E3779B9 * (seed + 1) + 32'h7F4A7C15 * (i + 1);
    settle = 8 * 400 + 512;
    quiet_latency = 1'b0;
    core_fall_edge = NEVER;
    core_rise_edge = NEVER;
    axi_fall_edge = NEVER;
    axi_rise_edge = NEVER;
    ctrl_model = 1;
    ctrl_prev_model = 1;
    prio_core = 1;
    ctrl_write_edge = -100;
    for (int L = 0; L < 2; L++) begin
      drv_valid[L] = 1'b0;
      drv_data[L] = '0;
      drv_keep[L] = '0;
      drv_first[L] = 1'b0;
      drv_last[L] = 1'b0;
      host_enable[L] = 1'b1;
      host_gap_pct[L] = 0;
      host_hold[L] = 1'b0;
      host_steady[L] = 1'b0;
      host_flushed[L] = 1'b0;
      host_words[L] = 0;
      first_ready_edge[L] = NEVER;
      first_accept_edge[L] = NEVER;
      accept_edge[L] = NEVER;
      first_pixel_edge[L] = NEVER;
      last_word_edge[L] = NEVER;
      ps_first_pixel[L] = 1'b0;
      ps_dt[L] = '0;
      ps_wc[L] = 0;
      ps_pay_n[L] = 0;
      ps_crc_n[L] = 0;
      ps_param_n[L] = 0;
      ps_crc[L] = '0;
      ps_crc_rx[L] = '0;
      ps_hi[L] = '0;
      walk_c[L] = 0;
      walk_r[L] = 0;
      parser_reset(L);
    end
    for (int n = 0; n < 8; n++)
      ev_clear[n] = 0;
    pn_enable = 1'b0;
    pn_period = 400;
    pn_blank_lines = 4;
    pn_ready_pct = 100;
    pn_start_stall = 0;
    pn_spurious = 1'b0;
    pn_asap = 1'b0;
    pn_requests = 0;
    pn_row0_at = NEVER;
    pn_next_row = 0;
    pn_last_req = 0;
    pn_row_active = 1'b0;
    pn_row = 0;
    pn_col = 0;
    pn_req_edge = 0;
    pn_lat_pending = 1'b0;
    pn_frames = 0;
    pn_stall_left = 0;
    pn_te_exp = 1'b1;
    pn_scan_row = 0;
    pn_blank = 1'b1;
    pn_spurious_sent = 1'b0;
    pn_after_reset = 0;
    pn_poke_at = NEVER;
    pn_prev_valid = 1'b0;
    pn_prev_row = 0;
    pn_prev_edge = 0;
    pn_guard_from = NEVER;
    guard_from = NEVER;
    st_change_edge = 0;
    st_last = '0;
    max_latency = 0;
    poll_enable = 1'b0;
    poll_busy = 1'b0;
    for (int i = 0; i < 4; i++)
      polls[i] = 0;
    for (int i = 0; i < 8; i++)
      latency_count[i] = 0;
    pn_valid_edge = NEVER;
    pn_valid_resets = 0;
    line_req_r = 1'b0;
    pix_ready_r = 1'b1;
    rows_checked = 0;
    unknown_pixels = 0;
    require_known = 1'b0;
    model_case_mode = 1'b0;
    model_disagree = 0;
    model_compared = 0;
    ax_busy = 1'b0;
    first_arready_edge = NEVER;
    last_read_edge = 0;
    ax_writes_open = 0;
    ax_reads_open = 0;
    ax_prev_bvalid = 1'b0;
    ax_prev_rvalid = 1'b0;
    ax_prev_bready = 1'b0;
    ax_prev_rready = 1'b0;
    ax_prev_bresp = '0;
    ax_prev_rdata = '0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;

    init_done = 1'b1;
  end

  // MAIN
  initial begin
    wait (init_done === 1'b1);
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":        seq::test_workload();
      "directed_links":  seq::test_directed_links();
      "directed_banks":  seq::test_directed_banks();
      "resets":          seq::test_resets();
      "model_case":      seq::test_model_case();
      "random":          seq::test_random();
      "scan_guard":      seq::test_scan_guard();
      "counter_clear":   seq::test_counter_clear();
      "review":          seq::test_review();
      "reset_lengths":   seq::test_reset_lengths();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    seq::cycles(20);
    $display("cycles %0d, rows checked %0d, pixels not yet written %0d, record overflows %0d, latency 6: %0d, 7: %0d",
             cyc, rows_checked, unknown_pixels, overflows, latency_count[6], latency_count[7]);
    $display("FIGURE line_latency %0d", max_latency);
    if (rows_checked == 0)
      fail("no row was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // STATUS POLLER
  initial begin
    wait (init_done === 1'b1);
    forever begin
      @(negedge clk);
      if (poll_enable) begin
        poll_busy = 1'b1;
        seq::poll_status();
        poll_busy = 1'b0;
      end
    end
  end

  // WATCHDOG
  initial begin
    real limit_ms;
    limit_ms = 20.0;
    void'($value$plusargs("limit_ms=%f", limit_ms));
    #(limit_ms * 1.0e6);
    $display("ERROR watchdog: the run did not finish in %0.1f ms of simulated time", limit_ms);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
