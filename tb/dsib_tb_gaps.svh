  // VERTICAL BLANKING SHORT BY A FEW WORDS
  // A word of the rows that the guard holds at row 0 lands in time if link A takes its last pixel at least
  // LAND_LEAD cycles before the edge that takes the row 0 line request. Up to QUEUE_WORDS late words wait in
  // their bank's queue while link A goes on, so only they show the old image. One more fills the packer's
  // output register, link A stops, and the rows after them are written behind the scan.
  localparam int LAND_LEAD   = 8;
  localparam int QUEUE_WORDS = 3;

  // edge at which link A took the last pixel of word w of row r, from the frame model's latest record
  static function int word_taken(input int r, input int w, input int tag);
    int p;
    int k;
    int t;
    t = -1;
    for (int c = 4 * w; c < 4 * w + 4; c++) begin
      p = r * COLS + c;
      k = h_count[p] - 1;
      if (k < 0 || h_link[p][k] != LINK_A || h_value[p][k] !== pattern(tag, c, r))
        return NEVER;
      if (h_time[p][k] > t)
        t = h_time[p][k];
    end
    return t;
  endfunction

  static task stop_scan();
    pn_enable = 1'b0;
    while (pn_row_active)
      @(negedge clk);
  endtask

  // Link A writes rows 0 to guard + 5 after a core reset, and row 0 is requested short cycles before the
  // lone writer's minimum, 160 x (guard + 2) + LAND_LEAD + h.
  static task blanking_words(input int guard, input int short, input int late_wanted, input int tag);
    int rows;
    int start;
    int h;
    int request;
    int late;
    bit old_word[COLS / 4];
    int t;
    int first_late;
    int mismatches;
    logic [23:0] want;
    string when;
    rows = guard + 6;
    when = $sformatf("GUARD %0d, row 0 requested %0d cycles before the lone writer's minimum", guard, short);
    stop_scan();
    core_reset(6, 0.3);
    cycles(4);
    host_enable[LINK_A] = 1'b0;
    send(LINK_A, window_bytes(0, COLS - 1, 0, rows - 1));
    send(LINK_A, memory_write(CMD_WRITE, rect_pixels(tag, 0, COLS - 1, 0, rows - 1)));
    first_pixel_edge[LINK_A] = NEVER;
    start = cyc;
    host_enable[LINK_A] = 1'b1;
    while (first_pixel_edge[LINK_A] == NEVER)
      @(negedge clk);
    h = first_pixel_edge[LINK_A] - start;
    request = start + 160 * (guard + 2) + LAND_LEAD + h - short;
    start_panel(340, request - cyc);
    wait_row_request(0);
    if (pn_req_edge != request)
      fail($sformatf("%s: testbench sequence, row 0 requested at edge %0d, wanted %0d", when, pn_req_edge, request));

    // Each row against the expected frame, from the edges at which link A took each word. The late words
    // all lie in the rows that the guard holds, which are scanned first.
    late = 0;
    first_late = COLS;
    for (int r = 0; r < rows; r++) begin
      wait_row_done(r);
      for (int w = 0; w < COLS / 4; w++) begin
        if (r > guard + 1) begin
          old_word[w] = late > QUEUE_WORDS;
          continue;
        end
        t = word_taken(r, w, tag);
        if (t == NEVER)
          fail($sformatf("%s: testbench sequence, word %0d of row %0d has no record of link A", when, w, r));
        old_word[w] = t + LAND_LEAD > request;
        if (old_word[w]) begin
          late++;
          if (4 * w < first_late)
            first_late = 4 * w;
        end
      end
      if (r == guard + 1 && late != late_wanted)
        fail($sformatf("%s: testbench sequence, %0d words late, wanted %0d", when, late, late_wanted));
      mismatches = 0;
      for (int c = 0; c < COLS; c++) begin
        want = expand(pattern(old_word[c / 4] ? shown[r] : tag, c, r));
        if (pn_pixels[c] !== want) begin
          mismatches++;
          if (mismatches <= 2)
            fail($sformatf("%s: row %0d column %0d shows %06h, expected the %s image %06h", when, r, c,
                           pn_pixels[c], old_word[c / 4] ? "old" : "new", want));
        end
      end
    end
    $display("%s: h %0d, %0d words of row %0d late (new to column %0d), rows below %s", when, h, late, guard + 1,
             first_late - 1, late > QUEUE_WORDS ? "old" : "new");

    // the late words land once the scan has passed their row: a new frame shows every new row
    wait_idle(LINK_A);
    while (pn_row != rows)
      @(negedge clk);
    cycles(40);
    stop_scan();
    core_reset(6, 0.3);
    cycles(4);
    start_panel(340, 8);
    for (int r = 0; r < rows; r++) begin
      wait_row_done(r);
      for (int c = 0; c < COLS; c++)
        if (pn_pixels[c] !== expand(pattern(tag, c, r))) begin
          fail($sformatf("%s: the next frame's row %0d column %0d shows %06h, expected the new image", when, r, c,
                         pn_pixels[c]));
          break;
        end
      shown[r] = tag;
    end
    stop_scan();
  endtask

  static task blanking_word_cases(input int guard, input int tag);
    blanking_words(guard, 1, 1, tag);
    blanking_words(guard, 4, 2, tag + 1);
    blanking_words(guard, 5, 3, tag + 2);
    blanking_words(guard, 8, 4, tag + 3);
  endtask

  // LINK B: SHORT PACKETS RIGHT AFTER WINDOW COMMANDS
  // A column or page command of 11 bytes moves the next packet up by three lanes, so short packets follow
  // window commands in lanes 3, 2 and 1 before the memory write. Their data bytes read as a word count
  // below 5, which a parser that took them as long would report as a short window command.
  static function byte_q window_then_short(input byte unsigned cmd, input int start, input int stop,
                                           input int kind);
    /*verilator no_inline_task*/
    byte_q q;
    q = window_command(cmd, start, stop);
    case (kind)
      0:       return join_bytes(q, short_packet(DT_DCS_SHORT_0, 8'h00, 8'h00));
      1:       return join_bytes(q, short_packet(DT_DCS_SHORT_1, 8'h04, 8'h00));
      default: return join_bytes(q, short_packet(8'h03, 8'h02, 8'h00));
    endcase
  endfunction

  // From blanking after a core reset, so that no row is guarded and every word lands before the scan.
  static task short_after_window(input int tag);
    byte_q b;
    core_reset(6, 0.3);
    cycles(4);
    b = join_bytes(window_then_short(CMD_CASET, 100, 107, 0), window_then_short(CMD_PASET, 12, 13, 1));
    b = join_bytes(b, window_then_short(CMD_CASET, 100, 107, 2));
    send(LINK_B, join_bytes(b, memory_write(CMD_WRITE, rect_pixels(tag, 100, 107, 12, 13))));
    b = join_bytes(window_then_short(CMD_PASET, 14, 15, 1), window_then_short(CMD_CASET, 200, 203, 2));
    b = join_bytes(b, window_then_short(CMD_PASET, 14, 15, 0));
    send(LINK_B, join_bytes(b, memory_write(CMD_WRITE, rect_pixels(tag + 1, 200, 203, 14, 15))));
    wait_idle(LINK_B);
    cycles(BLANK_SURE + 16);
    check_windows();
    check_counters();

    // the rows written, scanned from row 0
    start_panel(340, 8);
    for (int r = 0; r <= 15; r++) begin
      wait_row_done(r);
      for (int c = 0; c < COLS; c++)
        if ((r == 12 || r == 13) && c >= 100 && c <= 107 && pn_pixels[c] !== expand(pattern(tag, c, r)) ||
            (r == 14 || r == 15) && c >= 200 && c <= 203 && pn_pixels[c] !== expand(pattern(tag + 1, c, r)))
          fail($sformatf("link B after short packets: row %0d column %0d shows %06h", r, c, pn_pixels[c]));
    end
    stop_scan();
  endtask

  // Each case names itself, so that a run on a faulty copy shows which case failed first.
  static task gap_cases();
    $display("case blanking short by words");
    stop_scan();
    write_reg(A_CTRL, 32'h1);
    blanking_word_cases(0, 90);
    if (ctrl_fields(32'h30) != 0) begin
      write_reg(A_CTRL, 32'h31);
      blanking_word_cases(3, 94);
      write_reg(A_CTRL, 32'h1);
    end
    $display("case short packets after window commands");
    short_after_window(98);
    check_counters();
    check_windows();
    core_reset(6, 0.3);
    cycles(4);
    start_panel(340, 16);
  endtask
