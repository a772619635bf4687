  // RESET LENGTHS
  localparam logic [31:0] CTRL_CHANGED   = 32'h0000_0000;   // PRIO 0
  localparam logic [31:0] STATUS_OLD     = 32'h0000_0003;   // blanking, copies of CTRL_CHANGED
  localparam logic [31:0] STATUS_DEFAULT = 32'h0001_0003;
  localparam logic [31:0] STATUS_ACTIVE  = 32'h0003_0003;   // and link A's window active

  // Returns at a falling clk edge after which pins moved by the reset tasks fall in the first (phase 0) or the
  // second (phase 1) clk cycle of an axi_clk period.
  static task align_phase(input int phase);
    @(negedge clk);
    while (axi_clk !== (phase == 0 ? 1'b0 : 1'b1))
      @(negedge clk);
  endtask

  // STATUS is read a little after a line request while the panel scans, so that no request falls inside the read
  static task status_between_requests();
    if (pn_enable) begin
      wait_row_request(pn_next_row);
      cycles(20);
    end
    check_status();
  endtask

  // The model allows one value for pixel (c, r), written by the given link at edge since or later.
  static task expect_writer(input int c, input int r, input int link, input int since, input string why);
    int p;
    int n;
    bit unknown_ok;
    int found;
    int writer;
    int taken;
    p = r * COLS + c;
    evaluate(p, cyc, n, unknown_ok);
    found = 0;
    writer = -1;
    taken = -1;
    for (int i = 0; i < n; i++)
      if (r_cand[i]) begin
        found++;
        writer = h_link[p][i];
        taken = h_time[p][i];
      end
    if (found != 1 || writer != link || taken < since)
      fail($sformatf("testbench model: pixel (%0d, %0d) has %0d possible values, the last from link %s at edge %0d; %s expects one from link %s at edge %0d or later",
                     c, r, found, writer == LINK_B ? "B" : "A", taken, why, link == LINK_B ? "B" : "A", since));
  endtask

  // One pair of resets in traffic, with CTRL changed and taken by the core beforehand. The pins fall together
  // in the given clk cycle of an axi_clk period. With late set, axi_rst_n falls one clk cycle after rst_n: a
  // register synchronizer whose first stage resolves one edge late acts as if its pin had fallen there.
  // old_copies says whether the core is to keep the changed copies. With asap the panel requests row 0 in
  // the first cycle after the core reset, otherwise link B writes over link A's window in the blanking.
  static task resets_in_traffic(input int core_length, input int phase, input bit late, input bit old_copies,
                                input bit asap, input int tag);
    byte_q b;
    axi_cmd_t c;
    axi_result_t busy;
    axi_result_t res;
    int row;
    int since;
    string name;
    name = $sformatf("resets of %0d and %0d cycles, pins in clk cycle %0d of axi_clk", core_length, REGS_RESET_MIN,
                     phase + 1);
    if (late)
      name = {name, " and a late register synchronizer"};
    row = asap ? 30 : 20;

    // CTRL changed, and taken by the core through a core reset alone at its minimum
    write_reg(A_CTRL, CTRL_CHANGED);
    core_reset(CORE_RESET_MIN, 0.5);
    cycles(4);
    expect_reg(A_CTRL, CTRL_CHANGED);
    expect_reg(A_STATUS, STATUS_OLD);
    check_status();

    // traffic on both links with the panel scanning
    for (int L = 0; L < 2; L++)
      for (int k = 0; k < 6; k++) begin
        random_packet(L, b);
        send(L, b);
      end
    start_panel(340, 16);
    cycles(urange(RNG_MAIN, 300, 1500));

    // a read whose response waits as the pins fall, so the register reset takes it away
    c = new_cmd();
    c.read = 1'b1;
    c.raddr = A_STATUS;
    c.r_delay = 4'd15;
    axi_cmd_q.push_back(c);
    while (!ax_busy)
      @(negedge clk);

    align_phase(late ? 1 : phase);
    fork
      both_resets(core_length, REGS_RESET_MIN, 0.45, late);
      begin
        // then a read and a write presented through the reset, once the slave is surely in reset
        axi_result(busy);
        if (!busy.aborted)
          fail($sformatf("testbench sequence: the read before the %s was not pending at the reset", name));
        while (cyc <= 2 * (axi_fall_edge + 1))
          @(negedge clk);
        c = '0;
        c.read = 1'b1;
        c.write = 1'b1;
        c.in_reset = 1'b1;
        c.raddr = A_CTRL;
        c.waddr = A_COUNT + 12'(4 * (tag % 8));
        c.wstrb = 4'hF;
        axi_do(c, res);
      end
      begin
        // the queued traffic goes, and link A's window and memory write wait through the reset
        while (rst_n !== 1'b0)
          @(negedge clk);
        host_q[LINK_A].delete();
        host_q[LINK_B].delete();
        pn_enable = asap;
        pn_asap = asap;
        send(LINK_A, small_write(tag, 40, 55, row, row + 1));
      end
    join
    pn_asap = 1'b0;

    // accesses in the first cycle after
    if (asap) begin
      while (pn_requests == 0)
        @(negedge clk);
      if (pn_req_edge != core_rise_edge + 3)
        fail($sformatf("%s: row 0 requested at edge %0d, not in the first cycle after the core reset (edge %0d)",
                       name, pn_req_edge, core_rise_edge + 3));
    end
    wait_idle(LINK_A);
    if (first_accept_edge[LINK_A] != first_ready_edge[LINK_A])
      fail($sformatf("%s: link A word presented through the reset was taken at edge %0d, ready first rose at %0d",
                     name, first_accept_edge[LINK_A], first_ready_edge[LINK_A]));
    if (res.aborted || res.r_edge != first_arready_edge || res.w_edge != first_arready_edge)
      fail($sformatf("%s: AXI read and write presented through the reset taken at edges %0d and %0d, arready rose at %0d",
                     name, res.r_edge, res.w_edge, first_arready_edge));
    if (res.rdata !== 32'h1 || res.rresp !== 2'b00 || res.bresp !== 2'b00)
      fail($sformatf("%s: CTRL read through the reset returned %08h", name, res.rdata));

    // the copies, as the rule gives them
    if (prio_core != (old_copies ? int'(CTRL_CHANGED[0]) : 1))
      fail($sformatf("testbench model: %s give PRIO %0d to the core", name, prio_core));
    cycles(8);
    expect_reg(A_CTRL, 32'h1);
    if (!asap)
      expect_reg(A_STATUS, old_copies ? STATUS_OLD : STATUS_ACTIVE);
    status_between_requests();

    // link B over link A's window: dropped inside it when the core has PRIO 1
    cycles(settle + 40);
    since = cyc;
    send(LINK_B, small_write(tag + 1, 32, 63, row, row + 1));
    wait_idle(LINK_B);
    cycles(asap ? settle + 40 : BLANK_SURE + 40);
    expect_writer(44, row, old_copies ? LINK_B : LINK_A, old_copies ? since : 0, name);
    expect_writer(55, row + 1, old_copies ? LINK_B : LINK_A, old_copies ? since : 0, name);
    expect_writer(34, row + 1, LINK_B, since, name);
    status_between_requests();
    check_counters();

    // The frame starts with the defaults, though link A's window stays inactive until its next pixel where the
    // core had PRIO 0. Link B writes again, and the scan shows both writes.
    if (!asap) begin
      start_panel(340, 16);
      wait_row_request(0);
      since = cyc;
      send(LINK_B, small_write(tag + 2, 32, 63, row, row + 1));
      wait_idle(LINK_B);
      cycles(settle + 40);
      expect_writer(44, row, old_copies ? LINK_B : LINK_A, old_copies ? since : 0, name);
      status_between_requests();
    end
    wait_row_request(row + 2);
    pn_enable = 1'b0;
    while (pn_row_active)
      @(negedge clk);
    check_status();
  endtask

  // Both resets at their minimum lengths, in each phase of axi_clk, and at the old length that breaks the rule
  static task reset_lengths_cases();
    axi_cmd_t c;
    axi_result_t res;
    settle = 8 * 340 + 512;
    pn_period = 340;
    for (int round = 0; round < 2; round++) begin
      resets_in_traffic(CORE_RESET_MIN, 0, 1'b0, 1'b0, round == 1, 100 + 1000 * round);
      resets_in_traffic(CORE_RESET_MIN, 1, 1'b0, 1'b0, round == 0, 200 + 1000 * round);
      resets_in_traffic(CORE_RESET_MIN, 1, 1'b1, 1'b0, 1'b0, 300 + 1000 * round);
    end

    // in each cycle of a CTRL write, which the core copies, and of a STATUS read. A write that waits through
    // the resets lands after the core reset has ended.
    for (int n = 0; n < 8; n++) begin
      fork
        begin
          c = new_cmd();
          c.write = 1'b1;
          c.read = 1'b1;
          c.waddr = A_CTRL;
          c.wdata = CTRL_CHANGED;
          c.raddr = A_STATUS;
          axi_do(c, res);
        end
        begin
          cycles(n);
          both_resets(CORE_RESET_MIN, REGS_RESET_MIN, 0.45, 0);
        end
      join
      cycles(4);
      if (prio_core != 1)
        fail($sformatf("testbench model: both resets %0d cycles after a CTRL write give PRIO %0d to the core", n,
                       prio_core));
      expect_reg(A_CTRL, 32'(ctrl_model));
      expect_reg(A_STATUS, STATUS_DEFAULT);
      check_status();
    end

    // 4 clk cycles in the first cycle: the register reset acts at the core reset's last edge
    resets_in_traffic(4, 0, 1'b0, 1'b1, 1'b0, 400);

    // 5 clk cycles with a late register synchronizer: the same, so 6 is the least that always works
    write_reg(A_CTRL, CTRL_CHANGED);
    core_reset(CORE_RESET_MIN, 0.5);
    cycles(4);
    align_phase(1);
    both_resets(5, REGS_RESET_MIN, 0.45, 1);
    cycles(4);
    expect_reg(A_CTRL, 32'h1);
    expect_reg(A_STATUS, STATUS_OLD);
    check_status();

    // and the defaults from the next frame
    start_panel(340, 16);
    wait_row_request(1);
    pn_enable = 1'b0;
    cycles(20);
    check_status();
    check_windows();
    check_counters();
  endtask

  // With axi_phase 1 the run checks only the first resets, whose pins then fall in the first clk cycle of an
  // axi_clk period, and one frame after them. The cases in traffic place their own phases.
  static task test_reset_lengths();
    first_resets();
    expect_reset_values();
    if (axi_offset == 0)
      reset_lengths_cases();
    else
      quiet_scan();
  endtask
