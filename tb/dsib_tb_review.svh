  // CTRL AND THE CORE'S COPIES
  static function logic [31:0] ctrl_fields(input logic [31:0] value);
    /*verilator no_inline_task*/
    return value & 32'h1;
  endfunction

  // STATUS.PRIO_ACTIVE and STATUS.GUARD_ACTIVE against the fields of ctrl
  static task expect_copies(input logic [31:0] ctrl, input string when);
    logic [31:0] d;
    logic [1:0] r;
    logic [31:0] f;
    f = ctrl_fields(ctrl);
    axi_read(A_STATUS, d, r);
    if (r !== 2'b00 || d[16] !== f[0] || d[19:18] !== f[5:4])
      fail($sformatf("%s: STATUS reads %08h, the core's copies should hold those of CTRL %08h", when, d, f));
  endtask

  static task wait_row_done(input int row);
    while (!(pn_row == row && !pn_row_active && pn_col == COLS))
      @(negedge clk);
  endtask

  // A write of CTRL that takes effect lead axi_clk edges ahead of the last edge of a minimum core reset
  static task ctrl_at_reset_end(input logic [31:0] value, input int lead);
    axi_cmd_t c;
    axi_result_t res;
    int t_axi;
    int last;
    c = '0;
    c.write = 1'b1;
    c.waddr = A_CTRL;
    c.wdata = value;
    c.wstrb = 4'h1;
    t_axi = axi_edge_from(20);
    last = t_axi + 2 + 2 * lead;
    fork
      begin
        wait_edge(last - 6);
        core_reset(4, 0.3);
      end
      begin
        wait_edge(t_axi);
        axi_do(c, res);
      end
    join
    if (res.aborted || res.bresp !== 2'b00 || res.w_edge != last - 2 * lead || core_rise_edge + 1 != last)
      fail($sformatf("testbench sequence: CTRL write at edge %0d, core reset last acting at edge %0d, %0d axi_clk edges apart wanted",
                     res.w_edge, core_rise_edge + 1, lead));
  endtask

  // The register reset at its minimum length, placed so that it acts at the edge lead axi_clk edges ahead
  // of the row 0 line request. The panel must be enabled and in blanking.
  static task reset_at_row0(input int lead);
    int act;
    while (!pn_blank || pn_row0_at - cyc < 80)
      @(negedge clk);
    act = axi_edge_from(60);
    pn_row0_at = act + 2 * lead;

    // The pin falls after the edge five before the one at which it acts. CTRL is modelled at its default
    // only after that edge, as the core's copies take it from before the edge.
    wait_edge(act - 5);
    #(period_ns * 0.8);
    axi_rst_n = 1'b0;
    axi_fall_edge = acyc;
    axi_rise_edge = NEVER;
    first_arready_edge = NEVER;
    wait_edge(act + 1);
    ctrl_model = 1;
    ctrl_write_edge = act;
    if (rst_n !== 1'b1)
      prio_core = 1;
    #(period_ns * 2.8);
    axi_rst_n = 1'b1;
    axi_rise_edge = acyc;
    @(negedge clk);
    while (!(pn_row_active && pn_row == 0))
      @(negedge clk);
    if (pn_req_edge != act + 2 * lead)
      fail($sformatf("testbench sequence: row 0 requested at edge %0d, wanted %0d", pn_req_edge, act + 2 * lead));
  endtask

  // CTRL AT THE EDGES WHERE THE COPIES LOAD
  static task ctrl_edges();
    settle = 8 * 340 + 512;
    write_rect(LINK_A, 1, 0, COLS - 1, 0, 3);
    wait_links();
    cycles(BLANK_SURE + 16);
    pn_period = 340;

    // a write at the core reset's last edge is left for the next row 0 request
    ctrl_at_reset_end(32'h30, 0);
    cycles(4);
    expect_reg(A_CTRL, ctrl_fields(32'h30));
    expect_copies(32'h01, "CTRL written at the core reset's last edge");
    check_status();
    start_panel(340, 40);
    wait_row_request(0);
    cycles(20);
    expect_copies(32'h30, "row 0 after a CTRL write at the core reset's last edge");
    check_status();
    pn_enable = 1'b0;
    wait_row_done(0);

    // one axi_clk edge earlier it is taken at the reset's last edge
    ctrl_at_reset_end(32'h21, 1);
    cycles(4);
    expect_reg(A_CTRL, ctrl_fields(32'h21));
    expect_copies(32'h21, "CTRL written one axi_clk edge before the core reset's last edge");
    check_status();

    // the register reset four axi_clk edges before the row 0 request: the frame takes the defaults
    write_reg(A_CTRL, 32'h30);
    core_reset(4, 0.3);
    cycles(4);
    expect_copies(32'h30, "core reset after a CTRL write");
    start_panel(340, 200);
    reset_at_row0(4);
    cycles(20);
    expect_reg(A_CTRL, 32'h1);
    expect_copies(32'h01, "row 0 after a register reset four axi_clk edges before it");
    check_status();
    pn_enable = 1'b0;
    wait_row_done(0);

    // at the row 0 request: the copies from before the reset hold for the frame, the defaults come next
    write_reg(A_CTRL, 32'h30);
    core_reset(4, 0.3);
    cycles(4);
    start_panel(340, 200);
    reset_at_row0(0);
    cycles(20);
    expect_reg(A_CTRL, 32'h1);
    expect_copies(32'h30, "row 0 taken at the edge where the register reset acts");
    check_status();
    wait_row_request(120);
    cycles(20);
    expect_copies(32'h30, "row 120 after a register reset at the row 0 request");
    check_status();
    wait_row_request(239);
    cycles(20);
    expect_copies(32'h30, "row 239 after a register reset at the row 0 request");
    wait_row_request(0);
    cycles(20);
    expect_copies(32'h01, "the next row 0 after a register reset at the row 0 request");
    check_status();
    pn_enable = 1'b0;
    wait_row_done(0);
    check_counters();
    check_windows();
  endtask

  // VERTICAL BLANKING BELOW THE MINIMUM
  // Link A writes rows 0 to GUARD + 5 at full width from the rising edge of te, and the row 0 request comes
  // short cycles before the minimum te high time. Short of half a row, rows 0 to GUARD are written in time,
  // row GUARD + 1 only in part, and its held words wait until the scan has passed it, so the frame shows the
  // new image above that row and the old one below it while link A follows the scan. At the minimum the
  // frame shows every new row.
  static int shown[ROWS];

  static task blanking_case(input int guard, input int short, input int tag);
    int rows;
    int te_edge;
    int h;
    int minimum;
    int fresh;
    int stale;
    int first_stale;
    bit ordered;
    logic [23:0] value;
    string when;
    rows = guard + 6;
    when = $sformatf("GUARD %0d, te high %0d cycles short of the minimum", guard, short);
    send(LINK_A, window_bytes(0, COLS - 1, 0, rows - 1));
    wait_idle(LINK_A);
    host_enable[LINK_A] = 1'b0;
    send(LINK_A, memory_write(CMD_WRITE, rect_pixels(tag, 0, COLS - 1, 0, rows - 1)));
    first_pixel_edge[LINK_A] = NEVER;
    while (te === 1'b1)
      @(negedge clk);
    while (te !== 1'b1)
      @(negedge clk);
    te_edge = cyc - 1;
    host_enable[LINK_A] = 1'b1;
    while (first_pixel_edge[LINK_A] == NEVER)
      @(negedge clk);
    h = first_pixel_edge[LINK_A] - te_edge;
    minimum = 160 * (guard + 2) + 20 + h;
    pn_row0_at = te_edge + minimum - short;
    wait_row_request(0);
    $display("%s: h %0d, minimum %0d, row 0 requested %0d cycles after te rose", when, h, minimum,
             pn_req_edge - te_edge);

    // the frame scanned from this request
    for (int r = 0; r < rows; r++) begin
      if (short > 0 && r == rows - 1 && host_q[LINK_A].size() == 0)
        fail($sformatf("%s: link A sent its last word before the line request of row %0d", when, r));
      wait_row_done(r);
      fresh = 0;
      stale = 0;
      first_stale = COLS;
      ordered = 1'b1;
      for (int c = 0; c < COLS; c++) begin
        value = pn_pixels[c];
        if (value === expand(pattern(tag, c, r))) begin
          fresh++;
          if (first_stale < c)
            ordered = 1'b0;
        end
        else if (value === expand(pattern(shown[r], c, r))) begin
          stale++;
          if (first_stale == COLS)
            first_stale = c;
        end
      end
      if (fresh + stale != COLS)
        fail($sformatf("%s: row %0d shows %0d pixels of neither image", when, r, COLS - fresh - stale));
      else if (short == 0 || r <= guard) begin
        if (fresh != COLS)
          fail($sformatf("%s: row %0d shows %0d old pixels, from column %0d", when, r, stale, first_stale));
      end
      else if (r == guard + 1) begin
        if (!ordered || stale == 0)
          fail($sformatf("%s: row %0d shows %0d new pixels and %0d old ones from column %0d, expected new ones then old ones",
                         when, r, fresh, stale, first_stale));
        else
          $display("%s: row %0d shows the new image to column %0d", when, r, first_stale - 1);
      end
      else if (stale != COLS)
        fail($sformatf("%s: row %0d shows %0d new pixels, though its words wait for the scan", when, r, fresh));
    end
    wait_idle(LINK_A);
    $display("%s: link A took its last word at edge %0d, %0d cycles after te rose", when, last_word_edge[LINK_A],
             last_word_edge[LINK_A] - te_edge);
    for (int r = 0; r < rows; r++)
      shown[r] = tag;
  endtask

  static task short_blanking();
    settle = 8 * 340 + 512;
    prefill(1, 2, 120);
    for (int r = 0; r < ROWS; r++)
      shown[r] = (r < 120) ? 1 : 2;
    require_known = 1'b1;
    start_panel(340, 16);
    blanking_case(0, 80, 70);
    blanking_case(0, 0, 71);
    check_counters();
    check_windows();
  endtask

  // Both from blanking after a core reset, so that they can follow another run's sequence
  static task review_cases();
    if (pn_enable) begin
      pn_enable = 1'b0;
      while (pn_row_active)
        @(negedge clk);
    end
    core_reset(4, 0.3);
    cycles(4);
    ctrl_edges();
    core_reset(4, 0.3);
    cycles(4);
    short_blanking();
    gap_cases();
  endtask

  static task test_review();
    power_up(1);
    review_cases();
  endtask
