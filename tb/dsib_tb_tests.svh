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

    // short column and page commands on link A, each in a burst of its own after a valid window
    send(LINK_A, window_bytes(10, 20, 30, 33));
    for (int n = 1; n <= 3; n++) begin
      pkt.delete();
      pkt.push_back(n % 2 ? CMD_CASET : CMD_PASET);
      for (int i = 0; i < n; i++)
        pkt.push_back(i == 1 ? 8'd5 : 8'd0);
      send(LINK_A, long_packet(DT_DCS_LONG, pkt));
    end
    quiet_links();
    check_windows();
    expect_count(LINK_A, EV_WINDOW, 3);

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

    // good headers in every lane, with short packet data and word counts over all bits and every virtual
    // channel, and a last write in each burst to show that the burst was kept
    for (int L = 0; L < 2; L++)
      for (int lane = 0; lane < 4; lane++) begin
        b.delete();
        if (lane > 0) begin
          pkt.delete();
          for (int i = 0; i < (lane + 2) % 4; i++)
            pkt.push_back(8'h00);
          b = long_packet(DT_GENERIC_LONG, pkt);
        end
        for (int n = 0; n < 256; n++)
          b = join_bytes(b, short_packet({2'(n), short_types[n % 14]}, 8'(n * 7 + lane), 8'(n)));
        for (int wc = 2; wc < 256; wc += 4) begin
          pkt.delete();
          for (int i = 0; i < wc; i++)
            pkt.push_back(8'(wc + 3 * i));
          b = join_bytes(b, long_packet({2'(wc / 4 + lane), long_types[wc % 14]}, pkt));
        end
        send(L, join_bytes(b, small_write(1040 + 4 * L + lane, 200 + 8 * lane, 207 + 8 * lane, 56 + 128 * L,
                                          56 + 128 * L)));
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

    // memory write starts whose first pixels wait in link B's skid register. Each burst fills the link's queue
    // for a guarded row, and its second start, after n pixels, must begin again at (SC, SP). The words come
    // without gaps, so that each n stops the link at one place, and the next frame shows the rows.
    host_gap_pct[LINK_B] = 0;
    for (int n = 8; n <= 32; n++) begin
      wait_row_request(128 + 2 * n);
      b = join_bytes(window_bytes(128, 135, 129 + 2 * n, 129 + 2 * n), mw(1000 + n, n));
      send(LINK_B, join_bytes(b, mw(1020 + n, 8)));
    end
    wait_frames(2);
  endtask

  // DIRECTED: BANKS, TEAR GUARD AND LINK A PRIORITY
  static task test_directed_banks();
    int f0;
    int k;
    int sent[2];
    int b_row_start;
    int b_row_end;
    int b_send_edge;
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

    // a link B row wholly inside link A's window, sent while the guard covers it. Every word is left with no
    // lanes and retired without an access, so the guard, which holds only writes and merge reads, holds none.
    wait_row_request(209);
    b_send_edge = cyc;
    write_rect(LINK_B, 58, 0, COLS - 1, 210, 210);
    wait_idle(LINK_B);
    $display("link B row 210, dropped whole under the guard, taken in %0d cycles", cyc - b_send_edge);
    if (cyc - b_send_edge > pn_period)
      fail($sformatf("link B took %0d cycles for a row that link A's window drops whole, so its words waited for the guard",
                     cyc - b_send_edge));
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
  localparam int RESET_CORE = 0;
  localparam int RESET_REGS = 1;
  localparam int RESET_BOTH = 2;
  localparam int AT_LINK_A  = 0;
  localparam int AT_LINK_B  = 1;
  localparam int AT_SCAN    = 2;
  localparam int AT_WRITE   = 3;
  localparam int AT_READ    = 4;
  static int status_reads[3];             // before the core reset acts, after it, lost
  static int pins_phase;                  // clk cycle of the axi_clk period in which the pins last fell

  static function string reset_name(input int kind);
    /*verilator no_inline_task*/
    return kind == RESET_CORE ? "the core reset" : (kind == RESET_REGS ? "the register reset" : "both resets");
  endfunction

  // one reset kind at its minimum length, the pins falling fraction of a period after the next rising clk edge
  static task minimum_reset(input int kind, input real fraction);
    pins_phase = (cyc - axi_offset) % 2;
    case (kind)
      RESET_CORE: core_reset(CORE_RESET_MIN, fraction);
      RESET_REGS: axi_reset(REGS_RESET_MIN, fraction);
      default:    both_resets(CORE_RESET_MIN, REGS_RESET_MIN, fraction, 0);
    endcase
  endtask

  // An AXI read and write, queued so that the slave takes both at clk edge e, which must be an axi_clk edge
  static task axi_at(input int e, input logic [11:0] raddr, input logic [11:0] waddr, output axi_result_t res);
    axi_cmd_t c;
    c = '0;
    c.read = 1'b1;
    c.write = 1'b1;
    c.raddr = raddr;
    c.waddr = waddr;
    c.wstrb = 4'hF;
    wait_edge(e - 2);
    axi_do(c, res);
  endtask

  // The given words on an idle link, presented so that the link takes the first at clk edge e
  static task link_at(input int L, input int e, input byte_q bytes);
    host_enable[L] = 1'b0;
    send(L, bytes);
    wait_edge(e - 1);
    host_enable[L] = 1'b1;
  endtask

  // One reset at its minimum length in the middle of one activity. In the first cycle after the reset ends
  // every interface has an access: a burst on each link, a line request and an AXI read and write, each
  // checked against the edge and the outcome that the interface note gives.
  static task reset_case(input int kind, input int at, input int phase, input int tag);
    axi_cmd_t c;
    axi_result_t busy;
    axi_result_t res;
    int row;
    int base;
    int during;
    int first_axi;
    int first_clk;
    int taken[2];
    bit core;
    bit regs;
    logic [31:0] window;
    string where;
    string name;
    int errors_before;
    errors_before = errors;
    core = kind != RESET_REGS;
    regs = kind != RESET_CORE;
    row = 60 + 2 * (tag / 10 % 30);
    case (at)
      AT_LINK_A: where = "in link A's traffic";
      AT_LINK_B: where = "in link B's traffic";
      AT_SCAN:   where = "during scan-out";
      AT_WRITE:  where = "during an AXI write";
      default:   where = "during an AXI read";
    endcase
    name = $sformatf("%s at the minimum %s, pins in clk cycle %0d of axi_clk", reset_name(kind), where, phase + 1);
    window = {7'd0, 9'(win_ec[LINK_A]), 7'd0, 9'(win_sc[LINK_A])};

    // the activity, with the pins falling in its midst
    case (at)
      AT_LINK_A, AT_LINK_B: begin
        base = host_words[at];
        send(at, small_write(tag, 0, COLS - 1, 130 + at * 4, 133 + at * 4));
        while (host_words[at] < base + 100)
          @(negedge clk);
      end
      AT_SCAN: begin
        start_panel(340, 16);
        wait_row_request((pn_next_row + 1) % ROWS);
        cycles(100);
      end
      default: begin
        // a counter clear, which a core reset meets on its way to the core, or a window read
        c = '0;
        c.write = at == AT_WRITE;
        c.read = at == AT_READ;
        c.waddr = A_COUNT + 12'(4 * (tag / 10 % 8));
        c.wstrb = 4'hF;
        c.raddr = A_WIN_BASE;
        c.w_delay = 4'd2;
        c.r_delay = regs ? 4'd15 : 4'd3;
        axi_cmd_q.push_back(c);
        while (!(ax_busy && (ax_aw_done || ax_ar_done)))
          @(negedge clk);
      end
    endcase
    during = host_words[LINK_A] + host_words[LINK_B];

    align_phase(phase);
    fork
      minimum_reset(kind, 0.45);
      begin
        // the activity's own transfer, which a register reset takes away
        if (at == AT_WRITE || at == AT_READ) begin
          axi_result(busy);
          if (busy.aborted != regs)
            fail($sformatf("%s: the AXI transfer in flight was %s", name, busy.aborted ? "lost" : "answered"));
          if (at == AT_READ && !busy.aborted && busy.rdata !== window)
            fail($sformatf("%s: the window read in flight returned %08h", name, busy.rdata));
        end
      end
      begin
        while (rst_n !== 1'b0 && axi_rst_n !== 1'b0)
          @(negedge clk);
        if (core) begin
          // bursts that wait through the core reset, and a line request in the first cycle after it
          send(LINK_A, small_write(tag + 1, 40, 55, row, row + 1));
          send(LINK_B, small_write(tag + 2, 200, 215, row, row + 1));
          pn_enable = 1'b0;
          while (rst_n !== 1'b1)
            @(negedge clk);
          pn_poke_at = core_rise_edge + 2;
          wait_links();
          for (int L = 0; L < 2; L++)
            if (first_accept_edge[L] != core_rise_edge + 3 || first_ready_edge[L] != core_rise_edge + 3)
              fail($sformatf("%s: link %s ready rose at edge %0d and took its first word at %0d, both due at %0d",
                             name, L ? "B" : "A", first_ready_edge[L], first_accept_edge[L], core_rise_edge + 3));
          if (pn_req_edge != core_rise_edge + 2 || pn_row != 0)
            fail($sformatf("%s: line request at edge %0d started row %0d, expected row 0 at edge %0d", name,
                           pn_req_edge, pn_row, core_rise_edge + 2));
        end
        else begin
          // bursts on the idle links and a line request in the first clk cycle after the register reset
          while (axi_rise_edge == NEVER || axi_rst_n !== 1'b1)
            @(negedge clk);
          first_clk = axi_to_clk(axi_rise_edge + 1) + 1;
          pn_poke_at = first_clk;
          for (int L = 0; L < 2; L++)
            if (at != L)
              link_at(L, first_clk, small_write(tag + 1 + L, 40 + 160 * L, 55 + 160 * L, row, row + 1));
          for (int L = 0; L < 2; L++)
            taken[L] = host_words[L];
          wait_edge(first_clk + 1);
          for (int L = 0; L < 2; L++)
            if (at != L && (host_words[L] == taken[L] || accept_edge[L] != first_clk))
              fail($sformatf("%s: link %s did not take its word at edge %0d, the first after the reset", name,
                             L ? "B" : "A", first_clk));
          if (host_words[LINK_A] + host_words[LINK_B] == during && (at == AT_LINK_A || at == AT_LINK_B))
            fail($sformatf("%s: the links took no word while the register file was in reset", name));
          if (at != AT_SCAN && (pn_req_edge != first_clk || !pn_row_active))
            fail($sformatf("%s: the line request at edge %0d did not start a row", name, first_clk));
          wait_links();
        end
      end
      begin
        // an AXI read and write: presented through the register reset, or in the first cycle after the core reset
        if (regs) begin
          while (axi_fall_edge == NEVER || axi_rst_n !== 1'b0 || cyc <= axi_to_clk(axi_fall_edge + 2))
            @(negedge clk);
          c = '0;
          c.read = 1'b1;
          c.write = 1'b1;
          c.in_reset = 1'b1;
          c.raddr = A_CTRL;
          c.waddr = A_COUNT + 12'(4 * (tag % 8));
          c.wstrb = 4'hF;
          axi_do(c, res);
          first_axi = axi_to_clk(axi_rise_edge + 2);
          if (res.rdata !== 32'h1)
            fail($sformatf("%s: CTRL read through the register reset returned %08h", name, res.rdata));
        end
        else begin
          while (rst_n !== 1'b0)
            @(negedge clk);
          while (rst_n !== 1'b1)
            @(negedge clk);
          first_axi = core_rise_edge + 2;
          if ((first_axi - axi_offset) % 2 != 0)
            first_axi++;
          axi_at(first_axi, A_WIN_BASE, A_COUNT + 12'(4 * (tag % 8)), res);
          if (res.rdata !== 32'h013F_0000)
            fail($sformatf("%s: window read in the first cycle after the core reset returned %08h", name, res.rdata));
        end
        if (res.aborted || res.r_edge != first_axi || res.w_edge != first_axi || res.rresp !== 2'b00 ||
            res.bresp !== 2'b00)
          fail($sformatf("%s: AXI read and write taken at edges %0d and %0d with responses %0d and %0d, due at %0d",
                         name, res.r_edge, res.w_edge, res.rresp, res.bresp, first_axi));
      end
    join
    pn_poke_at = NEVER;
    if (pins_phase != phase)
      fail($sformatf("testbench sequence: %s: the pins fell in clk cycle %0d", name, pins_phase + 1));
    $display("%s: pins fell before clk edge %0d, AXI taken at edge %0d", name,
             core ? reset_falls[reset_falls.size() - 1] : axi_to_clk(axi_fall_edge), first_axi);

    // the state that the reset leaves
    pn_enable = 1'b0;
    while (pn_row_active)
      @(negedge clk);
    quiet_links();
    expect_reg(A_CTRL, 32'(ctrl_model));
    check_status();
    check_windows();
    check_counters();
    if (errors != errors_before)
      $display("  in the case of %s", name);
  endtask

  // A transfer queued k clk cycles after the reset begins, or -k cycles before. The pins fall in clk cycle
  // phase + 1 of an axi_clk period.
  static task transfer_with_reset(input int kind, input int phase, input int k, input axi_cmd_t c,
                                  output axi_result_t res);
    align_phase(k < 0 ? (phase - k) % 2 : phase);
    fork
      begin
        cycles(k > 0 ? k : 0);
        axi_do(c, res);
      end
      begin
        cycles(k < 0 ? -k : 0);
        minimum_reset(kind, 0.45);
      end
    join
    if (pins_phase != phase)
      fail($sformatf("testbench sequence: pins fell in clk cycle %0d of axi_clk, not %0d", pins_phase + 1, phase + 1));
  endtask

  // A CTRL write, which the core's copies load if the core reset still acts after it, with the pins falling
  // k clk cycles before the write is queued
  static task write_with_reset(input int kind, input int phase, input int k);
    axi_cmd_t c;
    axi_result_t res;
    int errors_before;
    errors_before = errors;
    c = '0;
    c.write = 1'b1;
    c.waddr = A_CTRL;
    c.wdata = 32'(1 - ctrl_model);
    c.wstrb = 4'hF;
    transfer_with_reset(kind, phase, k, c, res);
    cycles(4);
    expect_reg(A_CTRL, 32'(ctrl_model));
    check_status();
    if (errors != errors_before)
      $display("  in the CTRL write taken at edge %0d, queued %0d clk cycles after the pins of %s fell in clk cycle %0d of axi_clk",
               res.w_edge, k, reset_name(kind), phase + 1);
  endtask

  // A read of STATUS with link A's window active: the value from before the core reset acts, or the one after
  static task read_with_reset(input int kind, input int phase, input int k, input int tag);
    axi_cmd_t c;
    axi_result_t res;
    logic [31:0] after;
    write_reg(A_CTRL, 32'h1);
    core_reset(CORE_RESET_MIN, 0.5);
    cycles(4);
    send(LINK_A, small_write(tag, 8 * (tag % 40), 8 * (tag % 40) + 1, 230, 230));
    wait_idle(LINK_A);
    cycles(40);
    expect_reg(A_STATUS, STATUS_ACTIVE);
    c = '0;
    c.read = 1'b1;
    c.raddr = A_STATUS;
    transfer_with_reset(kind, phase, k, c, res);
    after = STATUS_ACTIVE;
    if (kind != RESET_REGS && res.r_edge >= core_fall_edge + 3)
      after = 32'h0001_0003;
    status_reads[res.aborted ? 2 : (after == STATUS_ACTIVE ? 0 : 1)]++;
    if (kind != RESET_CORE && res.aborted)
      ;
    else if (res.aborted || res.rdata !== after)
      fail($sformatf("STATUS read queued %0d clk cycles after the pins of %s fell: %s %08h at edge %0d, expected %08h",
                     k, reset_name(kind), res.aborted ? "lost" : "returned", res.rdata, res.r_edge, after));
    cycles(4);
    check_status();
  endtask

  // BURST AT THE CORE RESET'S FIRST EDGE
  // Link L puts the header of a memory write of row 0 on offer in the cycle before the core reset first acts,
  // while the panel is in mid-row. The word must wait through the reset, open the burst at the first edge at
  // which the ready shows the core out of reset, and row 0 must then scan out the burst.
  static task burst_at_reset_edge(input int L, input real fraction, input int tag);
    int first;
    int base;
    int taken;
    int valid_resets;
    int wrong;
    int errors_before;
    string name;
    errors_before = errors;
    name = $sformatf("link %s burst on offer before the core reset's first edge, pin %0.2f of a cycle after an edge",
                     L ? "B" : "A", fraction);
    if (test_mode_r)
      name = {name, " in test mode"};

    // the panel in mid-row
    if (!pn_enable)
      start_panel(340, 16);
    wait_row_request(pn_next_row);
    cycles(100);

    // the pin falls before edge cyc + 1, and the host puts the header out at the edge before the first acting one
    host_enable[L] = 1'b0;
    host_steady[L] = 1'b1;
    send(L, memory_write(CMD_WRITE, rect_pixels(tag, 0, COLS - 1, 0, 0)));
    base = host_words[L];
    valid_resets = pn_valid_resets;
    first = cyc + (test_mode_r ? 1 : 3);
    fork
      core_reset(CORE_RESET_MIN, fraction);
      begin
        wait_edge(first - 1);
        host_enable[L] = 1'b1;
        wait_edge(first);
        if (cyc != first || drv_valid[L] !== 1'b1 || drv_first[L] !== 1'b1 || host_words[L] != base)
          fail($sformatf("testbench sequence: %s: the header was not on offer before edge %0d", name, first));
      end
    join
    if (core_first_edge() != first)
      fail($sformatf("testbench sequence: %s: the core reset first acted at edge %0d, not %0d", name,
                     core_first_edge(), first));
    if (pn_valid_resets == valid_resets)
      fail($sformatf("testbench sequence: %s: pix_valid was low at the edge before %0d", name, first));

    // the header waits for the ready, and the rest of the burst follows it
    while (host_words[L] == base)
      @(negedge clk);
    taken = accept_edge[L];
    if (taken != core_ready_edge())
      fail($sformatf("%s: the header was taken at edge %0d, the ready shows the core out of reset from edge %0d",
                     name, taken, core_ready_edge()));
    wait_idle(L);
    host_steady[L] = 1'b0;
    cycles(BLANK_SURE + 16);
    for (int c = 0; c < COLS; c += 106)
      expect_writer(c, 0, L, taken, name);

    // row 0 as scanned
    wait_row_request(0);
    wait_row_done(0);
    wrong = 0;
    for (int c = 0; c < COLS; c++)
      if (pn_pixels[c] !== expand(pattern(tag, c, 0)))
        wrong++;
    if (wrong != 0)
      fail($sformatf("%s: row 0 scans out %0d pixels that the burst did not write", name, wrong));
    if (errors != errors_before)
      $display("  in the case of %s", name);
  endtask

  // FIRST FRAME AFTER THE RESETS
  // After both resets CTRL is written with PRIO 0 and its other fields as they reset, and a core reset alone
  // loads it. Both links then write a frame over the same rows, a word every cycle from the same edge, and
  // the panel requests row 0 at the least te high time for two writers at the narrowest guard, with link A's
  // first pixel word two edges after the start. Every pixel of the first frame must show the new image.
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam int          TE_HIGH_MIN = 342;

  static task frame_after_resets(input int tag);
    logic [31:0] ctrl;
    logic [1:0] resp;
    int start;
    int row0_edge;
    int old_pixels;
    int old_row;
    int old_col;
    logic [23:0] value;
    if (pn_enable) begin
      pn_enable = 1'b0;
      while (pn_row_active)
        @(negedge clk);
    end
    both_resets(CORE_RESET_MIN, REGS_RESET_MIN, 0.45, 0);
    cycles(4);
    axi_read(A_CTRL, ctrl, resp);
    if (ctrl !== CTRL_RESET || resp !== 2'b00)
      fail($sformatf("first frame: CTRL reads %08h after both resets, expected %08h", ctrl, CTRL_RESET));
    expect_reg(A_STATUS, STATUS_DEFAULT);
    write_reg(A_CTRL, ctrl & ~32'h1);
    core_reset(CORE_RESET_MIN, 0.5);
    cycles(4);
    check_status();

    // both hosts from the same edge, the panel at a line every 400 cycles
    settle = 8 * 400 + 512;
    pn_period = 400;
    for (int L = 0; L < 2; L++) begin
      host_enable[L] = 1'b0;
      for (int k = 0; k < 3; k++)
        send(L, memory_write(k == 0 ? CMD_WRITE : CMD_CONTINUE,
                             rect_pixels(tag + L, 0, COLS - 1, 80 * k, 80 * k + 79)));
    end
    first_pixel_edge[LINK_A] = NEVER;
    start = cyc;
    pn_row0_at = start + TE_HIGH_MIN;
    pn_enable = 1'b1;
    host_enable[LINK_A] = 1'b1;
    host_enable[LINK_B] = 1'b1;
    wait_row_request(0);
    row0_edge = pn_req_edge;
    if (first_pixel_edge[LINK_A] != start + 2 || row0_edge != start + TE_HIGH_MIN)
      fail($sformatf("testbench sequence: first frame: hosts from edge %0d, link A's first pixel word at %0d, row 0 requested at %0d",
                     start, first_pixel_edge[LINK_A], row0_edge));

    // every pixel of the frame against the two new images
    old_pixels = 0;
    old_row = -1;
    old_col = -1;
    for (int r = 0; r < ROWS; r++) begin
      wait_row_done(r);
      for (int c = 0; c < COLS; c++) begin
        value = pn_pixels[c];
        if (value !== expand(pattern(tag, c, r)) && value !== expand(pattern(tag + 1, c, r))) begin
          if (old_pixels == 0) begin
            old_row = r;
            old_col = c;
          end
          old_pixels++;
        end
      end
    end
    $display("first frame after the resets: row 0 requested %0d cycles after the hosts started, %0d of %0d pixels new",
             row0_edge - start, PIXELS - old_pixels, PIXELS);
    if (old_pixels != 0)
      fail($sformatf("first frame after the resets: %0d of %0d pixels do not show the new image, the first at row %0d column %0d",
                     old_pixels, PIXELS, old_row, old_col));
    wait_links();
    pn_enable = 1'b0;
    while (pn_row_active)
      @(negedge clk);
    expect_reg(A_CTRL, ctrl & ~32'h1);

    // CTRL back to its reset value for the cases that follow
    write_reg(A_CTRL, ctrl);
    core_reset(CORE_RESET_MIN, 0.5);
    cycles(4);
    settle = 8 * 340 + 512;
    pn_period = 340;
  endtask

  static task test_resets();
    byte_q b;
    byte_q pay;
    axi_cmd_t c;
    axi_result_t res;
    logic [31:0] d;
    logic [1:0] r;
    int base;
    settle = 8 * 340 + 512;
    pn_period = 340;
    power_up(1);
    expect_reset_values();

    // frame buffer content for the rest
    prefill(1, 2, 120);

    // each reset kind in each activity, at both phases of axi_clk
    for (int at = 0; at < 5; at++)
      for (int kind = 0; kind < 3; kind++)
        for (int phase = 0; phase < 2; phase++)
          reset_case(kind, at, phase, 3000 + 10 * (6 * at + 2 * kind + phase));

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
    core_reset(CORE_RESET_MIN, 0.35);
    wait_links();
    host_hold[LINK_A] = 1'b0;
    quiet_links();
    check_windows();
    check_counters();
    send(LINK_A, small_write(90, 200, 203, 60, 60));
    wait_links();

    // each domain alone, in mid-traffic on both links, with the panel scanning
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
        core_reset(CORE_RESET_MIN, 0.45);
      end
    join
    cycles(4);
    check_windows();
    check_counters();
    expect_reg(A_CTRL, 32'(ctrl_model));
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
        axi_reset(REGS_RESET_MIN, 0.2);
      end
    join
    expect_reg(A_CTRL, 32'(ctrl_model));
    quiet_links();
    check_counters();
    wait_row_request(100);
    cycles(20);
    check_status();
    wait_frames(1);

    // A burst's header on offer as the core reset first acts, with pix_valid high into it. With PRIO 1 the
    // model would leave open whether link A's burst just before still protects row 0 from link B's, so the
    // resets load PRIO 0.
    write_reg(A_CTRL, 32'h0);
    for (int k = 0; k < 4; k++)
      burst_at_reset_edge(k % 2, 0.1 + 0.25 * k, 3600 + 10 * k);
    pn_enable = 1'b0;
    while (pn_row_active)
      @(negedge clk);
    write_reg(A_CTRL, 32'h1);
    core_reset(CORE_RESET_MIN, 0.5);
    cycles(4);

    // resets in the clk cycles around a transfer between the clocks. The writes reach past the core reset's
    // last edge, where the copies stop loading CTRL.
    for (int phase = 0; phase < 2; phase++)
      for (int kind = 0; kind < 3; kind++) begin
        for (int k = -3; k <= 7; k++)
          write_with_reset(kind, phase, k);
        for (int k = -3; k <= 3; k++)
          read_with_reset(kind, phase, k, 3330 + 21 * phase + 7 * kind + k);
      end
    $display("STATUS reads across a reset: %0d before the core reset acted, %0d after, %0d lost", status_reads[0],
             status_reads[1], status_reads[2]);
    if (status_reads[0] == 0 || status_reads[1] == 0 || status_reads[2] == 0)
      fail("testbench sequence: the STATUS reads across a reset missed an outcome");

    // in test mode the reset pins act without the synchronizers
    write_reg(A_CTRL, 32'h0);
    test_mode_r = 1'b1;
    cycles(4);
    burst_at_reset_edge(LINK_A, 0.3, 3640);
    burst_at_reset_edge(LINK_B, 0.7, 3650);
    pn_enable = 1'b0;
    while (pn_row_active)
      @(negedge clk);
    send(LINK_A, window_bytes(16, 31, 4, 5));
    wait_links();
    cycles(20);
    both_resets(3, 3, 0.4, 0);
    cycles(4);
    test_mode_r = 1'b0;
    cycles(4);
    expect_reset_values();

    // the first frame after both resets
    frame_after_resets(3700);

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
    core_reset(CORE_RESET_MIN, 0.1 + 0.8 * ((n * 37) % 100) / 100.0);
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
      // whole and partial words alternate by row, and by ten rows, so every bank takes both kinds
      w = (s + s / 10) % 2;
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
