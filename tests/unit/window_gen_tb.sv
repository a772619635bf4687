// Self-checking testbench of the window generator against a pixel-walk model.
module window_gen_tb;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [1:0]  kind;
    logic        first;
    logic        restart;
    logic [1:0]  count;
    logic [31:0] data;
  } beat_t;

  typedef struct {
    int          col;
    int          row;
    logic [15:0] value;
  } write_t;

  // CLOCK
  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = !clk;

  // DEVICE UNDER TEST
  logic        in_valid;
  logic [1:0]  in_kind;
  logic        in_first;
  logic        in_restart;
  logic [1:0]  in_count;
  logic [31:0] in_data;
  logic        in_ready;
  logic        wr_valid;
  logic [3:0]  wr_bank;
  logic [7:0]  wr_row;
  logic [6:0]  wr_cword;
  logic [3:0]  wr_mask;
  logic [63:0] wr_data;
  logic [9:0]  bank_full;
  logic [8:0]  win_sc;
  logic [8:0]  win_ec;
  logic [7:0]  win_sp;
  logic [7:0]  win_ep;
  logic        prio;
  logic        prot_active;
  logic [8:0]  prot_sc;
  logic [8:0]  prot_ec;
  logic [7:0]  prot_sp;
  logic [7:0]  prot_ep;
  logic        ev_window_error;

  window_gen dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_first       (in_first),
    .in_restart     (in_restart),
    .in_count       (in_count),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_row         (wr_row),
    .wr_cword       (wr_cword),
    .wr_mask        (wr_mask),
    .wr_data        (wr_data),
    .bank_full      (bank_full),
    .win_sc         (win_sc),
    .win_ec         (win_ec),
    .win_sp         (win_sp),
    .win_ep         (win_ep),
    .prio           (prio),
    .prot_active    (prot_active),
    .prot_sc        (prot_sc),
    .prot_ec        (prot_ec),
    .prot_sp        (prot_sp),
    .prot_ep        (prot_ep),
    .ev_window_error(ev_window_error)
  );

  int errors = 0;

  // MODEL
  int     model_sc;
  int     model_ec;
  int     model_sp;
  int     model_ep;
  int     model_prot_sc;
  int     model_prot_ec;
  int     model_prot_sp;
  int     model_prot_ep;
  bit     model_prot_active;
  int     last_col;
  int     last_row;
  bit     have_last;
  write_t expected [$];
  int     expected_window_errors;
  int     seen_window_errors;

  function automatic void model_reset();
    model_sc          = 0;
    model_ec          = 319;
    model_sp          = 0;
    model_ep          = 239;
    model_prot_sc     = 0;
    model_prot_ec     = 319;
    model_prot_sp     = 0;
    model_prot_ep     = 239;
    model_prot_active = 1'b0;
    have_last         = 1'b0;
    last_col          = 0;
    last_row          = 0;
    expected.delete();
  endfunction

  // the pixel after (col, row): columns first, then the next page, then back to the start
  function automatic void step(inout int col, inout int row);
    if (col >= model_ec) begin
      col = model_sc;
      row = row >= model_ep ? model_sp : row + 1;
    end else begin
      col = col + 1;
    end
  endfunction

  function automatic void model_beat(input beat_t beat);
    if (beat.kind == 2'd0) begin
      int col;
      int row;
      if (beat.first && (beat.restart || !have_last)) begin
        col = model_sc;
        row = model_sp;
      end else begin
        col = last_col;
        row = last_row;
        step(col, row);
      end
      if (beat.first) begin
        model_prot_sc = model_sc;
        model_prot_ec = model_ec;
        model_prot_sp = model_sp;
        model_prot_ep = model_ep;
      end
      for (int pixel = 0; pixel < int'(beat.count); pixel++) begin
        write_t write;
        if (pixel > 0) begin
          step(col, row);
        end
        write.col   = col;
        write.row   = row;
        write.value = beat.data[16*pixel +: 16];
        expected.push_back(write);
      end
      last_col  = col;
      last_row  = row;
      have_last = 1'b1;
    end else begin
      int start_value;
      int end_value;
      start_value = int'(beat.data[15:0]);
      end_value   = int'(beat.data[31:16]);
      if (beat.kind == 2'd1 && start_value <= end_value && end_value <= 319) begin
        model_sc = start_value;
        model_ec = end_value;
      end else if (beat.kind == 2'd2 && start_value <= end_value && end_value <= 239) begin
        model_sp = start_value;
        model_ep = end_value;
      end else begin
        expected_window_errors++;
      end
    end
  endfunction

  // DRIVER
  beat_t beats [$];
  int    gap_percent;
  int    full_percent;
  int    accepted_beats;

  initial begin
    in_valid   = 1'b0;
    in_kind    = '0;
    in_first   = 1'b0;
    in_restart = 1'b0;
    in_count   = '0;
    in_data    = '0;
    bank_full  = '0;
  end

  always @(posedge clk) begin : driver
    if (in_valid && in_ready) begin
      accepted_beats++;
    end
    if (!in_valid || in_ready) begin
      if (beats.size() > 0 && $urandom_range(99) >= gap_percent) begin
        beat_t beat;
        beat = beats.pop_front();
        in_valid   <= 1'b1;
        in_kind    <= beat.kind;
        in_first   <= beat.first;
        in_restart <= beat.restart;
        in_count   <= beat.count;
        in_data    <= beat.data;
      end else begin
        in_valid <= 1'b0;
        in_data  <= $urandom;
      end
    end
  end

  bit prio_toggling;

  always @(negedge clk) begin : priority_bit
    if (prio_toggling && $urandom_range(199) == 0) begin
      prio = !prio;
    end
  end

  always @(posedge clk) begin : banks
    for (int bank = 0; bank < 10; bank++) begin
      bank_full[bank] <= $urandom_range(99) < full_percent;
    end
  end

  function automatic void queue_window(input logic [1:0] kind, input int start_value, input int end_value);
    beat_t beat;
    beat.kind    = kind;
    beat.first   = 1'b0;
    beat.restart = 1'b0;
    beat.count   = 2'd0;
    beat.data    = {16'(end_value), 16'(start_value)};
    beats.push_back(beat);
  endfunction

  // A memory write of so many pixels, two a beat, with single-pixel beats put in where asked.
  function automatic void queue_write(input bit restart, input int pixels, input int single_percent = 0);
    int left;
    bit first;
    left  = pixels;
    first = 1'b1;
    while (left > 0) begin
      beat_t beat;
      beat.kind    = 2'd0;
      beat.first   = first;
      beat.restart = restart;
      beat.count   = left == 1 || $urandom_range(99) < single_percent ? 2'd1 : 2'd2;
      beat.data    = $urandom;
      beats.push_back(beat);
      left  -= int'(beat.count);
      first  = 1'b0;
    end
  endfunction

  // MONITOR
  // Registered outputs are compared with the model before this edge's handshake is applied.
  int    words_written;
  int    partial_words;
  logic  held;
  logic [3:0]  held_bank;
  logic [7:0]  held_row;
  logic [6:0]  held_cword;
  logic [3:0]  held_mask;
  logic [63:0] held_data;

  always @(posedge clk) begin : monitor
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      if (win_sc != 9'(model_sc) || win_ec != 9'(model_ec) || win_sp != 8'(model_sp) || win_ep != 8'(model_ep)) begin
        $error("window %0d..%0d x %0d..%0d, expected %0d..%0d x %0d..%0d",
               win_sc, win_ec, win_sp, win_ep, model_sc, model_ec, model_sp, model_ep);
        errors++;
      end
      if (prot_active != model_prot_active
          || prot_sc != 9'(model_prot_sc) || prot_ec != 9'(model_prot_ec)
          || prot_sp != 8'(model_prot_sp) || prot_ep != 8'(model_prot_ep)) begin
        $error("protected window %0d %0d..%0d x %0d..%0d, expected %0d %0d..%0d x %0d..%0d",
               prot_active, prot_sc, prot_ec, prot_sp, prot_ep,
               model_prot_active, model_prot_sc, model_prot_ec, model_prot_sp, model_prot_ep);
        errors++;
      end
      seen_window_errors += int'(ev_window_error);

      // a word that was refused must wait unchanged
      if (held && (!wr_valid || wr_bank != held_bank || wr_row != held_row || wr_cword != held_cword
                   || wr_mask != held_mask || wr_data != held_data)) begin
        $error("word changed while its bank was full");
        errors++;
      end
      held       <= wr_valid && bank_full[wr_bank];
      held_bank  <= wr_bank;
      held_row   <= wr_row;
      held_cword <= wr_cword;
      held_mask  <= wr_mask;
      held_data  <= wr_data;

      if (wr_valid && !bank_full[wr_bank]) begin
        words_written++;
        if (wr_mask != 4'hF) begin
          partial_words++;
        end
        if (wr_row >= 8'd240 || wr_cword >= 7'd80 || wr_mask == 4'h0 || int'(wr_bank) != int'(wr_row) % 10) begin
          $error("bad word: bank %0d row %0d word %0d mask %b", wr_bank, wr_row, wr_cword, wr_mask);
          errors++;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (wr_mask[lane]) begin
            write_t write;
            if (expected.size() == 0) begin
              $error("unexpected pixel at column %0d row %0d", 4 * int'(wr_cword) + lane, wr_row);
              errors++;
            end else begin
              write = expected.pop_front();
              if (write.col != 4 * int'(wr_cword) + lane || write.row != int'(wr_row) || write.value != wr_data[16*lane +: 16]) begin
                $error("pixel %h at column %0d row %0d, expected %h at column %0d row %0d",
                       wr_data[16*lane +: 16], 4 * int'(wr_cword) + lane, wr_row, write.value, write.col, write.row);
                errors++;
              end
            end
          end
        end
      end

      if (in_valid && in_ready) begin
        beat_t beat;
        beat.kind    = in_kind;
        beat.first   = in_first;
        beat.restart = in_restart;
        beat.count   = in_count;
        beat.data    = in_data;
        model_beat(beat);
      end
      model_prot_active = prio && (model_prot_active || (in_valid && in_ready && in_kind == 2'd0));
    end
  end

  // SEQUENCING
  task automatic drain(input string name);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 20 && waited < 400000) begin
      @(posedge clk);
      waited++;
      if (beats.size() == 0 && !in_valid && expected.size() == 0 && !wr_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (expected.size() != 0) begin
      $error("%s: %0d expected pixels never written", name, expected.size());
      errors++;
      expected.delete();
    end
    if (seen_window_errors != expected_window_errors) begin
      $error("%s: %0d window errors, expected %0d", name, seen_window_errors, expected_window_errors);
      errors++;
      expected_window_errors = seen_window_errors;
    end
    $display("%s: done, %0d errors so far", name, errors);
  endtask

  task automatic reset_for(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
    end
    @(negedge clk);
    beats.delete();
    in_valid = 1'b0;
    model_reset();
    rst_n = 1'b1;
  endtask

  // Beats sent without gaps into banks that never fill must keep two pixels a cycle, losing at
  // most a cycle a row where a pair completes two words.
  task automatic measure(input string name, input int sc, input int ec, input int sp, input int ep, input int pixels);
    int start_beats;
    int cycles;
    int count;
    int rows;
    int bound;
    gap_percent  = 0;
    full_percent = 0;
    queue_window(2'd1, sc, ec);
    queue_window(2'd2, sp, ep);
    drain({name, " window"});
    queue_write(1'b1, pixels);
    count       = beats.size();
    start_beats = accepted_beats;
    cycles      = 0;
    while (accepted_beats - start_beats < count) begin
      @(posedge clk);
      cycles++;
    end
    rows  = (pixels + ec - sc) / (ec - sc + 1);
    bound = count + rows + 2;
    $display("%s: %0d pixels in %0d beats, %0d rows, %0d cycles (bound %0d)", name, pixels, count, rows, cycles, bound);
    if (cycles > bound) begin
      $error("%s: throughput below two pixels a cycle", name);
      errors++;
    end
    drain(name);
  endtask

  // TESTS
  task automatic test_reset_values();
    @(posedge clk);
    if (win_sc != 0 || win_ec != 319 || win_sp != 0 || win_ep != 239 || prot_active) begin
      $error("reset values wrong");
      errors++;
    end
    // memory write continue with nothing written since reset starts at (SC, SP)
    queue_window(2'd1, 5, 9);
    queue_write(1'b0, 7);
    drain("continue after reset");
  endtask

  task automatic test_edges();
    int windows [12][4] = '{
      '{0, 319, 0, 239}, '{316, 319, 236, 239}, '{319, 319, 239, 239}, '{0, 0, 0, 0},
      '{0, 3, 0, 0}, '{1, 2, 5, 7}, '{3, 4, 10, 12}, '{317, 319, 0, 3},
      '{0, 319, 239, 239}, '{5, 5, 0, 239}, '{2, 318, 100, 101}, '{100, 107, 50, 59}};
    foreach (windows[index]) begin
      int area;
      queue_window(2'd1, windows[index][0], windows[index][1]);
      queue_window(2'd2, windows[index][2], windows[index][3]);
      area = (windows[index][1] - windows[index][0] + 1) * (windows[index][3] - windows[index][2] + 1);
      queue_write(1'b1, area + area / 3 + 1);
      queue_write(1'b0, 5, 30);
    end
    drain("windows at the panel edges, with wrap");
  endtask

  task automatic test_window_errors();
    queue_window(2'd1, 10, 20);
    queue_window(2'd2, 30, 40);
    queue_window(2'd1, 21, 20);
    queue_window(2'd1, 0, 320);
    queue_window(2'd1, 319, 319);
    queue_window(2'd1, 0, 16'h8000);
    queue_window(2'd2, 41, 40);
    queue_window(2'd2, 0, 240);
    queue_window(2'd2, 239, 239);
    queue_window(2'd2, 16'hFFFF, 16'hFFFF);
    queue_window(2'd3, 0, 0);
    queue_window(2'd3, 1, 2);
    queue_write(1'b1, 50);
    queue_window(2'd1, 16'h0100, 16'h013F);
    queue_window(2'd2, 16'h0010, 16'h00EF);
    queue_window(2'd1, 16'h8001, 16'h8002);
    queue_write(1'b1, 50);
    drain("reversed and out-of-range windows");
  endtask

  task automatic test_continue();
    queue_window(2'd1, 8, 15);
    queue_window(2'd2, 3, 5);
    queue_write(1'b1, 11);
    queue_write(1'b0, 9);
    queue_write(1'b0, 30);
    queue_window(2'd1, 0, 2);
    queue_write(1'b0, 4);
    queue_window(2'd2, 200, 201);
    queue_write(1'b0, 5);
    queue_write(1'b1, 3);
    drain("memory write continue");
  endtask

  task automatic set_prio(input logic value);
    @(negedge clk);
    prio = value;
  endtask

  task automatic test_protected();
    set_prio(1'b1);
    queue_window(2'd1, 40, 50);
    queue_window(2'd2, 60, 70);
    drain("priority set, window only");
    queue_write(1'b1, 20);
    queue_window(2'd1, 0, 9);
    queue_window(2'd2, 0, 9);
    queue_write(1'b0, 6);
    drain("protected window follows the first write");
    queue_write(1'b1, 6);
    set_prio(1'b0);
    drain("priority clear");
    set_prio(1'b1);
    repeat (5) @(posedge clk);
    queue_window(2'd1, 100, 200);
    queue_write(1'b1, 4);
    drain("priority set again");
  endtask

  task automatic test_random(input int commands, input int gaps, input int full);
    gap_percent  = gaps;
    full_percent = full;
    for (int index = 0; index < commands; index++) begin
      int choice;
      choice = $urandom_range(9);
      if (choice < 2) begin
        int start_value;
        start_value = $urandom_range(319);
        queue_window(2'd1, start_value, $urandom_range(9) == 0 ? $urandom_range(400) : start_value + $urandom_range(319 - start_value));
      end else if (choice < 4) begin
        int start_value;
        start_value = $urandom_range(239);
        queue_window(2'd2, start_value, $urandom_range(9) == 0 ? $urandom_range(300) : start_value + $urandom_range(239 - start_value));
      end else if (choice == 4) begin
        queue_window(2'd3, $urandom, $urandom);
      end else begin
        queue_write(1'($urandom_range(2) != 0), $urandom_range(1, 200), $urandom_range(1) * 20);
      end
    end
    prio_toggling = 1'b1;
    drain($sformatf("random traffic, gaps %0d%%, full %0d%%", gaps, full));
    prio_toggling = 1'b0;
    gap_percent  = 0;
    full_percent = 0;
  endtask

  task automatic test_reset_in_traffic();
    queue_window(2'd1, 33, 90);
    queue_write(1'b1, 3000);
    repeat (300) @(posedge clk);
    reset_for(4);
    if (win_sc != 0 || win_ec != 319) begin
      $error("window kept through reset");
      errors++;
    end
    queue_write(1'b0, 9);
    drain("reset in traffic");
  endtask

  // A reset of a single edge, with no beat in flight, must still clear the windows, the protected
  // window and the last pixel written.
  task automatic test_short_reset();
    set_prio(1'b1);
    queue_window(2'd1, 21, 40);
    queue_window(2'd2, 17, 30);
    queue_write(1'b1, 25);
    drain("windows before a one-cycle reset");
    reset_for(1);
    @(posedge clk);
    if (win_sc != 0 || win_ec != 319 || win_sp != 0 || win_ep != 239
        || prot_sc != 0 || prot_ec != 319 || prot_sp != 0 || prot_ep != 239) begin
      $error("window or protected window kept through a one-cycle reset");
      errors++;
    end
    queue_write(1'b0, 6);
    drain("continue after a one-cycle reset");
    set_prio(1'b0);
  endtask

  // MAIN
  initial begin
    rst_n                  = 1'b0;
    prio                   = 1'b0;
    prio_toggling          = 1'b0;
    gap_percent            = 0;
    full_percent           = 0;
    accepted_beats         = 0;
    expected_window_errors = 0;
    seen_window_errors     = 0;
    words_written          = 0;
    partial_words          = 0;
    model_reset();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    test_reset_values();
    partial_words = 0;
    measure("full frame", 0, 319, 0, 239, 76800);
    if (partial_words != 0) begin
      $error("full frame wrote %0d partial words", partial_words);
      errors++;
    end
    measure("odd window from column 1", 1, 317, 0, 99, 317 * 100);
    measure("window from column 3", 3, 200, 7, 60, 198 * 54);
    measure("five columns", 3, 7, 0, 239, 5 * 240);
    measure("one column", 319, 319, 0, 239, 240);
    measure("two columns across a word", 3, 4, 0, 239, 480);
    measure("row wrap into lane 3", 3, 8, 0, 239, 6 * 240);
    test_edges();
    test_window_errors();
    test_continue();
    test_protected();
    test_random(3000, 0, 0);
    test_random(3000, 20, 30);
    test_random(2000, 50, 70);
    test_reset_in_traffic();
    test_short_reset();

    $display("window_gen_tb: %0d words, %0d partial", words_written, partial_words);
    if (errors != 0) begin
      $fatal(1, "window_gen_tb: FAIL with %0d errors", errors);
    end
    $display("window_gen_tb: PASS");
    $finish;
  end

endmodule
