// Self-checking unit testbench of one bank controller with the kit's SRAM model.
module bank_ctrl_tb
  import dsib_pkg::*;
#(
  parameter int BANK = 0
);

  localparam int LINK_A     = 0;
  localparam int LINK_B     = 1;
  localparam int LANE_W     = DATA_W / LANES;
  localparam int LAST_ROW   = PANEL_ROWS - 1;
  localparam int DRAIN_WAIT = 2000;

  typedef struct {
    int               row;
    int               cword;
    logic [LANES-1:0] mask;
    logic [DATA_W-1:0] data;
    int               seq;
  } word_t;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #5.5555 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic               a_valid = 1'b0;
  logic [BANK_W-1:0]  a_bank = '0;
  logic [ROW_W-1:0]   a_row = '0;
  logic [CWORD_W-1:0] a_cword = '0;
  logic [LANES-1:0]   a_mask = '0;
  logic [DATA_W-1:0]  a_data = '0;
  logic               a_full;
  logic               b_valid = 1'b0;
  logic [BANK_W-1:0]  b_bank = '0;
  logic [ROW_W-1:0]   b_row = '0;
  logic [CWORD_W-1:0] b_cword = '0;
  logic [LANES-1:0]   b_mask = '0;
  logic [DATA_W-1:0]  b_data = '0;
  logic               b_full;
  logic               prot_active = 1'b0;
  logic [COL_W-1:0]   prot_sc = '0;
  logic [COL_W-1:0]   prot_ec = '0;
  logic [ROW_W-1:0]   prot_sp = '0;
  logic [ROW_W-1:0]   prot_ep = '0;
  logic               scan_active = 1'b0;
  logic [ROW_W-1:0]   scan_row = '0;
  logic               scan_rd_valid = 1'b0;
  logic [BANK_W-1:0]  scan_rd_bank = '0;
  logic [ADDR_W-1:0]  scan_rd_addr = '0;
  logic               rd_valid;
  logic [DATA_W-1:0]  rd_data;

  bank_ctrl #(
    .BANK_INDEX(BANK)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .a_valid      (a_valid),
    .a_bank       (a_bank),
    .a_row        (a_row),
    .a_cword      (a_cword),
    .a_mask       (a_mask),
    .a_data       (a_data),
    .a_full       (a_full),
    .b_valid      (b_valid),
    .b_bank       (b_bank),
    .b_row        (b_row),
    .b_cword      (b_cword),
    .b_mask       (b_mask),
    .b_data       (b_data),
    .b_full       (b_full),
    .prot_active  (prot_active),
    .prot_sc      (prot_sc),
    .prot_ec      (prot_ec),
    .prot_sp      (prot_sp),
    .prot_ep      (prot_ep),
    .scan_active  (scan_active),
    .scan_row     (scan_row),
    .scan_rd_valid(scan_rd_valid),
    .scan_rd_bank (scan_rd_bank),
    .scan_rd_addr (scan_rd_addr),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data)
  );

  // SPECIFICATION HELPERS
  int errors = 0;

  function automatic int bank_row(int block);
    return BANK + 10 * block;
  endfunction

  function automatic int word_address(int row, int cword);
    return (row / 10) * WORDS_PER_ROW + cword;
  endfunction

  function automatic logic [LANE_W-1:0] lane_tag(int link, int seq, int lane);
    return {link[0], seq[12:0], lane[1:0]};
  endfunction

  function automatic logic [DATA_W-1:0] word_tag(int link, int seq);
    logic [DATA_W-1:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      data[lane*LANE_W +: LANE_W] = lane_tag(link, seq, lane);
    end
    return data;
  endfunction

  function automatic logic write_guarded(int row);
    if (!scan_active) begin
      return 1'b0;
    end
    return (row == scan_row) || (scan_row != LAST_ROW && row == scan_row + 1);
  endfunction

  function automatic logic read_guarded(int row);
    if (!scan_active) begin
      return 1'b0;
    end
    return (row >= scan_row) && (row <= scan_row + 2);
  endfunction

  function automatic logic [LANES-1:0] dropped_lanes(int row, int cword);
    logic [LANES-1:0] lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      int column = 4 * cword + lane;
      lanes[lane] = prot_active && row >= prot_sp && row <= prot_ep && column >= prot_sc && column <= prot_ec;
    end
    return lanes;
  endfunction

  function automatic logic [DATA_W-1:0] merge_lanes(logic [DATA_W-1:0] old, logic [DATA_W-1:0] data,
                                                    logic [LANES-1:0] lanes);
    logic [DATA_W-1:0] merged = old;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        merged[lane*LANE_W +: LANE_W] = data[lane*LANE_W +: LANE_W];
      end
    end
    return merged;
  endfunction

  // LINK DRIVERS
  // Each link presents one word at a time, held until the bank takes it, as
  // the window generator does. Taken words join the expected queue of the link.
  word_t send_queue [2][$];
  word_t expected   [2][$];
  int    sequence_number [2] = '{1, 1};
  word_t presented  [2];
  logic  presenting [2] = '{1'b0, 1'b0};
  int    taken_cycle [2][$];

  task automatic send(int link, int row, int cword, logic [LANES-1:0] mask);
    word_t word;
    word.row   = row;
    word.cword = cword;
    word.mask  = mask;
    word.seq   = sequence_number[link];
    word.data  = word_tag(link, word.seq);
    sequence_number[link]++;
    send_queue[link].push_back(word);
  endtask

  always @(posedge clk) begin
    for (int link = 0; link < 2; link++) begin
      logic full;
      full = (link == LINK_A) ? a_full : b_full;
      if (!rst_n) begin
        presenting[link] = 1'b0;
        send_queue[link].delete();
      end
      if (presenting[link] && rst_n && !full) begin
        expected[link].push_back(presented[link]);
        taken_cycle[link].push_back(cycle);
        presenting[link] = 1'b0;
      end
      if (!presenting[link] && send_queue[link].size() > 0 && rst_n) begin
        presented[link]  = send_queue[link].pop_front();
        presenting[link] = 1'b1;
      end
    end
    a_valid <= presenting[LINK_A];
    a_bank  <= BANK_W'(BANK);
    a_row   <= ROW_W'(presented[LINK_A].row);
    a_cword <= CWORD_W'(presented[LINK_A].cword);
    a_mask  <= presented[LINK_A].mask;
    a_data  <= presented[LINK_A].data;
    b_valid <= presenting[LINK_B];
    b_bank  <= BANK_W'(BANK);
    b_row   <= ROW_W'(presented[LINK_B].row);
    b_cword <= CWORD_W'(presented[LINK_B].cword);
    b_mask  <= presented[LINK_B].mask;
    b_data  <= presented[LINK_B].data;
  end

  // STIMULUS TIMING
  // Stimulus changes one time step after a clock edge, so it never races the
  // drivers and monitor that run on the edge.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  // Returns inside the cycle in which a merge read is granted.
  task automatic wait_merge_read();
    step();
    while (dut.merge_start !== 1'b1) begin
      step();
    end
  endtask

  // SCAN DRIVER
  int scan_requests [$];
  int scan_request_address [$];

  task automatic scan_request(int row, int address, logic active);
    scan_active   = active;
    scan_row      = ROW_W'(row);
    scan_rd_valid = (row % 10 == BANK);
    scan_rd_bank  = BANK_W'(row % 10);
    scan_rd_addr  = ADDR_W'(address);
    step();
    scan_rd_valid = 1'b0;
  endtask

  task automatic line_request(int row);
    step();
    scan_request(row, word_address(row, 0), 1'b1);
  endtask

  task automatic frame_end();
    step();
    scan_active = 1'b0;
  endtask

  task automatic scan_read(int address);
    step();
    scan_rd_valid = 1'b1;
    scan_rd_bank  = BANK_W'(BANK);
    scan_rd_addr  = ADDR_W'(address);
    step();
    scan_rd_valid = 1'b0;
  endtask

  // MONITOR
  // Every SRAM access is checked against the specification in the cycle it
  // is granted, and the shadow copy follows the frame buffer.
  logic [DATA_W-1:0] shadow [int];
  logic [DATA_W-1:0] scan_expect [$];
  int               scan_latency [$];
  int               last_merge_start = -100;
  int               writebacks = 0;
  int               merges = 0;
  int               retires = 0;
  int               writeback_cycle = -100;
  int               max_scan_latency = 0;
  int               landed_cycle [2][$];
  int               reset_cycles = 0;

  function automatic logic [DATA_W-1:0] shadow_word(int address);
    return shadow.exists(address) ? shadow[address] : 'x;
  endfunction

  always @(posedge clk) begin
    logic              access;
    logic              write;
    logic              read;
    int                address;
    logic [DATA_W-1:0] din;
    logic              pops [2];
    int                writer;
    logic              request;

    access  = dut.u_sram.men;
    write   = dut.u_sram.wen;
    read    = dut.u_sram.ren;
    address = int'(dut.u_sram.addr);
    din     = dut.u_sram.din;
    pops[LINK_A] = dut.a_pop;
    pops[LINK_B] = dut.b_pop;
    request = scan_rd_valid && scan_rd_bank == BANK_W'(BANK);

    if (!rst_n) begin
      reset_cycles++;
      if (access) begin
        $error("cycle %0d: SRAM access while in reset", cycle);
        errors++;
      end
      if (reset_cycles > 1 && (!a_full || !b_full)) begin
        $error("cycle %0d: queue takes words while in reset", cycle);
        errors++;
      end
      expected[LINK_A].delete();
      expected[LINK_B].delete();
      taken_cycle[LINK_A].delete();
      taken_cycle[LINK_B].delete();
      scan_requests.delete();
      scan_request_address.delete();
      scan_expect.delete();
      scan_latency.delete();
    end else begin
      reset_cycles = 0;
      if (write && read) begin
        $error("cycle %0d: read and write enables together", cycle);
        errors++;
      end

      // WRITES AND RETIRES
      writer = -1;
      for (int link = 0; link < 2; link++) begin
        if (pops[link]) begin
          word_t            word;
          logic [LANES-1:0] lanes;
          if (expected[link].size() == 0) begin
            $error("cycle %0d: link %0d pops an empty queue", cycle, link);
            errors++;
            continue;
          end
          word  = expected[link].pop_front();
          void'(taken_cycle[link].pop_front());
          lanes = word.mask & ((link == LINK_B) ? ~dropped_lanes(word.row, word.cword) : '1);
          if (lanes == '0) begin
            retires++;
            if (link != LINK_B) begin
              $error("cycle %0d: link A word retired", cycle);
              errors++;
            end
            if (dut.merge_busy && dut.merge_link_b && !dut.merge_due) begin
              $error("cycle %0d: link B head retired during its merge", cycle);
              errors++;
            end
            if (dut.merge_due && dut.merge_link_b && write) begin
              writer = link;
              landed_cycle[link].push_back(cycle);
              if (din !== shadow_word(address)) begin
                $error("cycle %0d: emptied write-back changes word %0d", cycle, address);
                errors++;
              end
            end
            continue;
          end
          if (!write || !access) begin
            $error("cycle %0d: link %0d word popped without a write", cycle, link);
            errors++;
            continue;
          end
          if (writer != -1) begin
            $error("cycle %0d: two writes in one cycle", cycle);
            errors++;
          end
          writer = link;
          landed_cycle[link].push_back(cycle);
          if (address != word_address(word.row, word.cword)) begin
            $error("cycle %0d: link %0d seq %0d written to word %0d, expected %0d",
                   cycle, link, word.seq, address, word_address(word.row, word.cword));
            errors++;
          end
          if (write_guarded(word.row)) begin
            $error("cycle %0d: link %0d seq %0d lands in guarded row %0d (scan row %0d)",
                   cycle, link, word.seq, word.row, scan_row);
            errors++;
          end
          if (din !== merge_lanes(shadow_word(address), word.data, lanes)) begin
            $error("cycle %0d: link %0d seq %0d writes %h, expected %h", cycle, link, word.seq,
                   din, merge_lanes(shadow_word(address), word.data, lanes));
            errors++;
          end
          if (lanes != '1) begin
            writebacks++;
            writeback_cycle = cycle;
          end
        end
      end
      if (write && writer == -1) begin
        $error("cycle %0d: write to word %0d with no queue pop", cycle, address);
        errors++;
      end
      if (write) begin
        shadow[address] = din;
      end

      // MERGE READS
      if (dut.merge_start) begin
        word_t word;
        int    link;
        link = dut.merge_start_b ? LINK_B : LINK_A;
        merges++;
        if (cycle - last_merge_start < 3) begin
          $error("cycle %0d: merge read %0d cycles after the last one", cycle, cycle - last_merge_start);
          errors++;
        end
        last_merge_start = cycle;
        if (!read || write || !access) begin
          $error("cycle %0d: merge start without a read", cycle);
          errors++;
        end
        if (expected[link].size() == 0) begin
          $error("cycle %0d: merge of an empty queue", cycle);
          errors++;
        end else begin
          word = expected[link][0];
          if (address != word_address(word.row, word.cword)) begin
            $error("cycle %0d: merge read of word %0d, head is word %0d", cycle, address,
                   word_address(word.row, word.cword));
            errors++;
          end
          if (read_guarded(word.row)) begin
            $error("cycle %0d: merge read of guarded row %0d (scan row %0d)", cycle, word.row, scan_row);
            errors++;
          end
        end
      end

      // SCAN READS
      if (request) begin
        scan_requests.push_back(cycle);
        scan_request_address.push_back(int'(scan_rd_addr));
      end
      if (dut.scan_read) begin
        int requested;
        int requested_address;
        if (scan_requests.size() == 0) begin
          $error("cycle %0d: scan read with no request", cycle);
          errors++;
        end else begin
          requested = scan_requests.pop_front();
          requested_address = scan_request_address.pop_front();
          if (!read || write || address != requested_address) begin
            $error("cycle %0d: scan read of word %0d not on the SRAM pins", cycle, requested_address);
            errors++;
          end
          if (cycle != requested && !(cycle == requested + 1 && writeback_cycle == requested)) begin
            $error("cycle %0d: scan read requested in cycle %0d granted late", cycle, requested);
            errors++;
          end
          scan_expect.push_back(shadow_word(address));
          scan_latency.push_back(cycle - requested + 2);
        end
      end
      if (rd_valid) begin
        int latency;
        if (scan_expect.size() == 0) begin
          $error("cycle %0d: rd_valid with no scan read", cycle);
          errors++;
        end else begin
          logic [DATA_W-1:0] value;
          value   = scan_expect.pop_front();
          latency = scan_latency.pop_front();
          if (latency > max_scan_latency) begin
            max_scan_latency = latency;
          end
          if (rd_data !== value) begin
            $error("cycle %0d: scan read returns %h, frame buffer holds %h", cycle, rd_data, value);
            errors++;
          end
        end
      end

      // QUEUE LIMIT
      if (dut.u_queue_a.count > WRITE_QUEUE_DEPTH || dut.u_queue_b.count > WRITE_QUEUE_DEPTH) begin
        $error("cycle %0d: queue overflow", cycle);
        errors++;
      end
    end
  end

  // MACRO OUTPUT HOLD AND READ REGISTER
  // Sampled at the falling edge, because the read register is clocked by the
  // gate's output and would race a monitor on the rising edge of clk. The
  // macro's pins seen here are the ones it samples at the next rising edge.
  logic [DATA_W-1:0] last_dout;
  logic              dout_known = 1'b0;
  logic              read_seen = 1'b0;
  logic              next_read = 1'b0;
  logic              next_write = 1'b0;
  logic              next_idle = 1'b0;
  int                hold_edges = 0;
  int                hold_writes = 0;
  int                hold_idles = 0;
  int                read_register_cycles = 0;

  always @(negedge clk) begin
    logic [DATA_W-1:0] dout;
    dout = dut.u_sram.u_macro.A_DOUT;

    if (dout_known) begin
      hold_edges++;
      if (next_write) begin
        hold_writes++;
      end
      if (next_idle) begin
        hold_idles++;
      end
      if (dout !== last_dout && !next_read) begin
        $error("cycle %0d: A_DOUT changed from %h to %h at an edge without a read", cycle, last_dout, dout);
        errors++;
      end
    end

    if (read_seen) begin
      read_register_cycles++;
      if (rd_data !== last_dout) begin
        $error("cycle %0d: rd_data %h, A_DOUT at the last edge %h", cycle, rd_data, last_dout);
        errors++;
      end
    end

    dout_known = dout_known || !$isunknown(dout);
    last_dout  = dout;
    next_read  = dut.u_sram.u_macro.A_MEN && dut.u_sram.u_macro.A_REN;
    next_write = dut.u_sram.u_macro.A_MEN && dut.u_sram.u_macro.A_WEN && !next_read;
    next_idle  = !dut.u_sram.u_macro.A_MEN || (!dut.u_sram.u_macro.A_WEN && !dut.u_sram.u_macro.A_REN);
    read_seen  = read_seen || (next_read && rst_n);
  end

  // CASE HELPERS
  task automatic drain(string name);
    int waited = 0;
    while ((send_queue[0].size() + send_queue[1].size() + expected[0].size() + expected[1].size() != 0
            || presenting[0] || presenting[1] || dut.merge_busy) && waited < DRAIN_WAIT) begin
      step();
      waited++;
    end
    if (waited >= DRAIN_WAIT) begin
      $error("%s: queues did not drain (A %0d, B %0d left)", name, expected[0].size(), expected[1].size());
      errors++;
    end
    wait_cycles(4);
  endtask

  task automatic expect_word(string name, int row, int cword, logic [DATA_W-1:0] value);
    int address;
    address = word_address(row, cword);
    if (shadow_word(address) !== value) begin
      $error("%s: row %0d word %0d holds %h, expected %h", name, row, cword, shadow_word(address), value);
      errors++;
    end
    scan_read(address);
  endtask

  task automatic reset_bank(int length);
    step();
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    step();
  endtask

  task automatic report(string name, int errors_before);
    if (errors == errors_before) begin
      $display("case %-28s pass", name);
    end else begin
      $display("case %-28s FAIL (%0d errors)", name, errors - errors_before);
    end
  endtask

  // Fill a word with a full write of link A, so that later merges have a
  // known background.
  task automatic background(int row, int cword);
    send(LINK_A, row, cword, 4'b1111);
  endtask

  function automatic logic [DATA_W-1:0] tag_lanes(int link, int seq, logic [LANES-1:0] lanes,
                                                  logic [DATA_W-1:0] old);
    return merge_lanes(old, word_tag(link, seq), lanes);
  endfunction

  // CASES
  task automatic case_full_writes();
    int errors_at_start = errors;
    int first_a;
    int first_b;
    first_a = sequence_number[LINK_A];
    first_b = sequence_number[LINK_B];
    for (int index = 0; index < 8; index++) begin
      send(LINK_A, bank_row(index), index * 9, 4'b1111);
      send(LINK_B, bank_row(23 - index), 79 - index, 4'b1111);
    end
    drain("full writes");
    for (int index = 0; index < 8; index++) begin
      expect_word("full writes", bank_row(index), index * 9, word_tag(LINK_A, first_a + index));
      expect_word("full writes", bank_row(23 - index), 79 - index, word_tag(LINK_B, first_b + index));
    end
    drain("full writes");
    report("full writes", errors_at_start);
  endtask

  task automatic case_address_sweep();
    int errors_at_start = errors;
    int first;
    first = sequence_number[LINK_A];
    for (int block = 0; block < 24; block++) begin
      send(LINK_A, bank_row(block), 0, 4'b1111);
      send(LINK_A, bank_row(block), 79, 4'b1111);
    end
    drain("address sweep");
    for (int block = 0; block < 24; block++) begin
      expect_word("address sweep", bank_row(block), 0, word_tag(LINK_A, first + 2 * block));
      expect_word("address sweep", bank_row(block), 79, word_tag(LINK_A, first + 2 * block + 1));
    end
    drain("address sweep");
    report("address sweep", errors_at_start);
  endtask

  task automatic case_partial_merges();
    int errors_at_start = errors;
    int seq;
    logic [DATA_W-1:0] value;
    logic [LANES-1:0] masks [4] = '{4'b0001, 4'b0110, 4'b1000, 4'b0111};
    seq = sequence_number[LINK_A];
    background(bank_row(2), 10);
    for (int index = 0; index < 4; index++) begin
      send(LINK_A, bank_row(2), 10, masks[index]);
    end
    drain("partial merges");
    value = word_tag(LINK_A, seq);
    for (int index = 0; index < 4; index++) begin
      value = tag_lanes(LINK_A, seq + 1 + index, masks[index], value);
    end
    expect_word("partial merges", bank_row(2), 10, value);
    drain("partial merges");
    report("partial merges", errors_at_start);
  endtask

  // Both links write one word with the protected window inactive. Lanes
  // that only one link writes must hold that link's value, whatever order
  // the heads were served in.
  task automatic case_both_links_one_word();
    int errors_at_start = errors;
    int a_seq;
    int b_seq;
    logic [DATA_W-1:0] value;
    logic [DATA_W-1:0] a_middle;
    logic [DATA_W-1:0] b_middle;
    background(bank_row(3), 20);
    drain("both links one word");
    value = shadow_word(word_address(bank_row(3), 20));
    a_seq = sequence_number[LINK_A];
    b_seq = sequence_number[LINK_B];
    send(LINK_A, bank_row(3), 20, 4'b0011);
    send(LINK_B, bank_row(3), 20, 4'b1100);
    drain("both links one word");
    value = tag_lanes(LINK_A, a_seq, 4'b0011, value);
    value = tag_lanes(LINK_B, b_seq, 4'b1100, value);
    expect_word("both links one word", bank_row(3), 20, value);

    a_seq = sequence_number[LINK_A];
    b_seq = sequence_number[LINK_B];
    send(LINK_A, bank_row(3), 21, 4'b1111);
    send(LINK_B, bank_row(3), 21, 4'b1111);
    send(LINK_A, bank_row(3), 21, 4'b0001);
    send(LINK_B, bank_row(3), 21, 4'b1000);
    drain("both links one word");
    value = shadow_word(word_address(bank_row(3), 21));
    a_middle = word_tag(LINK_A, a_seq);
    b_middle = word_tag(LINK_B, b_seq);
    if (value[0 +: LANE_W] !== lane_tag(LINK_A, a_seq + 1, 0)
        || value[3*LANE_W +: LANE_W] !== lane_tag(LINK_B, b_seq + 1, 3)
        || (value[LANE_W +: 2*LANE_W] !== a_middle[LANE_W +: 2*LANE_W]
            && value[LANE_W +: 2*LANE_W] !== b_middle[LANE_W +: 2*LANE_W])) begin
      $error("both links one word: word holds %h", value);
      errors++;
    end
    expect_word("both links one word", bank_row(3), 21, value);
    drain("both links one word");
    report("both links one word", errors_at_start);
  endtask

  // Scan reads every other cycle while both links stream full and partial
  // words into other rows. Writes take the free slots only.
  task automatic case_scan_during_traffic();
    int errors_at_start = errors;
    int scan_row_here;
    scan_row_here = bank_row(20);
    for (int index = 0; index < 24; index++) begin
      send(LINK_A, bank_row(index % 6), 30 + index % 5, (index % 3 == 1) ? 4'b0101 : 4'b1111);
      send(LINK_B, bank_row(6 + index % 6), 40 + index % 5, (index % 4 == 2) ? 4'b1000 : 4'b1111);
    end
    line_request(scan_row_here);
    for (int index = 1; index < 40; index++) begin
      scan_read(word_address(scan_row_here, index));
    end
    drain("scan during traffic");
    frame_end();
    report("scan during traffic", errors_at_start);
  endtask

  // Link A's window covers columns 9 to 14 of rows 4 to 5 of the bank. Link B
  // writes words 1 to 4 of those rows: word 2 loses lanes 1 to 3 and is merged,
  // word 3 loses lanes 0 to 2 and is merged, word 1 and word 4 stay whole.
  task automatic case_link_b_drop();
    int errors_at_start = errors;
    int b_seq;
    logic [DATA_W-1:0] old [5];
    for (int cword = 1; cword <= 4; cword++) begin
      background(bank_row(4), cword);
    end
    drain("link B drop");
    for (int cword = 1; cword <= 4; cword++) begin
      old[cword] = shadow_word(word_address(bank_row(4), cword));
    end
    step();
    prot_sc     = COL_W'(9);
    prot_ec     = COL_W'(14);
    prot_sp     = ROW_W'(bank_row(4));
    prot_ep     = ROW_W'(bank_row(4) + 1);
    prot_active = 1'b1;
    b_seq = sequence_number[LINK_B];
    for (int cword = 1; cword <= 4; cword++) begin
      send(LINK_B, bank_row(4), cword, 4'b1111);
    end
    send(LINK_B, bank_row(4), 2, 4'b1110);
    drain("link B drop");
    expect_word("link B drop", bank_row(4), 1, word_tag(LINK_B, b_seq));
    expect_word("link B drop", bank_row(4), 2, tag_lanes(LINK_B, b_seq + 1, 4'b0001, old[2]));
    expect_word("link B drop", bank_row(4), 3, tag_lanes(LINK_B, b_seq + 2, 4'b1000, old[3]));
    expect_word("link B drop", bank_row(4), 4, word_tag(LINK_B, b_seq + 3));
    drain("link B drop");
    if (retires == 0) begin
      $error("link B drop: the fully covered word was not retired");
      errors++;
    end
    step();
    prot_active = 1'b0;
    report("link B drop", errors_at_start);
  endtask

  // Link B's words wait behind the tear guard while link A's window becomes
  // active over them, and are dropped when the guard releases them.
  task automatic case_drop_while_waiting();
    int errors_at_start = errors;
    int b_seq;
    int row;
    logic [DATA_W-1:0] old [3];
    row = bank_row(6);
    for (int cword = 0; cword < 3; cword++) begin
      background(row, cword);
    end
    drain("drop while waiting");
    for (int cword = 0; cword < 3; cword++) begin
      old[cword] = shadow_word(word_address(row, cword));
    end
    line_request(row);
    b_seq = sequence_number[LINK_B];
    for (int cword = 0; cword < 3; cword++) begin
      send(LINK_B, row, cword, 4'b1111);
    end
    wait_cycles(20);
    if (expected[LINK_B].size() != 3) begin
      $error("drop while waiting: guard let %0d words through", 3 - expected[LINK_B].size());
      errors++;
    end
    step();
    prot_sc     = COL_W'(0);
    prot_ec     = COL_W'(5);
    prot_sp     = ROW_W'(row);
    prot_ep     = ROW_W'(row);
    prot_active = 1'b1;
    wait_cycles(3);
    line_request(row + 2);
    drain("drop while waiting");
    frame_end();
    expect_word("drop while waiting", row, 0, old[0]);
    expect_word("drop while waiting", row, 1, tag_lanes(LINK_B, b_seq + 1, 4'b1100, old[1]));
    expect_word("drop while waiting", row, 2, word_tag(LINK_B, b_seq + 2));
    drain("drop while waiting");
    step();
    prot_active = 1'b0;
    report("drop while waiting", errors_at_start);
  endtask

  // Writes of row R wait while the scan is on R - 1 or R, and merge reads of R
  // also while it is on R - 2. Link B keeps writing other rows meanwhile.
  task automatic case_guard_hold_release();
    int errors_at_start = errors;
    int row;
    int a_seq;
    int b_seq;
    row = bank_row(8);
    a_seq = sequence_number[LINK_A];
    line_request(row - 2);
    send(LINK_A, row, 5, 4'b1111);
    send(LINK_A, row, 6, 4'b0011);
    wait_cycles(12);
    if (expected[LINK_A].size() != 1) begin
      $error("guard: at scan row R - 2 the full write must land and the merge wait (%0d left)",
             expected[LINK_A].size());
      errors++;
    end
    line_request(row - 1);
    send(LINK_A, row, 7, 4'b1111);
    b_seq = sequence_number[LINK_B];
    send(LINK_B, bank_row(12), 5, 4'b1111);
    send(LINK_B, bank_row(12), 6, 4'b0001);
    wait_cycles(12);
    if (expected[LINK_A].size() != 2 || expected[LINK_B].size() != 0) begin
      $error("guard: at scan row R - 1 row R waits and other rows pass (A %0d, B %0d left)",
             expected[LINK_A].size(), expected[LINK_B].size());
      errors++;
    end
    line_request(row);
    wait_cycles(12);
    if (expected[LINK_A].size() != 2) begin
      $error("guard: row R released while scanned");
      errors++;
    end
    line_request(row + 1);
    drain("guard hold and release");
    frame_end();
    expect_word("guard hold and release", row, 5, word_tag(LINK_A, a_seq));
    expect_word("guard hold and release", row, 7, word_tag(LINK_A, a_seq + 2));
    expect_word("guard hold and release", bank_row(12), 5, word_tag(LINK_B, b_seq));
    drain("guard hold and release");
    report("guard hold and release", errors_at_start);
  endtask

  // While row 239 is scanned, row 0 is not guarded.
  task automatic case_last_row();
    int errors_at_start = errors;
    int seq;
    seq = sequence_number[LINK_A];
    line_request(LAST_ROW);
    send(LINK_A, bank_row(0), 3, 4'b1111);
    send(LINK_A, bank_row(0), 4, 4'b0010);
    send(LINK_B, bank_row(0), 5, 4'b1111);
    send(LINK_B, bank_row(23), 3, 4'b1111);
    wait_cycles(12);
    if (expected[LINK_A].size() != 0) begin
      $error("last row: row %0d held while row 239 is scanned", bank_row(0));
      errors++;
    end
    if (expected[LINK_B].size() != ((bank_row(23) == LAST_ROW) ? 1 : 0)) begin
      $error("last row: row %0d wrongly guarded while row 239 is scanned", bank_row(23));
      errors++;
    end
    frame_end();
    drain("last row");
    expect_word("last row", bank_row(0), 3, word_tag(LINK_A, seq));
    drain("last row");
    report("last row", errors_at_start);
  endtask

  // A merge read of a row 0 or 1 word in vertical blanking, then the line
  // request of row 0 just before the write-back: the write-back is cancelled
  // and the word is merged again after the scan leaves.
  task automatic case_writeback_cancel();
    int errors_at_start = errors;
    int row;
    int seq;
    int writebacks_before;
    logic [DATA_W-1:0] old;
    if (BANK > 1) begin
      $display("case %-28s runs only in banks 0 and 1", "write-back cancel");
      return;
    end
    row = BANK;
    background(row, 30);
    drain("write-back cancel");
    old = shadow_word(word_address(row, 30));
    seq = sequence_number[LINK_A];
    send(LINK_A, row, 30, 4'b0100);
    wait_merge_read();
    writebacks_before = writebacks;
    step();
    scan_request(0, 0, 1'b1);
    wait_cycles(20);
    if (writebacks != writebacks_before || expected[LINK_A].size() != 1) begin
      $error("write-back cancel: write-back landed in guarded row %0d", row);
      errors++;
    end
    line_request(2);
    drain("write-back cancel");
    frame_end();
    expect_word("write-back cancel", row, 30, tag_lanes(LINK_A, seq, 4'b0100, old));
    drain("write-back cancel");
    report("write-back cancel", errors_at_start);
  endtask

  // A scan read that arrives with a write-back due is granted one cycle later.
  task automatic case_scan_behind_writeback();
    int errors_at_start = errors;
    background(bank_row(9), 40);
    drain("scan behind write-back");
    max_scan_latency = 0;
    send(LINK_A, bank_row(9), 40, 4'b1000);
    wait_merge_read();
    wait_cycles(2);
    scan_rd_valid = 1'b1;
    scan_rd_bank  = BANK_W'(BANK);
    scan_rd_addr  = ADDR_W'(word_address(bank_row(9), 40));
    step();
    scan_rd_valid = 1'b0;
    drain("scan behind write-back");
    if (max_scan_latency != 3) begin
      $error("scan behind write-back: read latency %0d, expected 3", max_scan_latency);
      errors++;
    end
    max_scan_latency = 0;
    scan_read(word_address(bank_row(9), 40));
    drain("scan behind write-back");
    if (max_scan_latency != 2) begin
      $error("scan behind write-back: read latency %0d alone, expected 2", max_scan_latency);
      errors++;
    end
    report("scan behind write-back", errors_at_start);
  endtask

  // Reset asserted in the middle of a burst, with a scan request during it:
  // no access during reset, queued words are lost, written words stay, and
  // the queues take words from the second cycle after reset.
  task automatic case_reset_mid_traffic();
    int errors_at_start = errors;
    int seq;
    for (int index = 0; index < 16; index++) begin
      send(LINK_A, bank_row(index % 24), 50 + index % 8, (index % 3 == 0) ? 4'b0110 : 4'b1111);
      send(LINK_B, bank_row((index + 5) % 24), 60 + index % 8, (index % 4 == 0) ? 4'b0001 : 4'b1111);
    end
    wait_cycles(9);
    step();
    rst_n = 1'b0;
    step();
    scan_rd_valid = 1'b1;
    scan_rd_bank  = BANK_W'(BANK);
    scan_rd_addr  = ADDR_W'(word_address(bank_row(2), 3));
    step();
    scan_rd_valid = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    step();
    if (a_full || b_full) begin
      $error("reset: queues still full in the second cycle after reset");
      errors++;
    end
    seq = sequence_number[LINK_A];
    send(LINK_A, bank_row(1), 70, 4'b1111);
    drain("reset mid traffic");
    expect_word("reset mid traffic", bank_row(1), 70, word_tag(LINK_A, seq));
    drain("reset mid traffic");
    report("reset mid traffic", errors_at_start);
  endtask

  // MODEL COUNTEREXAMPLES
  // Link B keeps sending partial words of one word while link A has a full
  // write to it queued. Link A must land after at most one of B's merges.
  task automatic case_merge_turn();
    int errors_at_start = errors;
    int b_landed;
    landed_cycle[LINK_A].delete();
    landed_cycle[LINK_B].delete();
    background(bank_row(10), 11);
    drain("merge turn");
    landed_cycle[LINK_A].delete();
    send(LINK_B, bank_row(10), 11, 4'b0001);
    wait_merge_read();
    send(LINK_A, bank_row(10), 11, 4'b1111);
    for (int index = 0; index < 10; index++) begin
      send(LINK_B, bank_row(10), 11, LANES'(1 << (index % 4)));
    end
    drain("merge turn");
    b_landed = 0;
    foreach (landed_cycle[LINK_B][index]) begin
      if (landed_cycle[LINK_B][index] < landed_cycle[LINK_A][0]) begin
        b_landed++;
      end
    end
    if (b_landed > 1) begin
      $error("merge turn: link A waited behind %0d merges of link B", b_landed);
      errors++;
    end
    report("merge turn", errors_at_start);
  endtask

  // Link A's window becomes active between link B's merge read and its
  // write-back. The write-back must leave the covered lanes alone.
  task automatic case_drop_at_writeback();
    int errors_at_start = errors;
    int seq;
    logic [DATA_W-1:0] old;
    background(bank_row(11), 12);
    drain("drop at write-back");
    old = shadow_word(word_address(bank_row(11), 12));
    seq = sequence_number[LINK_B];
    send(LINK_B, bank_row(11), 12, 4'b0011);
    send(LINK_B, bank_row(11), 13, 4'b1111);
    wait_merge_read();
    step();
    prot_sc     = COL_W'(48);
    prot_ec     = COL_W'(48);
    prot_sp     = ROW_W'(bank_row(11));
    prot_ep     = ROW_W'(bank_row(11));
    prot_active = 1'b1;
    drain("drop at write-back");
    expect_word("drop at write-back", bank_row(11), 12, tag_lanes(LINK_B, seq, 4'b0010, old));
    expect_word("drop at write-back", bank_row(11), 13, word_tag(LINK_B, seq + 1));
    step();
    prot_active = 1'b0;
    drain("drop at write-back");
    report("drop at write-back", errors_at_start);
  endtask

  // The window covers every lane of link B's merging word before its
  // write-back. The head is not retired under the merge, and the next word
  // of link B is written whole.
  task automatic case_no_retire_in_merge();
    int errors_at_start = errors;
    int seq;
    logic [DATA_W-1:0] old;
    background(bank_row(13), 14);
    drain("no retire in merge");
    old = shadow_word(word_address(bank_row(13), 14));
    seq = sequence_number[LINK_B];
    send(LINK_B, bank_row(13), 14, 4'b0110);
    send(LINK_B, bank_row(13), 15, 4'b1111);
    wait_merge_read();
    step();
    prot_sc     = COL_W'(56);
    prot_ec     = COL_W'(59);
    prot_sp     = ROW_W'(bank_row(13));
    prot_ep     = ROW_W'(bank_row(13));
    prot_active = 1'b1;
    drain("no retire in merge");
    expect_word("no retire in merge", bank_row(13), 14, old);
    expect_word("no retire in merge", bank_row(13), 15, word_tag(LINK_B, seq + 1));
    step();
    prot_active = 1'b0;
    drain("no retire in merge");
    report("no retire in merge", errors_at_start);
  endtask

  // A full write of the merging word from the other link waits for the
  // write-back, so the merge never restores a stale lane. Each link takes
  // each role once.
  task automatic case_same_word_hold();
    int errors_at_start = errors;
    int seq;
    for (int merging = 0; merging < 2; merging++) begin
      int writing;
      writing = 1 - merging;
      background(bank_row(14), 16);
      drain("same word hold");
      send(merging, bank_row(14), 16, 4'b0001);
      step();
      seq = sequence_number[writing];
      send(writing, bank_row(14), 16, 4'b1111);
      wait_merge_read();
      step();
      if (expected[writing].size() != 1 || dut.a_pop || dut.b_pop) begin
        $error("same word hold: the full write was not waiting in the merge's second cycle");
        errors++;
      end
      drain("same word hold");
      expect_word("same word hold", bank_row(14), 16, word_tag(writing, seq));
    end
    report("same word hold", errors_at_start);
  endtask

  // A scan read of another word in the cycle after a merge read shares the
  // read register. The write-back still merges the merge read's word.
  task automatic case_read_register_shared();
    int errors_at_start = errors;
    int seq;
    logic [DATA_W-1:0] old;
    background(bank_row(15), 17);
    background(bank_row(15), 18);
    drain("read register shared");
    old = shadow_word(word_address(bank_row(15), 17));
    seq = sequence_number[LINK_A];
    send(LINK_A, bank_row(15), 17, 4'b1010);
    wait_merge_read();
    step();
    scan_rd_valid = 1'b1;
    scan_rd_bank  = BANK_W'(BANK);
    scan_rd_addr  = ADDR_W'(word_address(bank_row(15), 18));
    step();
    scan_rd_valid = 1'b0;
    drain("read register shared");
    expect_word("read register shared", bank_row(15), 17, tag_lanes(LINK_A, seq, 4'b1010, old));
    drain("read register shared");
    report("read register shared", errors_at_start);
  endtask

  // Partial words of both links to different words back to back. A new
  // merge read waits until the previous write-back has been granted.
  task automatic case_one_merge_in_flight();
    int errors_at_start = errors;
    int a_seq;
    int b_seq;
    logic [DATA_W-1:0] old [4];
    for (int cword = 0; cword < 4; cword++) begin
      background(bank_row(16), 20 + cword);
    end
    drain("one merge in flight");
    for (int cword = 0; cword < 4; cword++) begin
      old[cword] = shadow_word(word_address(bank_row(16), 20 + cword));
    end
    a_seq = sequence_number[LINK_A];
    b_seq = sequence_number[LINK_B];
    send(LINK_A, bank_row(16), 20, 4'b0001);
    send(LINK_B, bank_row(16), 21, 4'b0010);
    send(LINK_A, bank_row(16), 22, 4'b0100);
    send(LINK_B, bank_row(16), 23, 4'b1000);
    drain("one merge in flight");
    expect_word("one merge in flight", bank_row(16), 20, tag_lanes(LINK_A, a_seq, 4'b0001, old[0]));
    expect_word("one merge in flight", bank_row(16), 21, tag_lanes(LINK_B, b_seq, 4'b0010, old[1]));
    expect_word("one merge in flight", bank_row(16), 22, tag_lanes(LINK_A, a_seq + 1, 4'b0100, old[2]));
    expect_word("one merge in flight", bank_row(16), 23, tag_lanes(LINK_B, b_seq + 1, 4'b1000, old[3]));
    drain("one merge in flight");
    report("one merge in flight", errors_at_start);
  endtask

  // REVIEW CASES
  // Cycles in a row that a queue head waits with no guard holding it and no merge of its own link in
  // flight, counted as the bank model counts them.
  int head_wait [2] = '{0, 0};
  int head_wait_max [2] = '{0, 0};

  always @(posedge clk) begin
    logic valid [2];
    logic whole [2];
    logic held [2];
    logic going [2];
    valid[LINK_A] = dut.a_head_valid;
    valid[LINK_B] = dut.b_head_valid;
    whole[LINK_A] = &dut.a_head_mask;
    whole[LINK_B] = &dut.b_head_mask;
    held[LINK_A]  = whole[LINK_A] ? dut.a_write_hold : dut.a_read_hold;
    held[LINK_B]  = whole[LINK_B] ? dut.b_write_hold : dut.b_read_hold;
    going[LINK_A] = dut.a_pop || (dut.merge_start && !dut.merge_start_b) || (dut.merge_busy && !dut.merge_link_b);
    going[LINK_B] = dut.b_pop || (dut.merge_start && dut.merge_start_b) || (dut.merge_busy && dut.merge_link_b);
    for (int link = 0; link < 2; link++) begin
      if (rst_n && valid[link] && !held[link] && !going[link]) begin
        head_wait[link]++;
        if (head_wait[link] > head_wait_max[link]) begin
          head_wait_max[link] = head_wait[link];
        end
      end else begin
        head_wait[link] = 0;
      end
    end
  end

  // Link A merges one word back to back while scan reads of another row of the bank come every other
  // cycle, at both phases, and link B's whole write of that word arrives at varied delays. A scan read
  // that takes link B's preferred cycle must not pass the turn to link A.
  task automatic case_merge_turn_scan();
    int errors_at_start = errors;
    int row;
    int scan;
    int a_last;
    int longest;
    bit scanning;
    longest = 0;
    row  = bank_row(18);
    scan = bank_row(4);
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay < 6; delay++) begin
        background(row, 40);
        drain("merge turn under scan");
        landed_cycle[LINK_A].delete();
        landed_cycle[LINK_B].delete();
        head_wait_max = '{0, 0};
        scan_active = 1'b1;
        scan_row    = ROW_W'(scan);
        scanning    = 1'b1;
        fork
          begin
            int word;
            word = 0;
            wait_cycles(phase);
            while (scanning) begin
              scan_rd_valid = 1'b1;
              scan_rd_bank  = BANK_W'(BANK);
              scan_rd_addr  = ADDR_W'(word_address(scan, word % WORDS_PER_ROW));
              step();
              scan_rd_valid = 1'b0;
              step();
              word++;
            end
          end
          begin
            for (int index = 0; index < 8; index++) begin
              send(LINK_A, row, 40, LANES'(1 << (index % 4)));
            end
            wait_cycles(delay);
            send(LINK_B, row, 40, 4'b1111);
            drain("merge turn under scan");
            scanning = 1'b0;
          end
        join
        step();
        scan_active = 1'b0;
        if (landed_cycle[LINK_B].size() != 1 || landed_cycle[LINK_A].size() != 8) begin
          $error("merge turn under scan: %0d words of link A and %0d of link B landed, expected 8 and 1",
                 landed_cycle[LINK_A].size(), landed_cycle[LINK_B].size());
          errors++;
        end else begin
          a_last = landed_cycle[LINK_A][7];
          if (landed_cycle[LINK_B][0] > a_last) begin
            $error("merge turn under scan (phase %0d, delay %0d): link B landed after all of link A's merges",
                   phase, delay);
            errors++;
          end
        end
        if (head_wait_max[LINK_B] > longest) begin
          longest = head_wait_max[LINK_B];
        end
        for (int link = 0; link < 2; link++) begin
          if (head_wait_max[link] > 5) begin
            $error("merge turn under scan (phase %0d, delay %0d): link %s head waited %0d cycles, bound 5",
                   phase, delay, link == LINK_A ? "A" : "B", head_wait_max[link]);
            errors++;
          end
        end
      end
    end
    $display("merge turn under scan: link B waited at most %0d cycles", longest);
    report("merge turn under scan", errors_at_start);
  endtask

  // A merge read granted in blanking whose write-back the row 0 line request cancels, with the other link's
  // partial word of an unguarded row queued behind it. The cancel ends the merge, so the other link's merge
  // read is granted in the next cycle. Each link takes each role once.
  task automatic merge_after_cancel(string name, int last_bank, int release_row);
    int errors_at_start = errors;
    int far;
    int other;
    int seq [2];
    logic [DATA_W-1:0] old [2];
    if (BANK > last_bank) begin
      $display("case %-28s runs only in banks 0 to %0d", name, last_bank);
      return;
    end
    far = bank_row(5);
    for (int cancelled = 0; cancelled < 2; cancelled++) begin
      other = 1 - cancelled;
      background(BANK, 34);
      background(far, 35);
      drain(name);
      old[0] = shadow_word(word_address(BANK, 34));
      old[1] = shadow_word(word_address(far, 35));

      // a whole write of the other link passes the turn to the link whose merge is cancelled
      send(other, far, 36, 4'b1111);
      drain(name);
      seq[cancelled] = sequence_number[cancelled];
      seq[other] = sequence_number[other];
      send(cancelled, BANK, 34, 4'b0110);
      send(other, far, 35, 4'b1001);
      wait_merge_read();
      if (dut.merge_start_b !== cancelled[0]) begin
        $error("%s: the first merge read went to link %0d, not %0d", name, dut.merge_start_b, cancelled);
        errors++;
      end
      step();
      scan_request(0, 0, 1'b1);
      if (!dut.merge_due || dut.writeback) begin
        $error("%s: write-back of row %0d not cancelled at the row 0 line request", name, BANK);
        errors++;
      end
      step();
      if (!dut.merge_start || dut.merge_start_b !== other[0]) begin
        $error("%s: link %0d merge read not granted in the cycle after the cancel", name, other);
        errors++;
      end
      wait_cycles(20);
      line_request(release_row);
      drain(name);
      frame_end();
      expect_word(name, BANK, 34, tag_lanes(cancelled, seq[cancelled], 4'b0110, old[0]));
      expect_word(name, far, 35, tag_lanes(other, seq[other], 4'b1001, old[1]));
      drain(name);
    end
    report(name, errors_at_start);
  endtask

  task automatic case_merge_after_cancel();
    merge_after_cancel("merge after cancel", 1, 2);
  endtask

  // A write-back falls due in the first cycle of row 0's scan. The guard is
  // already on in that cycle, so the write-back is cancelled and the first
  // read of the row goes at once.
  task automatic case_guard_at_first_read();
    int errors_at_start = errors;
    int writebacks_before;
    if (BANK > 1) begin
      $display("case %-28s runs only in banks 0 and 1", "guard at first read");
      return;
    end
    background(BANK, 31);
    drain("guard at first read");
    max_scan_latency = 0;
    send(LINK_A, BANK, 31, 4'b0001);
    wait_merge_read();
    writebacks_before = writebacks;
    wait_cycles(2);
    scan_request(0, 0, 1'b1);
    wait_cycles(10);
    if (writebacks != writebacks_before) begin
      $error("guard at first read: write-back landed in the scan's first cycle");
      errors++;
    end
    if (BANK == 0 && max_scan_latency != 2) begin
      $error("guard at first read: first read latency %0d, expected 2", max_scan_latency);
      errors++;
    end
    line_request(2);
    drain("guard at first read");
    frame_end();
    drain("guard at first read");
    report("guard at first read", errors_at_start);
  endtask

  // Link B's partial word 0x120, one lane of it under link A's window, is granted its merge read while
  // link B's partial word 0x121 waits behind it in the same queue. The merge read is held by the tear
  // guard until both are queued. The write-back must merge the lanes and filtered mask of 0x120 alone,
  // and 0x121 is merged after it with its own.
  task automatic case_merge_next_word();
    int errors_at_start = errors;
    int row;
    int seq;
    logic [DATA_W-1:0] old [2];
    row = bank_row(3);
    background(row, 48);
    background(row, 49);
    drain("merge with next word queued");
    old[0] = shadow_word(word_address(row, 48));
    old[1] = shadow_word(word_address(row, 49));
    prot_sc     = COL_W'(192);
    prot_ec     = COL_W'(192);
    prot_sp     = ROW_W'(row);
    prot_ep     = ROW_W'(row);
    prot_active = 1'b1;
    scan_active = 1'b1;
    scan_row    = ROW_W'(row - 2);
    seq = sequence_number[LINK_B];
    send(LINK_B, row, 48, 4'b0111);
    send(LINK_B, row, 49, 4'b1100);
    wait_cycles(8);
    scan_active = 1'b0;
    #1;
    while (dut.merge_start !== 1'b1) begin
      step();
    end
    if (expected[LINK_B].size() != 2 || int'(dut.u_sram.addr) != word_address(row, 48)) begin
      $error("merge with next word queued: merge read of word %0d with %0d words queued",
             dut.u_sram.addr, expected[LINK_B].size());
      errors++;
    end
    drain("merge with next word queued");
    expect_word("merge with next word queued", row, 48, tag_lanes(LINK_B, seq, 4'b0110, old[0]));
    expect_word("merge with next word queued", row, 49, tag_lanes(LINK_B, seq + 1, 4'b1100, old[1]));
    step();
    prot_active = 1'b0;
    drain("merge with next word queued");
    report("merge with next word queued", errors_at_start);
  endtask

  // SEQUENCE
  initial begin
    $display("bank_ctrl_tb: bank %0d, queue depth %0d", BANK, WRITE_QUEUE_DEPTH);
    reset_bank(4);
    case_merge_next_word();
    case_full_writes();
    case_address_sweep();
    case_partial_merges();
    case_both_links_one_word();
    case_scan_during_traffic();
    case_link_b_drop();
    case_drop_while_waiting();
    case_guard_hold_release();
    case_last_row();
    case_writeback_cancel();
    case_scan_behind_writeback();
    case_reset_mid_traffic();
    case_merge_turn();
    case_merge_turn_scan();
    case_merge_after_cancel();
    case_drop_at_writeback();
    case_no_retire_in_merge();
    case_same_word_hold();
    case_read_register_shared();
    case_one_merge_in_flight();
    case_guard_at_first_read();
    $display("bank_ctrl_tb: %0d merges, %0d write-backs, %0d retires", merges, writebacks, retires);
    $display("bank_ctrl_tb: A_DOUT hold checked at %0d edges (%0d writes, %0d idle), rd_data in %0d cycles",
             hold_edges, hold_writes, hold_idles, read_register_cycles);
    if (hold_edges == 0 || hold_writes == 0 || hold_idles == 0 || read_register_cycles == 0) begin
      $error("bank_ctrl_tb: the A_DOUT and rd_data checks saw no edges of some kind");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "bank_ctrl_tb: FAIL with %0d errors", errors);
    end
    $display("bank_ctrl_tb: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "bank_ctrl_tb: watchdog");
  end

endmodule
