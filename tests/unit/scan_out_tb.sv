// Unit testbench of the scan-out engine against models of the banks and the panel.
module scan_out_tb;
  import dsib_pkg::*;

  localparam int LATENCY    = 6;
  localparam int FIFO_WORDS = 3;
  localparam int MAX_CYCLES = 3_000_000;

  // DUT
  logic                        clk;
  logic                        rst_n;
  logic                        scan_en;
  logic [23:0]                 pix_data;
  logic                        pix_valid;
  logic                        pix_sof;
  logic                        pix_eol;
  logic                        pix_ready;
  logic                        pix_line_req;
  logic                        te;
  logic                        scan_rd_valid;
  logic [BANK_W-1:0]           scan_rd_bank;
  logic [ADDR_W-1:0]           scan_rd_addr;
  logic [NUM_BANKS-1:0]        rd_valid;
  logic [NUM_BANKS*DATA_W-1:0] rd_data;
  logic                        scan_active;
  logic [ROW_W-1:0]            scan_row;
  logic                        blank;
  logic                        cfg_prio;
  logic                        prio;

  scan_out dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;                                // index of the current rising edge
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // FRAME CONTENT
  int generation = 0;                           // changes in vertical blanking only

  function automatic logic [15:0] pixel_value(input int row, input int column, input int frame);
    logic [31:0] mix;
    mix = 32'(row) * 32'h9E37_79B1 ^ 32'(column) * 32'h85EB_CA77 ^ 32'(frame) * 32'hC2B2_AE3D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[15:0];
  endfunction

  function automatic logic [63:0] bank_word(input int bank, input int address, input int frame);
    logic [63:0] word;
    int row;
    int column;
    row = (address / WORDS_PER_ROW) * NUM_BANKS + bank;
    column = (address % WORDS_PER_ROW) * LANES;
    for (int lane = 0; lane < LANES; lane++) begin
      word[16*lane +: 16] = pixel_value(row, column + lane, frame);
    end
    return word;
  endfunction

  function automatic logic [23:0] expand(input logic [15:0] pixel);
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    red = {pixel[15:11], 3'b0} | {5'b0, pixel[15:13]};
    green = {pixel[10:5], 2'b0} | {6'b0, pixel[10:9]};
    blue = {pixel[4:0], 3'b0} | {5'b0, pixel[4:2]};
    return {red, green, blue};
  endfunction

  // POLICIES
  int  ready_percent = 100;
  int  stall_max = 0;                           // pix_ready low for up to this many cycles after a line request
  int  delay_mode = 0;                          // 0 none, 1 first read of odd rows, 2 any read at random
  int  early_per_mille = 0;                     // line requests while a row is leaving
  int  gap_max = 8;                             // cycles between a row's end and the next request
  bit  driving = 1'b0;

  // MODEL STATE
  bit  checking = 1'b0;
  int  row_expected = 0;
  bit  te_expected = 1'b1;
  bit  prio_expected = 1'b1;
  bit  leaving = 1'b0;
  int  accept_edge = 0;
  bit  awaiting_first = 1'b0;
  bit  first_read_due = 1'b0;
  int  reads_issued = 0;
  int  pixels_taken = 0;
  int  last_read_edge = -10;
  bit  stalled_since_start = 1'b0;
  int  first_read_extra = 0;

  // COVERAGE
  int  rows_done = 0;
  int  frames_done = 0;
  int  pixels_checked = 0;
  int  latency_counts [LATENCY:LATENCY+1];
  int  latency_max = 0;
  int  requests_ignored = 0;
  int  requests_at_last_take = 0;
  int  stall_checks = 0;
  int  prio_held_cycles = 0;
  int  prio_frame_loads = 0;
  int  resets_in_row = 0;
  int  delayed_reads = 0;

  initial begin
    latency_counts[LATENCY] = 0;
    latency_counts[LATENCY+1] = 0;
  end

  // BANK MODEL
  // A read sampled at edge n answers from the read register at edge n + 1,
  // or one edge later when it waits behind a merge write-back.
  logic [63:0] answer_word [int];
  int          answer_bank [int];

  always @(posedge clk) begin
    int extra;
    int due;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      rd_data[bank*DATA_W +: DATA_W] <= {$urandom, $urandom};
    end
    rd_valid <= '0;
    if (!rst_n) begin
      answer_word.delete();
      answer_bank.delete();
    end else begin
      if (answer_word.exists(cycle)) begin
        rd_valid[answer_bank[cycle]] <= 1'b1;
        rd_data[answer_bank[cycle]*DATA_W +: DATA_W] <= answer_word[cycle];
        answer_word.delete(cycle);
        answer_bank.delete(cycle);
      end
      if (scan_rd_valid) begin
        extra = 0;
        if (delay_mode == 1 && reads_issued == 0 && row_expected % 2 == 1) begin
          extra = 1;
        end
        if (delay_mode == 2 && $urandom_range(2) == 0) begin
          extra = 1;
        end
        if (reads_issued == 0) begin
          first_read_extra <= extra;
        end
        delayed_reads += extra;
        due = cycle + 1 + extra;
        if (answer_word.exists(due)) begin
          fail("two bank answers in one cycle");
        end
        answer_word[due] = bank_word(int'(scan_rd_bank), int'(scan_rd_addr), generation);
        answer_bank[due] = int'(scan_rd_bank);
      end
    end
  end

  // PANEL MODEL
  int gap_left = 0;
  int stall_left = 0;

  always @(negedge clk) begin
    pix_line_req = 1'b0;
    if (driving) begin
      if (stall_left > 0) begin
        pix_ready = 1'b0;
        stall_left--;
      end else begin
        pix_ready = $urandom_range(99) < ready_percent;
      end
      if (!leaving && rst_n) begin
        if (gap_left == 0) begin
          pix_line_req = 1'b1;
          gap_left = $urandom_range(gap_max);
          stall_left = stall_max == 0 ? 0 : $urandom_range(stall_max);
        end else begin
          gap_left--;
        end
      end else begin
        if ($urandom_range(999) < early_per_mille) begin
          pix_line_req = 1'b1;
        end
        if (pix_valid && pix_ready && pix_eol && $urandom_range(3) == 0) begin
          pix_line_req = 1'b1;
          requests_at_last_take++;
        end
      end
      if ($urandom_range(2999) == 0) begin
        cfg_prio = !cfg_prio;
      end
    end
  end

  // CHECKER
  always @(posedge clk) begin
    int row_next;
    int column;
    int outstanding;
    int latency;
    if (checking) begin
      if (te !== te_expected) begin
        fail($sformatf("te %b, expected %b", te, te_expected));
      end
      if (blank !== te_expected || scan_active !== !te_expected) begin
        fail($sformatf("blank %b scan_active %b with te expected %b", blank, scan_active, te_expected));
      end
      if (scan_row !== ROW_W'(row_expected)) begin
        fail($sformatf("scan_row %0d, expected %0d", scan_row, row_expected));
      end
      if (prio !== prio_expected) begin
        fail($sformatf("prio %b, expected %b", prio, prio_expected));
      end
      if (pix_valid !== 1'b0 && !(pix_valid === 1'b1 && leaving && pixels_taken < PANEL_COLS)) begin
        fail($sformatf("pix_valid %b outside a row", pix_valid));
      end
      if (scan_rd_valid !== 1'b0 && !(scan_rd_valid === 1'b1 && leaving)) begin
        fail($sformatf("scan_rd_valid %b outside a row", scan_rd_valid));
      end
      if (first_read_due && scan_rd_valid !== 1'b1) begin
        fail("first read not registered with the line request");
      end
      if (rst_n && prio !== cfg_prio && !te_expected) begin
        prio_held_cycles++;
      end
    end

    if (!rst_n) begin
      checking <= 1'b1;
      te_expected <= 1'b1;
      row_expected <= 0;
      prio_expected <= cfg_prio;
      if (leaving) begin
        resets_in_row++;
      end
      leaving <= 1'b0;
      awaiting_first <= 1'b0;
      first_read_due <= 1'b0;
      reads_issued <= 0;
      pixels_taken <= 0;
    end else if (checking) begin
      first_read_due <= 1'b0;

      // reads
      if (scan_rd_valid === 1'b1) begin
        if (reads_issued >= WORDS_PER_ROW) begin
          fail("more than one row of reads");
        end
        if (last_read_edge == cycle - 1) begin
          fail("reads in consecutive cycles");
        end
        if (int'(scan_rd_bank) != row_expected % NUM_BANKS) begin
          fail($sformatf("read of bank %0d for row %0d", scan_rd_bank, row_expected));
        end
        if (int'(scan_rd_addr) != (row_expected / NUM_BANKS) * WORDS_PER_ROW + reads_issued) begin
          fail($sformatf("read of address %0d for row %0d word %0d", scan_rd_addr, row_expected, reads_issued));
        end
        outstanding = reads_issued + 1 - pixels_taken / LANES;
        if (outstanding > FIFO_WORDS + 1) begin
          fail($sformatf("%0d words outstanding", outstanding));
        end
        if (stalled_since_start && reads_issued + 1 > FIFO_WORDS) begin
          fail("read beyond the FIFO while the panel stalls");
        end
        reads_issued <= reads_issued + 1;
        last_read_edge <= cycle;
      end

      // stall at the line start
      if (pix_ready) begin
        stalled_since_start <= 1'b0;
      end
      if (leaving && stalled_since_start && cycle - accept_edge == 12) begin
        stall_checks++;
        if (reads_issued != FIFO_WORDS) begin
          fail($sformatf("%0d reads after a stalled line start", reads_issued));
        end
      end

      // pixels
      if (pix_valid === 1'b1 && pix_ready) begin
        column = pixels_taken;
        if (pix_data !== expand(pixel_value(row_expected, column, generation))) begin
          fail($sformatf("row %0d column %0d pixel %h", row_expected, column, pix_data));
        end
        if (pix_sof !== (row_expected == 0 && column == 0)) begin
          fail($sformatf("pix_sof %b at row %0d column %0d", pix_sof, row_expected, column));
        end
        if (pix_eol !== (column == PANEL_COLS - 1)) begin
          fail($sformatf("pix_eol %b at row %0d column %0d", pix_eol, row_expected, column));
        end
        pixels_checked++;
        pixels_taken <= pixels_taken + 1;
        if (column == PANEL_COLS - 1) begin
          leaving <= 1'b0;
          rows_done++;
          if (reads_issued != WORDS_PER_ROW) begin
            fail("row ended before all its reads");
          end
          if (row_expected == PANEL_ROWS - 1) begin
            te_expected <= 1'b1;
            generation <= generation + 1;
            frames_done++;
          end
        end
      end

      // line latency
      if (awaiting_first) begin
        if (pix_valid === 1'b1) begin
          latency = cycle - accept_edge;
          if (latency != LATENCY + first_read_extra) begin
            fail($sformatf("line latency %0d with %0d cycles of bank wait", latency, first_read_extra));
          end else begin
            latency_counts[latency]++;
          end
          latency_max = latency > latency_max ? latency : latency_max;
          awaiting_first <= 1'b0;
        end else if (cycle - accept_edge > LATENCY + 1) begin
          fail("first pixel late");
          awaiting_first <= 1'b0;
        end
      end

      // line requests
      if (pix_line_req) begin
        if (leaving) begin
          requests_ignored++;
        end else begin
          row_next = te_expected ? 0 : row_expected + 1;
          if (row_next >= PANEL_ROWS) begin
            fail("row past the panel");
          end
          if (te_expected) begin
            prio_expected <= cfg_prio;
            prio_frame_loads++;
          end
          row_expected <= row_next;
          te_expected <= 1'b0;
          leaving <= 1'b1;
          accept_edge <= cycle;
          awaiting_first <= 1'b1;
          first_read_due <= 1'b1;
          reads_issued <= 0;
          pixels_taken <= 0;
          stalled_since_start <= 1'b1;
        end
      end
    end
  end

  // SEQUENCE
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      cfg_prio = !cfg_prio;
    end
    rst_n = 1'b1;
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    pix_ready = 1'b0;
    pix_line_req = 1'b0;
    cfg_prio = 1'b1;
    repeat (3) @(negedge clk);
    cfg_prio = 1'b0;
    repeat (2) @(negedge clk);
    cfg_prio = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // ideal banks and a panel that is always ready
    $display("frame 1: ideal banks, pix_ready high");
    driving = 1'b1;
    wait (frames_done == 1);

    // first read of odd rows behind a write-back, random pix_ready
    $display("frame 2: bank wait on odd rows, random pix_ready, early requests");
    delay_mode = 1;
    ready_percent = 70;
    early_per_mille = 20;
    wait (frames_done == 2);

    // stalls at line starts with reads in flight
    $display("frame 3: pix_ready stalls at line starts");
    delay_mode = 2;
    stall_max = 40;
    ready_percent = 90;
    gap_max = 2;
    wait (frames_done == 3);

    // resets in mid-row and just after a line request
    $display("frame 4: core resets in a row");
    stall_max = 10;
    ready_percent = 60;
    do @(negedge clk); while (!(rows_done > 3 * PANEL_ROWS + 20 && leaving && pixels_taken > 150));
    core_reset(4);
    do @(negedge clk); while (!(leaving && cycle - accept_edge == 3));
    core_reset(5);
    wait (frames_done == 4);
    driving = 1'b0;
    repeat (50) @(negedge clk);

    $display("rows %0d, pixels %0d, frames %0d", rows_done, pixels_checked, frames_done);
    $display("line latency 6: %0d rows, 7: %0d rows, longest %0d", latency_counts[LATENCY], latency_counts[LATENCY+1], latency_max);
    $display("requests ignored %0d (%0d at a row's last pixel), stalled line starts %0d, delayed reads %0d",
             requests_ignored, requests_at_last_take, stall_checks, delayed_reads);
    $display("prio held mid-frame %0d cycles, loaded at %0d frame starts, resets in a row %0d",
             prio_held_cycles, prio_frame_loads, resets_in_row);
    if (latency_counts[LATENCY] == 0 || latency_counts[LATENCY+1] == 0 || requests_ignored == 0
        || requests_at_last_take == 0 || stall_checks == 0 || prio_held_cycles == 0 || resets_in_row < 2
        || frames_done < 4 || pixels_checked < 4 * PANEL_ROWS * PANEL_COLS) begin
      fail("a case was not reached");
    end
    if (errors != 0) begin
      $fatal(1, "scan_out_tb FAILED with %0d errors", errors);
    end
    $display("scan_out_tb PASSED");
    $finish;
  end

  initial begin
    wait (cycle == MAX_CYCLES);
    $fatal(1, "scan_out_tb FAILED: timeout at cycle %0d", cycle);
  end

endmodule
