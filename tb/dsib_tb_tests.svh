  // SHARED STEPS
  static task expect_reset_values();
    expect_reg(A_ID, 32'h4453_4942);
    expect_reg(A_CTRL, 32'(ctrl_model));
    check_status();
    check_windows();
    check_counters();
  endtask

  // read and write one register in the same cycle; the read sees the value before the write
  static task read_with_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [31:0] old_value,
                                 input logic [31:0] new_value);
    axi_cmd_t c;
    axi_result_t r;
    c = '0;
    c.write = 1'b1;
    c.read = 1'b1;
    c.waddr = addr;
    c.raddr = addr;
    c.wdata = wdata;
    c.wstrb = 4'hF;
    axi_do(c, r);
    if (r.aborted || r.bresp !== 2'b00 || r.rresp !== 2'b00)
      fail($sformatf("read with write of %03h: aborted %b, responses %0d and %0d", addr, r.aborted, r.bresp, r.rresp));
    else if (r.r_edge <= r.w_edge && r.rdata !== old_value)
      fail($sformatf("read of %03h in the cycle of its write returned %08h, expected the old value %08h",
                     addr, r.rdata, old_value));
    else if (r.r_edge > r.w_edge && r.rdata !== new_value)
      fail($sformatf("read of %03h after its write returned %08h, expected %08h", addr, r.rdata, new_value));
  endtask

  // address and data far apart: each is taken when it arrives, without waiting for the other
  static task write_apart(input logic [11:0] addr, input int aw_delay, input int w_delay);
    axi_cmd_t c;
    axi_result_t r;
    c = '0;
    c.write = 1'b1;
    c.waddr = addr;
    c.wstrb = 4'hF;
    c.aw_delay = 4'(aw_delay);
    c.w_delay = 4'(w_delay);
    axi_do(c, r);
    if (r.aborted || r.bresp !== 2'b00)
      fail($sformatf("write of %03h with address and data apart: aborted %b, response %0d", addr, r.aborted, r.bresp));
    else if (aw_delay > w_delay ? (r.wd_edge + 8 > r.aw_edge) : (r.aw_edge + 8 > r.wd_edge))
      fail($sformatf("write of %03h: address taken at edge %0d, data at %0d; the first to arrive waited for the other",
                     addr, r.aw_edge, r.wd_edge));
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  static task write_order(input logic [11:0] addr, input int order, input logic [1:0] resp);
    axi_cmd_t c;
    axi_result_t r;
    c = '0;
    c.write = 1'b1;
    c.waddr = addr;
    c.wdata = 32'hFFFF_FFFF;
    c.wstrb = 4'hF;
    c.aw_delay = (order == 2) ? 4'd3 : 4'd0;
    c.w_delay = (order == 1) ? 4'd3 : 4'd0;
    c.b_delay = 4'(order);
    axi_do(c, r);
    if (r.aborted || r.bresp !== resp)
      fail($sformatf("write to %03h (order %0d) answered %0d, expected %0d", addr, order, r.bresp, resp));
  endtask

  static function pixel_q tag_pixels(input int tag, input int n, input int row);
    /*verilator no_inline_task*/
    pixel_q q;
    for (int i = 0; i < n; i++)
      q.push_back(pattern(tag, i, row));
    return q;
  endfunction

  static function byte_q mw(input int tag, input int n, input bit cont = 1'b0);
    /*verilator no_inline_task*/
    return memory_write(cont ? CMD_CONTINUE : CMD_WRITE, tag_pixels(tag, n, 0));
  endfunction

  static function byte_q small_write(input int tag, input int sc, input int ec, input int sp, input int ep);
    /*verilator no_inline_task*/
    return join_bytes(window_bytes(sc, ec, sp, ep), mw(tag, (ec - sc + 1) * (ep - sp + 1)));
  endfunction

  // a byte sequence cut after n bytes
  static function byte_q cut(input byte_q q, input int n);
    /*verilator no_inline_task*/
    byte_q r;
    for (int i = 0; i < n && i < q.size(); i++)
      r.push_back(q[i]);
    return r;
  endfunction

  // WORKLOAD
  // Both links write a full frame over the same rows at once, with PRIO cleared, and start when te rises.
  static task test_workload();
    pixel_q q;
    int frame_cycles;
    settle = 8 * 800 + 512;
    pn_blank_lines = 4;
    require_known = 1'b1;
    host_enable[0] = 1'b0;
    host_enable[1] = 1'b0;
    power_up(0);
    for (int L = 0; L < 2; L++) begin
      send(L, window_bytes(0, COLS - 1, 0, ROWS - 1));
      for (int k = 0; k < 3; k++) begin
        q = rect_pixels(L + 1, 0, COLS - 1, 80 * k, 80 * k + 79);
        send(L, memory_write(k == 0 ? CMD_WRITE : CMD_CONTINUE, q));
      end
    end
    while (te !== 1'b1)
      @(negedge clk);
    host_enable[0] = 1'b1;
    host_enable[1] = 1'b1;
    start_panel(800, 4 * 800);
    wait_links();
    frame_cycles = last_word_edge[LINK_A] - first_pixel_edge[LINK_A] + 1;
    $display("link A: first pixel word at edge %0d, last word at edge %0d; link B last word at edge %0d",
             first_pixel_edge[LINK_A], last_word_edge[LINK_A], last_word_edge[LINK_B]);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    wait_frames(1);
    check_counters();
    check_windows();
    expect_reg(A_CTRL, 32'h0);
  endtask

  static task cut_header_burst(input int L, input int i);
    int start;
    int head;
    int cut_bytes;
    int v;
    int odd;
    int count;
    int sc;
    int row;
    byte_q b;
    byte_q prefix;
    start = i / 12;
    head = (i / 3) % 4;
    cut_bytes = i % 3 + 1;
    for (int k = 0; k < start; k++)
      prefix.push_back(8'h5A);
    v = (head - start + 5) % 4;
    odd = v % 2;
    count = 4 + ((v - odd) / 2) % 2;
    sc = 8 * (i % 12);
    row = 100 + 128 * L + i / 12;
    b = join_bytes(window_bytes(sc, sc + 7, row, row), long_packet(DT_GENERIC_LONG, prefix));
    b = join_bytes(b, memory_write(CMD_WRITE, tag_pixels(1100 + 100 * L + i, count, row), 1'b0, odd[0]));
    b = join_bytes(b, cut(mw(1300 + 100 * L + i, 2, 1'b1), cut_bytes));
    send(L, b);
    send(L, memory_write(CMD_CONTINUE, tag_pixels(1500 + 100 * L + i, 2, row)));
  endtask

  // DIRECTED: LINKS, PACKETS AND REGISTERS
  static task test_directed_links();
    byte_q b;
    byte_q pkt;
    logic [31:0] d;
    logic [1:0] r;
    int c0;
    int pairs[6][2];
    logic [5:0] long_types[14];
    logic [5:0] short_types[14];
    logic [11:0] unmapped[5];
    settle = 8 * 400 + 512;
    host_gap_pct[0] = 20;
    host_gap_pct[1] = 20;
    unmapped = '{12'h00C, 12'h040, 12'h0FC, 12'h100, 12'hFFC};
    long_types = '{6'h09, 6'h19, 6'h29, 6'h39, 6'h0C, 6'h1C, 6'h2C, 6'h0D, 6'h1D, 6'h3D, 6'h0E, 6'h1E, 6'h2E, 6'h3E};
    short_types = '{6'h01, 6'h02, 6'h03, 6'h05, 6'h06, 6'h08, 6'h11, 6'h13, 6'h15, 6'h21, 6'h23, 6'h32, 6'h37, 6'h3F};
    power_up(1);

    // reset values and access rules
    expect_reset_values();
    write_reg(A_ID, 32'h0);
    write_reg(A_STATUS, 32'hFFFF_FFFF);
    write_reg(A_WIN_BASE, 32'h0012_0034);
    expect_reg(A_ID, 32'h4453_4942);
    expect_reg(A_WIN_BASE, 32'h013F_0000);
    expect_reg(12'h001, 32'h4453_4942);
    expect_reg(12'h00C, 32'h0, 2'b10);
    expect_reg(12'h040, 32'h0, 2'b10);
    expect_reg(12'hFFC, 32'h0, 2'b10);
    write_reg(12'h00C, 32'h1, 2'b10);
    write_reg(12'h100, 32'h1, 2'b10);
    write_reg(A_CTRL, 32'h0, 2'b00, 4'h0);
    expect_reg(A_CTRL, 32'h1);
    write_reg(A_CTRL, 32'hFFFF_FFFE, 2'b00, 4'h1);
    expect_reg(A_CTRL, 32'h0);
    write_reg(A_CTRL, 32'hFFFF_FFFF, 2'b00, 4'hE);
    expect_reg(A_CTRL, 32'h0);
    expect_reg(12'h006, 32'h0);
    // the core takes PRIO only at a row 0 line request
    check_status();
    read_with_write(A_CTRL, 32'h1, 32'h0, 32'h1);
    read_with_write(A_CTRL, 32'h0, 32'h1, 32'h0);
    read_with_write(A_CTRL, 32'h1, 32'h0, 32'h1);
    check_status();
    write_apart(12'h020, 0, 10);
    write_apart(12'h024, 10, 0);

    // frame buffer content, kept across a core reset
    prefill(1, 2, 120);
    core_reset(6, 0.3);
    check_windows();
    check_counters();

    // memory write continue with no memory write since the reset starts at (SC, SP)
    send(LINK_A, window_bytes(40, 47, 50, 51));
    send(LINK_A, mw(11, 16, 1'b1));

    // short packets and end of transmission packets among window and memory writes
    b = short_packet(DT_DCS_SHORT_1, 8'h35, 8'h00);
    b = join_bytes(b, short_packet(DT_EOTP, 8'h0F, 8'h0F));
    b = join_bytes(b, window_bytes(100, 131, 10, 12));
    b = join_bytes(b, mw(12, 96));
    b = join_bytes(b, short_packet(DT_EOTP, 8'h0F, 8'h0F));
    send(LINK_A, b);
    pkt.delete();
    for (int i = 0; i < 37; i++)
      pkt.push_back(8'(i * 7 + 3));
    b = long_packet(DT_GENERIC_LONG, pkt);
    pkt.delete();
    pkt.push_back(8'h51);
    pkt.push_back(8'h2A);
    pkt.push_back(8'h2C);
    b = join_bytes(b, long_packet(DT_DCS_LONG, pkt));
    b = join_bytes(b, short_packet(DT_DCS_SHORT_0, 8'h11, 8'h00));
    b = join_bytes(b, mw(13, 32, 1'b1));
    send(LINK_A, b);

    // every long data type is skipped by its word count, every other type as a short packet
    b.delete();
    foreach (long_types[i]) begin
      pkt.delete();
      for (int k = 0; k <= i % 6; k++)
        pkt.push_back(8'h39);
      b = join_bytes(b, long_packet({2'(i), long_types[i]}, pkt));
      b = join_bytes(b, short_packet({2'(i + 1), short_types[i]}, 8'h29, 8'h2C));
    end
    b = join_bytes(b, window_bytes(140, 147, 12, 12));
    b = join_bytes(b, mw(24, 8));
    send(LINK_A, b);

    // windows at the panel edges
    send(LINK_A, small_write(14, 0, 2, 0, 0));
    send(LINK_A, small_write(15, 316, 319, 0, 1));
    send(LINK_A, small_write(16, 317, 319, 238, 239));
    send(LINK_A, join_bytes(window_bytes(0, 0, 239, 239), mw(17, 5)));
    send(LINK_A, small_write(18, 319, 319, 0, 239));

    // reversed, out of range and short window commands on link B
    b = window_bytes(200, 263, 150, 153);
    b = join_bytes(b, window_command(CMD_CASET, 10, 5));
    b = join_bytes(b, window_command(CMD_PASET, 5, 240));
    b = join_bytes(b, window_command(CMD_CASET, 316, 320));
    b = join_bytes(b, window_command(CMD_PASET, 250, 260));
    pkt.delete();
    pkt.push_back(CMD_CASET);
    pkt.push_back(8'h00);
    pkt.push_back(8'h01);
    pkt.push_back(8'h00);
    b = join_bytes(b, long_packet(DT_DCS_LONG, pkt));
    b = join_bytes(b, window_command(CMD_PASET, 7, 6));
    b = join_bytes(b, mw(19, 256));
    send(LINK_B, b);
    quiet_links();
    check_windows();
    expect_count(LINK_B, EV_WINDOW, 6);

    // single-bit header errors, in every header bit, are corrected; bits 7:6 of the ECC byte are ignored
    for (int n = 0; n < 32; n++) begin
      c0 = 8 * n;
      b = small_write(20 + n, c0, c0 + 3, 30, 30);
      b = flip_header_bit(b, 11 * (n % 3), n);
      send(LINK_A, b);
    end
    quiet_links();
    expect_count(LINK_A, EV_ECC, 30);

    // double errors drop the packet and the rest of its burst
    pairs = '{'{0, 1}, '{3, 17}, '{23, 24}, '{24, 29}, '{5, 27}, '{12, 13}};
    for (int n = 0; n < 6; n++) begin
      c0 = 8 * n + 2;
      b = small_write(60 + n, c0, c0 + 3, 31, 31);
      b = flip_header_bit(b, 11, pairs[n][0]);
      b = flip_header_bit(b, 11, pairs[n][1]);
      send(LINK_A, b);
    end
    b = small_write(66, 100, 103, 31, 31);
    b = flip_header_bit(b, 0, 2);
    b = flip_header_bit(b, 0, 9);
    send(LINK_A, b);
    send(LINK_A, small_write(67, 104, 107, 31, 31));
    quiet_links();
    expect_count(LINK_A, EV_HEADER, 7);

    // header errors with the header in each lane of a word, on both links
    for (int L = 0; L < 2; L++)
      for (int k = 0; k < 4; k++) begin
        pkt.delete();
        for (int i = 0; i < k; i++)
          pkt.push_back(8'h2B);
        for (int n = 0; n < 30; n++) begin
          c0 = 8 * n + 2 * k;
          b = small_write(800 + n, c0, c0 + 1, 32 + 128 * L + k, 32 + 128 * L + k);
          send(L, join_bytes(long_packet(DT_GENERIC_LONG, pkt), flip_header_bit(b, 0, n)));
        end
        for (int m = 0; m < 12; m++) begin
          c0 = 8 * m + 2 * k + 1;
          b = small_write(900 + m, c0, c0, 36 + 128 * L + k, 36 + 128 * L + k);
          b = flip_header_bit(b, 11 * (m % 2), (7 * m) % 30);
          b = flip_header_bit(b, 11 * (m % 2), ((7 * m) % 30 + 1 + (5 * m) % 29) % 30);
          send(L, join_bytes(long_packet(DT_GENERIC_LONG, pkt), b));
        end
        for (int m = 1; m < 4; m++)
          send(L, join_bytes(long_packet(DT_GENERIC_LONG, pkt), cut(small_write(950, 0, 1, 40, 40), m)));
      end
    quiet_links();
    check_counters();

    // narrow windows, one to three columns wide, at word and panel edges
    for (int L = 0; L < 2; L++)
      for (int n = 0; n < 9; n++)
        for (int w = 1; w <= 3; w++) begin
          c0 = (n < 8) ? 63 + 64 * (n / 2) + n % 2 : COLS - w;
          send(L, join_bytes(window_bytes(c0, c0 + w - 1, 41 + 128 * L + w, 42 + 128 * L + w),
                             mw(960 + 3 * n + w, 4 * w + 1)));
        end
    quiet_links();
    check_windows();

    // a column command with a checksum error does not move the window
    send(LINK_B, window_bytes(0, 9, 130, 130));
    send(LINK_B, join_bytes(window_command(CMD_CASET, 50, 59, 1'b1), mw(70, 10)));
    send(LINK_B, memory_write(CMD_WRITE, tag_pixels(71, 10, 0), 1'b1));
    send(LINK_B, join_bytes(window_command(CMD_PASET, 131, 131, 1'b1), mw(72, 10)));
    quiet_links();
    expect_count(LINK_B, EV_CRC, 12 + 3);
    check_windows();

    // truncated bursts: pixels taken stay, a cut window command is ignored
    send(LINK_A, window_bytes(0, COLS - 1, 40, 40));
    send(LINK_A, cut(mw(73, 100), 4 + 1 + 100 + 1));
    send(LINK_A, cut(mw(74, 30), 4 + 1 + 60));
    send(LINK_A, cut(window_command(CMD_CASET, 5, 9), 7));
    send(LINK_A, cut(mw(75, 9, 1'b1), 4 + 1 + 18 + 1));
    send(LINK_A, memory_write(CMD_CONTINUE, tag_pixels(76, 20, 0), 1'b0, 1'b1));
    quiet_links();
    check_windows();

    // single-cycle events back to back, at both phases of axi_clk
    b.delete();
    for (int n = 0; n < 13; n++)
      b = join_bytes(b, flip_header_bit(short_packet(DT_DCS_SHORT_0, 8'h00, 8'h00), 0, n));
    send(LINK_A, b);
    for (int n = 0; n < 5; n++)
      send(LINK_A, flip_header_bit(flip_header_bit(short_packet(DT_DCS_SHORT_0, 8'h28, 8'h00), 0, n), 0, n + 8));
    b.delete();
    pkt.delete();
    pkt.push_back(8'h12);
    pkt.push_back(8'h34);
    for (int n = 0; n < 7; n++)
      b = join_bytes(b, long_packet(DT_GENERIC_LONG, pkt, 1'b1));
    send(LINK_B, b);
    b.delete();
    for (int n = 0; n < 9; n++)
      b = join_bytes(b, window_command(CMD_CASET, 10, 5));
    send(LINK_B, b);
    wait_links();
    host_gap_pct[0] = 60;
    host_gap_pct[1] = 60;
    for (int n = 0; n < 11; n++) begin
      send(LINK_A, flip_header_bit(short_packet(DT_DCS_SHORT_0, 8'h00, 8'h00), 0, n + 3));
      send(LINK_B, window_command(CMD_PASET, 9, 1));
    end
    quiet_links();
    expect_count(LINK_A, EV_ECC, 30 + 120 + 13 + 11);
    expect_count(LINK_A, EV_HEADER, 7 + 48 + 5);
    expect_count(LINK_B, EV_CRC, 12 + 3 + 7);
    expect_count(LINK_B, EV_WINDOW, 6 + 9 + 11);
    check_counters();

    // counters saturate
    for (int n = 0; n < 65600; n++)
      send(LINK_A, flip_header_bit(short_packet(DT_DCS_SHORT_0, 8'h00, 8'h00), 0, n % 24));
    quiet_links();
    check_counters();
    expect_reg(A_COUNT + 12'd0, 32'h0000_FFFF);

    // a write clears its own counter only
    for (int n = 0; n < 8; n++) begin
      write_reg(A_COUNT + 12'(4 * n), 32'(n));
      expect_reg(A_COUNT + 12'(4 * n), 32'h0);
      check_counters();
    end
    check_windows();

    // bursts that end inside the header after a memory write, with the memory write's header and the cut one
    // at each lane and one to three header bytes; a continue in the next burst shows where the walk stands
    for (int L = 0; L < 2; L++)
      for (int i = 0; i < 48; i++)
        cut_header_burst(L, i);
    quiet_links();
    expect_count(LINK_A, EV_CRC, 48);
    expect_count(LINK_B, EV_CRC, 48);
    check_counters();

    // unmapped addresses answer SLVERR and read-only ones OKAY, whichever of address and data comes first
    foreach (unmapped[i])
      for (int k = 0; k < 3; k++) begin
        write_order(unmapped[i], k, 2'b10);
        write_order(A_WIN_BASE + 12'(4 * (i % 4)), k, 2'b00);
        write_order(A_STATUS, k, 2'b00);
      end
    check_windows();
    expect_reg(A_CTRL, 32'(ctrl_model));

    // the image
    require_known = 1'b1;
    wait_links();
    cycles(BLANK_SURE + 16);
    start_panel(340, 8);
    wait_row_request(120);
    cycles(30);
    check_status();
    wait_frames(1);
  endtask

  // DIRECTED: BANKS, TEAR GUARD AND LINK A PRIORITY
  static task test_directed_banks();
    int f0;
    int k;
    int sent[2];
    int b_row_start;
    int b_row_end;
    settle = 8 * 400 + 512;
    power_up(1);
    write_rect(LINK_B, 2, 0, COLS - 1, 0, 139);
    write_rect(LINK_A, 1, 0, COLS - 1, 140, ROWS - 1);
    wait_links();
    cycles(BLANK_SURE + 16);
    require_known = 1'b1;
    start_panel(400, 16);

    // partial words from both links in the bank of the next scan row, around each line request
    wait_row_request(2);
    f0 = pn_frames;
    k = 0;
    while (pn_scan_row < 120) begin
      if (host_q[LINK_A].size() < 30) begin
        send(LINK_A, small_write(100 + k, 1 + 8 * (k % 40), 2 + 8 * (k % 40), (pn_scan_row + 11) % ROWS,
                                 (pn_scan_row + 11) % ROWS));
        send(LINK_B, small_write(200 + k, 5 + 8 * (k % 40), 6 + 8 * (k % 40), (pn_scan_row + 21) % ROWS,
                                 (pn_scan_row + 21) % ROWS));
        k++;
      end
      cycles(4);
    end

    // then partial words in every bank while the scan advances over them
    send(LINK_A, window_bytes(1, 2, 0, ROWS - 1));
    send(LINK_B, window_bytes(5, 6, 0, ROWS - 1));
    sent[0] = 0;
    sent[1] = 0;
    while (pn_frames == f0) begin
      for (int L = 0; L < 2; L++)
        if (host_q[L].size() < 300) begin
          send(L, mw(1000 + 2 * sent[L] + L, 480, sent[L] > 0));
          sent[L]++;
        end
      cycles(50);
    end
    wait_links();

    // partial words to row 0 queued in blanking, around the row 0 line request
    while (cyc < pn_row0_at - 400)
      @(negedge clk);
    for (int n = 0; n < 38; n++) begin
      send(LINK_A, small_write(300 + n, 2 + 8 * n, 5 + 8 * n, 0, 0));
      send(LINK_B, small_write(400 + n, 6 + 8 * n, 9 + 8 * n, 0, 0));
      send(LINK_A, small_write(500 + n, 2 + 8 * n, 5 + 8 * n, 10 * (1 + n % 3), 10 * (1 + n % 3)));
    end
    wait_row_request(0);
    f0 = pn_frames;
    wait_links();

    // link A owns rows 100 to 139
    write_rect(LINK_A, 50, 0, COLS - 1, 100, 139);
    wait_links();

    // A resends its window while the guard holds its words; B streams a full frame meanwhile
    wait_row_request(100);
    send(LINK_A, mw(51, 16));
    send(LINK_A, window_bytes(0, COLS - 1, 100, 139));
    write_rect(LINK_B, 52, 0, COLS - 1, 0, ROWS - 1);

    // B catches the scan and follows it; A's window becomes active over B's queued words
    wait_row_request(175);
    b_row_start = walk_r[LINK_B];
    wait_row_request(200);
    b_row_end = walk_r[LINK_B];
    cycles(40);
    write_rect(LINK_A, 53, 0, COLS - 1, 200, 219);
    $display("link B pixel row %0d at line 175, %0d at line 200", b_row_start, b_row_end);
    if (b_row_start < 170 || b_row_start > 180 || b_row_end - b_row_start < 19 || b_row_end - b_row_start > 31)
      fail($sformatf("link B did not follow the scan at the line rate: row %0d at line 175, %0d at line 200",
                     b_row_start, b_row_end));
    wait_links();
    while (pn_frames == f0)
      @(negedge clk);

    // pixel stream stalls at line starts, stray line requests, and no traffic
    cycles(settle);
    quiet_latency = 1'b1;
    pn_start_stall = 24;
    pn_ready_pct = 85;
    pn_spurious = 1'b1;
    wait_row_request(10);
    cycles(20);
    check_status();

    // PRIO cleared in mid-frame reaches the core at the next row 0 request
    write_reg(A_CTRL, 32'h0);
    wait_row_request(100);
    cycles(20);
    check_status();
    wait_frames(1);
    quiet_latency = 1'b0;
    pn_start_stall = 0;
    pn_spurious = 1'b0;
    wait_row_request(0);
    cycles(20);
    check_status();
    write_rect(LINK_B, 54, 0, COLS - 1, 205, 209);

    // set again: A's window is active only once A has written since
    wait_row_request(120);
    write_reg(A_CTRL, 32'h1);
    wait_frames(1);
    wait_row_request(0);
    cycles(20);
    check_status();
    write_rect(LINK_B, 55, 0, COLS - 1, 210, 211);
    quiet_links();
    check_status();
    write_rect(LINK_A, 56, 100, 163, 212, 215);
    quiet_links();
    check_status();
    write_rect(LINK_B, 57, 0, COLS - 1, 213, 214);
    wait_frames(1);
    check_counters();
    check_windows();
  endtask

  // RESETS
  static task test_resets();
    byte_q b;
    byte_q pay;
    axi_cmd_t c;
    axi_result_t res;
    logic [31:0] d;
    logic [1:0] r;
    int base;
    int lo;
    int hi;
    settle = 8 * 340 + 512;
    pn_period = 340;
    power_up(1);
    expect_reset_values();

    // core reset alone, at its minimum length
    send(LINK_A, window_bytes(8, 15, 20, 21));
    send(LINK_A, flip_header_bit(short_packet(DT_DCS_SHORT_0, 8'h00, 8'h00), 0, 4));
    quiet_links();
    check_windows();
    check_counters();
    write_reg(A_CTRL, 32'h0);
    core_reset(4, 0.3);
    cycles(4);
    check_windows();
    check_counters();
    expect_reg(A_CTRL, 32'h0);
    check_status();

    // register reset alone, at its minimum length
    send(LINK_A, window_bytes(8, 15, 20, 21));
    send(LINK_A, flip_header_bit(short_packet(DT_DCS_SHORT_0, 8'h00, 8'h00), 0, 5));
    quiet_links();
    write_reg(A_CTRL, 32'h0);
    axi_reset(4, 0.4);
    cycles(2);
    expect_reg(A_CTRL, 32'h1);
    check_windows();
    check_counters();
    check_status();

    // both together, at their minimum lengths, at both phases of axi_clk
    both_resets(4, 4, 0.6, 0);
    cycles(2);
    expect_reset_values();
    send(LINK_B, window_bytes(30, 31, 40, 41));
    wait_links();
    both_resets(4, 4, 0.2, 1);
    cycles(2);
    expect_reset_values();

    // an access in the first cycle after each reset ends
    host_enable[LINK_A] = 1'b0;
    send(LINK_A, small_write(60, 60, 63, 60, 60));
    fork
      core_reset(4, 0.7);
      begin
        cycles(2);
        host_enable[LINK_A] = 1'b1;
      end
    join
    wait_links();
    if (first_accept_edge[LINK_A] != first_ready_edge[LINK_A])
      fail($sformatf("link A word presented through the reset was taken at edge %0d, ready first rose at %0d",
                     first_accept_edge[LINK_A], first_ready_edge[LINK_A]));
    fork
      axi_reset(6, 0.5);
      begin
        cycles(10);
        c = '0;
        c.read = 1'b1;
        c.in_reset = 1'b1;
        c.raddr = A_ID;
        axi_do(c, res);
        if (res.rdata !== 32'h4453_4942 || res.rresp !== 2'b00)
          fail($sformatf("read presented through the register reset returned %08h", res.rdata));
        if (res.r_edge != first_arready_edge)
          fail($sformatf("read presented through the register reset was taken at edge %0d, arready rose at %0d",
                         res.r_edge, first_arready_edge));
      end
    join
    cycles(4);
    check_windows();

    // a line request in the first cycle after the core reset ends
    pn_asap = 1'b1;
    pn_enable = 1'b1;
    pn_period = 340;
    core_reset(4, 0.2);
    while (pn_requests == 0)
      @(negedge clk);
    if (pn_req_edge != core_rise_edge + 3)
      fail($sformatf("row 0 requested at edge %0d, not in the first cycle after the reset (edge %0d)",
                     pn_req_edge, core_rise_edge + 3));
    pn_asap = 1'b0;
    pn_enable = 1'b0;
    while (pn_row_active)
      @(negedge clk);
    cycles(4);
    check_status();
    core_reset(4, 0.4);

    // frame buffer content for the rest
    prefill(1, 2, 120);

    // core reset asserted in each cycle of a write burst; other words stay intact
    for (int n = 0; n < 36; n++) begin
      c0_loop(n);
    end

    // a core reset in mid-burst: the rest of the burst is not parsed, though it holds valid headers
    send(LINK_A, window_bytes(0, COLS - 1, 60, 79));
    wait_links();
    pay.delete();
    pay.push_back(CMD_WRITE);
    pay.push_back(8'h11);
    pay.push_back(8'h22);
    pay.push_back(8'h33);
    while (pay.size() < 12801) begin
      b = window_command(CMD_CASET, 0, 10);
      foreach (b[i])
        pay.push_back(b[i]);
      pay.push_back(8'h00);
    end
    host_hold[LINK_A] = 1'b1;
    base = host_words[LINK_A];
    send(LINK_A, long_packet(DT_DCS_LONG, cut(pay, 12801)));
    while (host_words[LINK_A] < base + 1000)
      @(negedge clk);
    core_reset(5, 0.35);
    wait_links();
    host_hold[LINK_A] = 1'b0;
    quiet_links();
    check_windows();
    check_counters();
    send(LINK_A, small_write(90, 200, 203, 60, 60));
    wait_links();

    // each domain alone, in mid-traffic, with the panel scanning
    start_panel(340, 16);
    write_rect(LINK_A, 91, 0, COLS - 1, 0, 119);
    write_rect(LINK_B, 92, 0, COLS - 1, 120, ROWS - 1);
    wait_row_request(50);
    cycles(100);
    fork
      begin
        axi_read(A_ID, d, r);
        if (d !== 32'h4453_4942)
          fail($sformatf("register read across a core reset returned %08h", d));
      end
      begin
        cycles(1);
        core_reset(7, 0.45);
      end
    join
    cycles(4);
    check_windows();
    check_counters();
    expect_reg(A_CTRL, 32'h1);
    wait_links();
    write_rect(LINK_A, 93, 0, COLS - 1, 0, 119);
    write_rect(LINK_B, 94, 0, COLS - 1, 120, ROWS - 1);
    send(LINK_A, flip_header_bit(short_packet(DT_DCS_SHORT_0, 8'h00, 8'h00), 0, 6));
    wait_row_request(60);
    cycles(50);
    fork
      begin
        c = new_cmd();
        c.write = 1'b1;
        c.waddr = A_CTRL;
        c.wdata = 32'h0;
        axi_do(c, res);
      end
      begin
        cycles(1);
        axi_reset(4, 0.2);
      end
    join
    expect_reg(A_CTRL, 32'(ctrl_model));
    quiet_links();
    check_counters();
    wait_row_request(100);
    cycles(20);
    check_status();
    wait_frames(1);
    pn_enable = 1'b0;

    // resets in each cycle of a transfer between the clocks
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 3; k++)
        send(LINK_A, flip_header_bit(short_packet(DT_DCS_SHORT_0, 8'h00, 8'h00), 0, k));
      quiet_links();
      counter_range(0, cyc, lo, hi);
      fork
        begin
          axi_read(A_COUNT, d, r);
          if (d != 0 && (int'(d) < lo || int'(d) > hi))
            fail($sformatf("counter read across a core reset returned %0d, expected 0 or %0d", d, lo));
        end
        begin
          cycles(n);
          core_reset(4, 0.25);
        end
      join
      cycles(4);
      check_counters();
      fork
        begin
          c = new_cmd();
          c.write = 1'b1;
          c.waddr = A_CTRL;
          c.wdata = 32'h0;
          axi_do(c, res);
        end
        begin
          cycles(n);
          axi_reset(4, 0.3, n % 2);
        end
      join
      cycles(2);
      expect_reg(A_CTRL, 32'(ctrl_model));
      fork
        begin
          c = new_cmd();
          c.read = 1'b1;
          c.raddr = A_STATUS;
          axi_do(c, res);
        end
        begin
          cycles(n);
          both_resets(4, 4, 0.55, n % 2);
        end
      join
      cycles(2);
      expect_reset_values();
    end

    // in test mode the reset pins act without the synchronizers
    test_mode_r = 1'b1;
    cycles(4);
    send(LINK_A, window_bytes(16, 31, 4, 5));
    wait_links();
    cycles(20);
    both_resets(3, 3, 0.4, 0);
    cycles(4);
    test_mode_r = 1'b0;
    cycles(4);
    expect_reset_values();

    // the image after all of it
    require_known = 1'b1;
    quiet_scan();
    check_counters();
  endtask

  // one write burst with a core reset n cycles after its first word was taken
  static task c0_loop(input int n);
    int row;
    int col;
    int base;
    row = 20 + n % 10;
    col = 8 * n + 1;
    send(LINK_B, small_write(150 + n, 0, COLS - 1, 150 + n % 4, 150 + n % 4));
    host_enable[LINK_A] = 1'b0;
    send(LINK_A, small_write(110 + n, col, col + 5, row, row));
    base = host_words[LINK_A];
    host_enable[LINK_A] = 1'b1;
    while (host_words[LINK_A] == base)
      @(negedge clk);
    cycles(n);
    core_reset(4, 0.1 + 0.8 * ((n * 37) % 100) / 100.0);
    cycles(20);
    wait_links();
    cycles(10);
  endtask

  // MODEL CASE

  static task send_model_stream(input int L, input string path);
    link_word_t w;
    int n;
    for (int i = 0; i < MODEL_WORDS; i++)
      model_words[i] = 40'hFF_FFFF_FFFF;
    $readmemh(path, model_words);
    n = 0;
    while (n < MODEL_WORDS && model_words[n] !== 40'hFF_FFFF_FFFF) begin
      w.data = model_words[n][31:0];
      w.first = model_words[n][37];
      w.last = model_words[n][36];
      w.keep = model_words[n][35:32];
      host_q[L].push_back(w);
      n++;
    end
    $display("%s: %0d link words", path, n);
    if (n == 0)
      fail($sformatf("no link words in %s", path));
  endtask

  static task test_model_case();
    string dir;
    int known;
    settle = 8 * 340 + 512;
    dir = "tests/cases/model_frame";
    void'($value$plusargs("model_dir=%s", dir));
    for (int p = 0; p < PIXELS; p++)
      expected_image[p] = 24'hFFFFFF;
    $readmemh({dir, "/expected.hex"}, expected_image);
    power_up(1);
    send_model_stream(LINK_A, {dir, "/link_a.hex"});
    wait_links();
    cycles(BLANK_SURE + 16);
    send_model_stream(LINK_B, {dir, "/link_b.hex"});
    wait_links();
    model_case_mode = 1'b1;
    quiet_scan();
    $display("model case: %0d pixels compared with the reference model", model_compared);
    if (model_compared == 0)
      fail("model case: no pixel compared");
    check_counters();
  endtask

  // RANDOM
  static task random_packet(input int L, output byte_q b);
    int kind;
    int sc;
    int sp;
    int w;
    int h;
    int n;
    int tag;
    byte_q x;
    b.delete();
    tag = urange(RNG_MAIN, 1000, 60000);
    for (int k = urange(RNG_MAIN, 0, 1); k > 0; k--)
      b = join_bytes(b, short_packet(urange(RNG_MAIN, 0, 1) ? DT_DCS_SHORT_1 : DT_EOTP, 8'h0F, 8'h0F));
    kind = urange(RNG_MAIN, 0, 9);
    w = urange(RNG_MAIN, 1, 48);
    h = urange(RNG_MAIN, 1, 12);
    sc = urange(RNG_MAIN, 0, COLS - w);
    sp = urange(RNG_MAIN, 0, ROWS - h);
    n = w * h * urange(RNG_MAIN, 1, 4) / 2;
    if (n == 0)
      n = 1;
    case (kind)
      0, 1, 2, 3: begin
        b = join_bytes(b, window_bytes(sc, sc + w - 1, sp, sp + h - 1));
        b = join_bytes(b, mw(tag, n));
        if (urange(RNG_MAIN, 0, 2) == 0)
          b = join_bytes(b, mw(tag + 1, urange(RNG_MAIN, 1, 40), 1'b1));
      end
      4: begin
        b = join_bytes(b, window_bytes(sc, sc + w - 1, sp, sp + h - 1));
        b = join_bytes(b, memory_write(CMD_WRITE, tag_pixels(tag, n, 0), 1'b1, urange(RNG_MAIN, 0, 1)));
      end
      5: begin
        x = small_write(tag, sc, sc + w - 1, sp, sp + h - 1);
        x = flip_header_bit(x, 11 * urange(RNG_MAIN, 0, 2), urange(RNG_MAIN, 0, 29));
        b = join_bytes(b, x);
      end
      6: begin
        x = small_write(tag, sc, sc + w - 1, sp, sp + h - 1);
        x = flip_header_bit(x, 22, urange(RNG_MAIN, 0, 11));
        x = flip_header_bit(x, 22, urange(RNG_MAIN, 12, 29));
        b = join_bytes(b, x);
      end
      7: begin
        x = small_write(tag, sc, sc + w - 1, sp, sp + h - 1);
        b = join_bytes(b, cut(x, urange(RNG_MAIN, 1, x.size())));
      end
      8: begin
        b = join_bytes(b, window_command(CMD_CASET, sc + w, sc));
        b = join_bytes(b, window_command(CMD_PASET, sp, sp + 300));
        b = join_bytes(b, window_bytes(sc, sc + w - 1, sp, sp + h - 1));
        b = join_bytes(b, mw(tag, n));
      end
      default: begin
        b = join_bytes(b, window_bytes(0, COLS - 1, sp, sp + h - 1));
        b = join_bytes(b, mw(tag, COLS * h));
      end
    endcase
  endtask

  static task test_random();
    byte_q b;
    int f0;
    int op;
    int L;
    logic [31:0] d;
    logic [1:0] r;
    settle = 8 * 440 + 512;
    power_up(1);
    prefill(1, 2, 120);
    require_known = 1'b1;
    pn_ready_pct = urange(RNG_MAIN, 70, 100);
    host_gap_pct[0] = urange(RNG_MAIN, 0, 40);
    host_gap_pct[1] = urange(RNG_MAIN, 0, 40);
    start_panel(urange(RNG_MAIN, 340, 440), 16);
    f0 = cyc;
    while (cyc < f0 + 160000) begin
      op = urange(RNG_MAIN, 0, 99);
      L = urange(RNG_MAIN, 0, 1);
      if (op < 80) begin
        if (host_q[L].size() < 2000) begin
          random_packet(L, b);
          send(L, b);
        end
      end
      else if (op < 92) begin
        axi_read(A_COUNT + 12'(4 * urange(RNG_MAIN, 0, 7)), d, r);
        check_counters();
      end
      else if (op < 95) begin
        // PRIO changes with the links quiet, away from the row 0 request
        wait_links();
        cycles(settle);
        if (pn_row_active && pn_row > 5 && pn_row < 200)
          write_reg(A_CTRL, 32'(1 - ctrl_model));
      end
      else if (op < 97) begin
        check_windows_quiet();
      end
      else if (op < 98)
        core_reset(urange(RNG_MAIN, 4, 9), urange(RNG_MAIN, 5, 95) / 100.0);
      else if (op < 99) begin
        if (!(pn_next_row == 0 && pn_row0_at - cyc < 200))
          axi_reset(urange(RNG_MAIN, 4, 9), urange(RNG_MAIN, 5, 95) / 100.0, urange(RNG_MAIN, 0, 1));
      end
      cycles(urange(RNG_MAIN, 0, 300));
    end
    quiet_scan();
    check_counters();
    check_windows();
  endtask

  static task check_windows_quiet();
    quiet_links();
    check_windows();
  endtask

  // SCAN GUARD AND WHOLE WORDS
  // STATUS read at random times; compared where TE, BLANK and the scan row stood still around the read
  static task poll_status();
    logic [31:0] d;
    logic [1:0] r;
    logic [31:0] expected;
    bit active;
    int e;
    int kind;
    cycles(urange(RNG_POLL, 4, 90));
    if (!poll_enable)
      return;
    axi_read(A_STATUS, d, r);
    if (st_change_edge >= last_read_edge - 3) begin
      polls[3]++;
      return;
    end
    kind = pn_blank ? 2 : (pn_row_active ? 0 : 1);
    polls[kind]++;
    e = last_le(ep_time, cyc);
    active = ep_prio[e] != 0 && a_pixel_between(ep_time[e], cyc);
    expected = {14'd0, active, 1'(prio_core), pn_blank ? 8'd0 : 8'(pn_scan_row), 6'd0, pn_blank, pn_te_exp};
    // the row shown in blanking after a frame is not specified
    if (pn_blank && pn_requests > 0)
      d[15:8] = 8'd0;
    if (d !== expected || r !== 2'b00)
      fail($sformatf("STATUS read at edge %0d (%s) is %08h, expected %08h", last_read_edge,
                     kind == 0 ? "during a row" : (kind == 1 ? "between rows" : "in blanking"), d, expected));
  endtask

  static task stop_polling();
    poll_enable = 1'b0;
    while (poll_busy)
      @(negedge clk);
    $display("STATUS polls: %0d during a row, %0d between rows, %0d in blanking, %0d skipped near a change",
             polls[0], polls[1], polls[2], polls[3]);
    if (polls[0] == 0 || polls[1] == 0 || polls[2] == 0)
      fail("STATUS polls missed a part of the frame");
  endtask

  // A burst from each link arrives just before the line requests of one bank's rows. Its window is one row
  // of two aligned words, so every word is written whole and no merge can delay the scan's first read.
  static task whole_word_burst(input int L, input int s);
    int sc;
    int row;
    if (L == LINK_A) begin
      sc = (s % 20 < 10) ? 312 : 120;
      row = 5;
    end
    else begin
      sc = (s % 20 < 10) ? 120 : 248;
      row = 3;
    end
    send(L, join_bytes(window_bytes(sc, sc + 7, row, row), mw(3200 + 2 * s + L, 64)));
  endtask

  static task test_scan_guard();
    int c;
    int w;
    int row;
    int merging;
    settle = 8 * 400 + 512;
    power_up(0);
    prefill(1, 2, 120);
    require_known = 1'b1;
    start_panel(400, 16);
    poll_enable = 1'b1;

    // right after each line request, each link writes the scan row ahead of its reads and the row after it,
    // and in a row further on one link's partial word meets the other link's whole word at a varied delay
    for (int s = 0; s < ROWS - 1; s++) begin
      wait_row_request(s);
      c = 8 * (s % 16);
      w = s % 2;
      row = (s + 5) % ROWS;
      merging = (s % 2 == 0) ? LINK_A : LINK_B;
      send(merging, small_write(2400 + s, 289 + 4 * (s % 4), 290 + 4 * (s % 4), row, row));
      cycles(s / 2 % 12);
      send(1 - merging, small_write(2700 + s, 288 + 4 * (s % 4), 291 + 4 * (s % 4), row, row));
      send(LINK_A, small_write(2000 + s, c + w, c + 3 - w, s + 1, s + 1));
      send(LINK_A, small_write(2300 + s, 316 + w, 319 - w, s, s));
      send(LINK_B, small_write(2600 + s, 160 + c + w, 163 + c - w, s + 1, s + 1));
      send(LINK_B, small_write(2900 + s, 308 + w, 311 - w, s, s));
    end

    // then whole words only, from the next frame on
    wait_row_request(0);
    quiet_latency = 1'b1;
    for (int s = 11; s < 230; s++) begin
      wait_row_request(s - 1);
      // the lead steps through four phases, so a write-back would meet the first read in some of them
      if (s % 10 == 3 || s % 10 == 5) begin
        cycles(pn_period - 40 - 3 * (s / 10 % 4));
        whole_word_burst(s % 10 == 5 ? LINK_A : LINK_B, s);
      end
    end
    wait_links();
    wait_frames(2);
    stop_polling();
    check_counters();
    check_windows();
  endtask

  // COUNTER CLEAR TIMING
  // The clear of a counter write takes effect between the axi_clk edge that takes the write and the next one, at
  // the clk edge in between. Each event is placed by clk cycle against it, once its own latency has been found
  // from reads alone: a read shows an event from the first axi_clk edge after the clk edge that counted it.
  static function byte_q event_packet(input int kind);
    /*verilator no_inline_task*/
    byte_q pay;
    pay.push_back(8'h12);
    pay.push_back(8'h34);
    case (kind)
      EV_ECC:    return flip_header_bit(short_packet(DT_DCS_SHORT_0, 8'h00, 8'h00), 0, 3);
      EV_HEADER: return flip_header_bit(flip_header_bit(short_packet(DT_DCS_SHORT_0, 8'h00, 8'h00), 0, 0), 0, 1);
      EV_CRC:    return long_packet(DT_GENERIC_LONG, pay, 1'b1);
      default:   return window_command(CMD_CASET, 10, 5);
    endcase
  endfunction

  // first clk edge, at least ahead edges on, at which axi_clk rises; called at a falling clk edge
  static function int axi_edge_from(input int ahead);
    int rise_parity;
    int e;
    rise_parity = (axi_clk === 1'b0) ? cyc % 2 : (cyc + 1) % 2;
    e = cyc + ahead;
    if (e % 2 != rise_parity)
      e++;
    return e;
  endfunction

  static task wait_edge(input int e);
    while (cyc < e)
      @(negedge clk);
  endtask

  static task one_event(input int L, input int kind);
    send(L, event_packet(kind));
    wait_idle(L);
    cycles(40);
  endtask

  // read issued at a fixed time, event sent gap cycles later: offset is the read edge less the event's last word
  static task event_seen(input int L, input int kind, input int gap, output int offset, output bit seen);
    axi_cmd_t c;
    axi_result_t res;
    int n;
    n = 4 * L + kind;
    write_reg(A_COUNT + 12'(4 * n), 32'h0);
    cycles(8);
    c = '0;
    c.read = 1'b1;
    c.raddr = A_COUNT + 12'(4 * n);
    c.ar_delay = 4'd13;
    wait_edge(axi_edge_from(2));
    axi_cmd_q.push_back(c);
    cycles(gap);
    send(L, event_packet(kind));
    axi_result(res);
    wait_idle(L);
    cycles(40);
    offset = res.r_edge - last_word_edge[L];
    seen = res.rdata != 32'h0;
  endtask

  // the counter holds 1; the event's counting edge lands target edges after the edge that takes the write
  static task clear_trial(input int L, input int kind, input int latency, input int target, input bit same_cycle,
                          output int offset);
    axi_cmd_t c;
    axi_result_t res;
    byte_q b;
    int n;
    int words;
    int t_axi;
    int t_link;
    logic [31:0] d;
    logic [1:0] r;
    n = 4 * L + kind;
    write_reg(A_COUNT + 12'(4 * n), 32'h0);
    cycles(8);
    one_event(L, kind);
    expect_reg(A_COUNT + 12'(4 * n), 32'h1);
    b = event_packet(kind);
    words = (b.size() + 3) / 4;
    c = '0;
    c.write = 1'b1;
    c.read = 1'b1;
    c.waddr = A_COUNT + 12'(4 * n);
    c.raddr = A_COUNT + 12'(4 * n);
    c.wstrb = 4'hF;
    c.ar_delay = same_cycle ? 4'd0 : 4'd1;
    t_axi = axi_edge_from(latency + words + 8);
    t_link = t_axi + 2 + target - latency - words;
    if (t_link <= t_axi) begin
      wait_edge(t_link);
      send(L, b);
      wait_edge(t_axi);
      axi_cmd_q.push_back(c);
    end
    else begin
      wait_edge(t_axi);
      axi_cmd_q.push_back(c);
      wait_edge(t_link);
      send(L, b);
    end
    axi_result(res);
    wait_idle(L);
    cycles(40);
    offset = last_word_edge[L] + latency - res.w_edge;
    if (res.aborted || res.bresp !== 2'b00 || res.rresp !== 2'b00)
      fail($sformatf("counter %0d: clearing write with read answered %0d and %0d", n, res.bresp, res.rresp));
    if (same_cycle) begin
      if (res.r_edge != res.w_edge)
        fail($sformatf("testbench: read of counter %0d taken at edge %0d, its write at %0d", n, res.r_edge, res.w_edge));
      else if (res.rdata !== 32'h1)
        fail($sformatf("counter %0d read in the axi_clk cycle of its clearing write returned %0d, expected 1",
                       n, res.rdata));
    end
    else begin
      if (res.r_edge != res.w_edge + 2)
        fail($sformatf("testbench: read of counter %0d taken at edge %0d, its write at %0d", n, res.r_edge, res.w_edge));
      else if (res.rdata !== 32'h0)
        fail($sformatf("counter %0d read in the axi_clk cycle after its clearing write returned %0d, expected 0",
                       n, res.rdata));
    end
    axi_read(A_COUNT + 12'(4 * n), d, r);
    if (d !== ((offset >= 2) ? 32'h1 : 32'h0))
      fail($sformatf("counter %0d: event counted %0d edges after the edge that took its clearing write, reads %0d, expected %0d",
                     n, offset, d, (offset >= 2) ? 1 : 0));
  endtask

  static task clear_timing(input int L, input int kind);
    int offset;
    bit seen;
    int latency;
    int lowest_seen;
    int highest_unseen;
    bit hit[8];
    int n;
    n = 4 * L + kind;

    // event latency from reads
    lowest_seen = NEVER;
    highest_unseen = -NEVER;
    for (int gap = 0; gap <= 30; gap++) begin
      event_seen(L, kind, gap, offset, seen);
      if (seen && offset < lowest_seen)
        lowest_seen = offset;
      if (!seen && offset > highest_unseen)
        highest_unseen = offset;
    end
    if (lowest_seen != highest_unseen + 1) begin
      fail($sformatf("counter %0d: no single event latency fits the reads (seen from offset %0d, unseen up to %0d)",
                     n, lowest_seen, highest_unseen));
      return;
    end
    latency = highest_unseen;

    // events around the clear
    for (int i = 0; i < 8; i++)
      hit[i] = 1'b0;
    for (int target = -2; target <= 3; target++) begin
      clear_trial(L, kind, latency, target, 1'b0, offset);
      if (offset >= -2 && offset <= 5)
        hit[offset + 2] = 1'b1;
    end
    clear_trial(L, kind, latency, 8, 1'b1, offset);
    $display("counter %0d: event counted %0d edges after its last word", n, latency);
    if (!hit[2] || !hit[3] || !hit[4])
      fail($sformatf("counter %0d: testbench did not place an event at each of the edges around the clear", n));
  endtask

  static task test_counter_clear();
    settle = 8 * 340 + 512;
    power_up(1);
    for (int L = 0; L < 2; L++)
      for (int kind = 0; kind < 4; kind++)
        clear_timing(L, kind);
    quiet_links();
    check_counters();
    check_windows();
    start_panel(340, 8);
    wait_row_request(2);
    pn_enable = 1'b0;
    cycles(400);
  endtask
