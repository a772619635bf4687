// Unit bench of the memory self-test on ten behavioural macros with injected faults.
module mbist_unit_tb;
  import mbist_sram_faults::*;

  localparam int BANKS      = 10;
  localparam int WORDS      = 2048;
  localparam int PASS_OPS   = 10 * WORDS;
  localparam int OPERATIONS = 2 * PASS_OPS;
  localparam int READS      = OPERATIONS / 2;
  localparam int FLIP_MISS  = READS / 64;       // reads of one comparator bit in a test

  // Cycles from the edge that takes the start to the edge that sets done, on an idle block:
  // 40,960 operations, the 16 quiet cycles of the drain, two cycles either side of both changes of
  // A_BIST_EN and a tail of 4.
  localparam int LENGTH      = 40988;
  localparam int WAIT_LIMIT  = LENGTH + 2000;
  localparam int QUIET_TAKE  = 17;              // first quiet edge to bc_take seen, 16 quiet edges

  typedef enum {CLEAN, DETECTED, ESCAPE} expect_t;

  // CLOCK, RESET AND CONTROLS
  // Controls change at the falling edge, so every sampling at the rising edge is free of races.
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       rst_seen = 1'b0;                  // the core reset was low at the last edge

  always @(posedge clk) rst_seen <= !rst_n;
  logic       scan_en = 1'b0;
  logic       start = 1'b0;
  logic       quiet = 1'b1;
  logic [9:0] flip = '0;

  always #5 clk = ~clk;

  longint edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // CONTROLLER
  logic        hold, busy, done;
  logic        bc_run, bc_take, bc_bist_en, bc_men, bc_wen, bc_ren, bc_lo, bc_hi;
  logic [10:0] bc_addr;
  logic [9:0]  bc_flip;

  mbist_ctrl u_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start),
    .flip      (flip),
    .quiet     (quiet),
    .hold      (hold),
    .busy      (busy),
    .done      (done),
    .bc_run    (bc_run),
    .bc_take   (bc_take),
    .bc_bist_en(bc_bist_en),
    .bc_men    (bc_men),
    .bc_wen    (bc_wen),
    .bc_ren    (bc_ren),
    .bc_addr   (bc_addr),
    .bc_lo     (bc_lo),
    .bc_hi     (bc_hi),
    .bc_flip   (bc_flip)
  );

  longint done_rise_edge = 0;
  logic   done_seen = 1'b0;
  always @(posedge clk) begin
    if (done === 1'b1 && done_seen !== 1'b1) done_rise_edge = edge_count;
    done_seen = done;
  end

  // BENCH STATE
  int          errors = 0;
  int          test_number = 0;       // one more at every start the controller takes
  logic [9:0]  flip_taken = '0;
  fault_t      plan [BANKS];
  expect_t     expected [BANKS];
  string       plan_name [BANKS];
  event        load_faults;
  bit          checked_background [BANKS];
  bit          background_ok [BANKS];

  int          fail_total [BANKS];    // the bench's own count of failing reads at each macro
  int          operations [BANKS];
  int          reads_seen [BANKS];
  longint      first_operation [BANKS];
  longint      last_operation [BANKS];
  logic        bank_take [BANKS];
  logic        bank_fail [BANKS];
  logic [14:0] bank_count [BANKS];
  logic        pins_enabled [BANKS];
  logic        access_enabled [BANKS];
  bit          black [BANKS];

  task automatic report(string message);
    errors++;
    $error("%s", message);
  endtask

  // MARCH C- REFERENCE
  // Operation index runs 0 to 40,959 over both passes, one operation an edge.
  function automatic void reference(int index, output bit write, output logic [10:0] address,
                                    output bit value, output bit solid);
    int step;
    int element;
    int offset;
    int word;
    bit second;

    solid = index >= PASS_OPS;
    step = index % PASS_OPS;
    if (step < WORDS) begin
      element = 0;
      offset = step;
    end else if (step < WORDS + 4 * 2 * WORDS) begin
      element = 1 + (step - WORDS) / (2 * WORDS);
      offset = (step - WORDS) % (2 * WORDS);
    end else begin
      element = 5;
      offset = step - WORDS - 4 * 2 * WORDS;
    end
    case (element)
      0: begin word = offset; write = 1; value = 0; end
      5: begin word = offset; write = 0; value = 0; end
      default: begin
        word = offset / 2;
        second = offset % 2;
        write = second;
        value = (element == 1 || element == 3) ? second : !second;
      end
    endcase
    address = (element == 3 || element == 4) ? 11'(WORDS - 1 - word) : 11'(word);
  endfunction

  function automatic logic [63:0] background(logic [10:0] address, bit value, bit solid);
    logic parity = solid ? 1'b0 : address[2] ^ address[0];
    logic lo = value ^ parity;
    logic hi = value ^ (solid ? 1'b0 : ~parity);
    return {{32{hi}}, {32{lo}}};
  endfunction

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic        take, bist_read, fail;
    logic [14:0] fails;
    logic        bist_en, bist_men, bist_wen, bist_ren, bist_lo, bist_hi;
    logic [10:0] bist_addr;
    logic [63:0] bist_din;
    logic [63:0] dout;
    logic [63:0] rd_data;
    logic        read_issued;

    mbist_bank u_bist (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .bc_run     (bc_run),
      .bc_take    (bc_take),
      .bc_bist_en (bc_bist_en),
      .bc_men     (bc_men),
      .bc_wen     (bc_wen),
      .bc_ren     (bc_ren),
      .bc_addr    (bc_addr),
      .bc_lo      (bc_lo),
      .bc_hi      (bc_hi),
      .bc_flip    (bc_flip[b]),
      .take       (take),
      .bist_en    (bist_en),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_lo    (bist_lo),
      .bist_hi    (bist_hi),
      .bist_read  (bist_read),
      .rd_data    (rd_data),
      .fail       (fail),
      .fails      (fails)
    );

    // two background nets, as the macro wrapper connects them
    assign bist_din = {{32{bist_hi}}, {32{bist_lo}}};

    // The arbiter is held, so the functional port stays idle.
    mbist_sram_model u_macro (
      .A_CLK      (clk),
      .A_MEN      (1'b0),
      .A_WEN      (1'b0),
      .A_REN      (1'b0),
      .A_ADDR     (11'd0),
      .A_DIN      (64'd0),
      .A_BM       ({64{1'b1}}),
      .A_DLY      (1'b1),
      .A_DOUT     (dout),
      .A_BIST_CLK (clk),
      .A_BIST_EN  (bist_en),
      .A_BIST_MEN (bist_men),
      .A_BIST_WEN (bist_wen),
      .A_BIST_REN (bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN (bist_din),
      .A_BIST_BM  ({64{1'b1}})
    );

    // READ REGISTER
    // As in the bank controller: the gate opens at the edge after a read, and in reset.
    always @(posedge clk) begin
      read_issued <= rst_n ? bist_read : 1'b0;
      if (read_issued || !rst_n) rd_data <= dout;
    end

    always @(load_faults) u_macro.inject(plan[b]);

    assign bank_take[b]    = take;
    assign bank_fail[b]    = fail;
    assign bank_count[b]   = fails;
    assign pins_enabled[b] = bist_en | bist_men | bist_wen | bist_ren;
    assign access_enabled[b] = bist_men | bist_wen | bist_ren;

    // PIN MONITOR
    int          seen_test = 0;
    bit          read_pending = 0;
    logic [63:0] read_expected;
    int          sequence_errors = 0;

    // The first five sequence errors of a bank are reported, the rest only counted.
    task automatic sequence_error(string message);
      if (sequence_errors < 5) report(message);
      else errors++;
      sequence_errors++;
    endtask

    always @(posedge clk) begin
      bit          write;
      logic [10:0] address;
      bit          value;
      bit          solid;
      logic [63:0] word;

      if (seen_test != test_number) begin
        seen_test = test_number;
        operations[b] = 0;
        reads_seen[b] = 0;
        fail_total[b] = 0;
        checked_background[b] = 0;
        read_pending = 0;
      end

      // the read of the last edge, as the read register takes it now
      if (read_pending && dout !== read_expected) fail_total[b]++;
      read_pending = 0;

      if (rst_n === 1'b1 && $isunknown({bist_en, bist_men, bist_wen, bist_ren})) begin
        report($sformatf("bank %0d: unknown BIST enable at the pins", b));
      end
      // The enables are low throughout the reset, A_BIST_EN from its first edge on
      if (rst_n === 1'b0 && (access_enabled[b] !== 1'b0 || (rst_seen && bist_en !== 1'b0))) begin
        report($sformatf("bank %0d: BIST enable high in reset", b));
      end

      if (bist_en === 1'b1 && bist_men === 1'b1 && (bist_wen === 1'b1 || bist_ren === 1'b1)) begin
        if (operations[b] == WORDS && !checked_background[b]) begin
          checked_background[b] = 1;
          background_ok[b] = u_macro.checkerboard();
        end
        if (operations[b] >= OPERATIONS) begin
          sequence_error($sformatf("bank %0d: operation past the end of the test", b));
        end else begin
          reference(operations[b], write, address, value, solid);
          word = background(address, value, solid);
          if (operations[b] > 0 && edge_count != last_operation[b] + 1) begin
            sequence_error($sformatf("bank %0d: gap before operation %0d", b, operations[b]));
          end
          if (bist_wen !== write || bist_ren !== !write || bist_addr !== address ||
              (write && bist_din !== word)) begin
            sequence_error($sformatf("bank %0d: operation %0d is %s %h data %h, expected %s %h data %h", b,
                                     operations[b], bist_wen ? (bist_ren ? "write-through" : "write") : "read",
                                     bist_addr, bist_din, write ? "write" : "read", address, word));
          end
          if (!write) begin
            read_pending = 1;
            read_expected = word ^ (flip_taken[b] ? 64'd1 << address[5:0] : 64'd0);
            reads_seen[b]++;
          end
        end
        if (operations[b] == 0) first_operation[b] = edge_count;
        last_operation[b] = edge_count;
        operations[b]++;
      end
    end

    // ENABLE RULE
    // At each change of A_BIST_EN, both enables are low and take is high at the two edges before
    // and the two after, unless the core reset is active at any of them.
    logic [3:0] en_history = '0;
    logic [3:0] enable_history = '0;
    logic [3:0] take_history = '0;
    logic [3:0] reset_history = '1;

    always @(posedge clk) begin
      en_history     = {en_history[2:0], bist_en};
      enable_history = {enable_history[2:0], bist_men | u_macro.A_MEN};
      take_history   = {take_history[2:0], take};
      reset_history  = {reset_history[2:0], !rst_n};
      if (en_history[1] !== en_history[2] && reset_history === 4'b0000) begin
        if (enable_history !== 4'b0000) begin
          report($sformatf("bank %0d: an enable is high within two edges of A_BIST_EN changing to %b",
                           b, en_history[1]));
        end
        if (take_history !== 4'b1111) begin
          report($sformatf("bank %0d: take is low within two edges of A_BIST_EN changing to %b",
                           b, en_history[1]));
        end
      end
      if (rst_n === 1'b1 && bist_en === 1'b1 && take !== 1'b1) begin
        report($sformatf("bank %0d: A_BIST_EN high without take", b));
      end
    end
  end

  // CONTROLLER MONITOR
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (!bc_run && {bc_take, bc_bist_en, bc_men, bc_wen, bc_ren, bc_addr, bc_lo, bc_hi, bc_flip} !== '0) begin
        report("broadcast bits high while bc_run is low");
      end
      if (busy !== 1'b1 && hold !== 1'b0) report("hold high while not busy");
      if (busy === 1'b1 && done !== 1'b0) report("done and busy high together");
      if (bc_take === 1'b1 && hold !== 1'b1) report("bc_take high without hold");
      if ($isunknown({hold, busy, done, bc_run})) report("unknown controller output");
    end
  end

  // FAULT LISTS
  fault_t  faults [$];
  expect_t fault_expect [$];
  string   fault_name [$];

  function automatic void add(fault_t setting, string name, expect_t outcome = DETECTED);
    faults.push_back(setting);
    fault_name.push_back(name);
    fault_expect.push_back(outcome);
  endfunction

  function automatic fault_t stuck(logic [10:0] address, int bit_index, bit value);
    fault_t setting;
    setting.kind = STUCK_AT;
    setting.victim_row = row_of(address);
    setting.victim_column = column_of(address, bit_index);
    setting.value = value;
    return setting;
  endfunction

  function automatic fault_t slow(logic [10:0] address, int bit_index, bit rising);
    fault_t setting;
    setting.kind = TRANSITION;
    setting.victim_row = row_of(address);
    setting.victim_column = column_of(address, bit_index);
    setting.rising = rising;
    return setting;
  endfunction

  function automatic fault_t couple(fault_kind_t kind, int aggressor_row, int aggressor_column,
                                    bit rising, int victim_row, int victim_column, bit value = 0);
    fault_t setting;
    setting.kind = kind;
    setting.aggressor_row = aggressor_row;
    setting.aggressor_column = aggressor_column;
    setting.rising = rising;
    setting.victim_row = victim_row;
    setting.victim_column = victim_column;
    setting.value = value;
    return setting;
  endfunction

  function automatic fault_t decoder(fault_kind_t kind, logic [10:0] from, logic [10:0] to = 0);
    fault_t setting;
    setting.kind = kind;
    setting.from = from;
    setting.to = to;
    return setting;
  endfunction

  // Six couplings of one pair: inversion on either transition, idempotent on either transition to
  // either value. A pair in one half of one word is written with one value, so the idempotent
  // couplings that force the value being written are masked and listed as escapes.
  function automatic void add_pair(string name, int aggressor_row, int aggressor_column,
                                   int victim_row, int victim_column, bit same_value = 0);
    add(couple(INVERSION, aggressor_row, aggressor_column, 1, victim_row, victim_column),
        {name, " inversion rise"});
    add(couple(INVERSION, aggressor_row, aggressor_column, 0, victim_row, victim_column),
        {name, " inversion fall"});
    for (int rising = 0; rising < 2; rising++) begin
      for (int value = 0; value < 2; value++) begin
        add(couple(IDEMPOTENT, aggressor_row, aggressor_column, rising, victim_row, victim_column, value),
            $sformatf("%s idempotent %s to %0d", name, rising ? "rise" : "fall", value),
            same_value && rising == value ? ESCAPE : DETECTED);
      end
    end
  endfunction

  function automatic void list_faults();
    // cells
    add(stuck(11'd0, 0, 0), "stuck-at 0 word 0 bit 0");
    add(stuck(11'd2047, 63, 1), "stuck-at 1 word 2047 bit 63");
    add(stuck(11'd1234, 31, 0), "stuck-at 0 word 1234 bit 31");
    add(stuck(11'd5, 32, 1), "stuck-at 1 word 5 bit 32");
    add(slow(11'd100, 7, 1), "transition up word 100 bit 7");
    add(slow(11'd2046, 50, 0), "transition down word 2046 bit 50");
    add(slow(11'd3, 40, 1), "transition up word 3 bit 40");
    add(slow(11'd1027, 31, 0), "transition down word 1027 bit 31");

    // decoder
    add(decoder(DECODER_ALIAS, 11'd17, 11'd18), "address 17 reaches word 18");
    add(decoder(DECODER_ALIAS, 11'd2000, 11'd4), "address 2000 reaches word 4");
    add(decoder(DECODER_ALIAS, 11'd0, 11'd2047), "address 0 reaches word 2047");
    add(decoder(DECODER_OPEN, 11'd1500), "address 1500 reaches no word");
    add(decoder(DECODER_OPEN, 11'd0), "address 0 reaches no word");
    add(decoder(DECODER_OPEN, 11'd2047), "address 2047 reaches no word");

    // vertical neighbours, aggressor above and below, and the array's first and last rows
    add_pair("vertical row 100 on 101 column 37", 100, 37, 101, 37);
    add_pair("vertical row 201 on 200 column 200", 201, 200, 200, 200);
    add_pair("vertical row 0 on 1 column 0", 0, 0, 1, 0);
    add_pair("vertical row 511 on 510 column 255", 511, 255, 510, 255);

    // horizontal neighbours: one bit of adjacent words, two bits' column groups, the seam
    add_pair("horizontal row 300 column 41 on 42", 300, 41, 300, 42);
    add_pair("horizontal row 300 column 170 on 169", 300, 170, 300, 169);
    add_pair("group edge row 50 column 3 on 4", 50, 3, 50, 4);
    add_pair("group edge row 50 column 132 on 131", 50, 132, 50, 131);
    add_pair("seam row 77 bit 31 on bit 32", 77, 127, 77, 128);
    add_pair("seam row 77 bit 32 on bit 31", 77, 128, 77, 127);

    // two bits of one word, in the two halves and in one half
    add_pair("word 1000 bit 10 on bit 50", row_of(11'd1000), column_of(11'd1000, 10),
             row_of(11'd1000), column_of(11'd1000, 50));
    add_pair("word 1500 bit 3 on bit 20", row_of(11'd1500), column_of(11'd1500, 3),
             row_of(11'd1500), column_of(11'd1500, 20), 1);
    add_pair("word 7 bit 60 on bit 33", row_of(11'd7), column_of(11'd7, 60),
             row_of(11'd7), column_of(11'd7, 33), 1);
  endfunction

  // TEST STEPS
  task automatic clear_plan();
    for (int b = 0; b < BANKS; b++) begin
      plan[b].kind = NO_FAULT;
      expected[b] = CLEAN;
    end
  endtask

  task automatic apply_plan();
    -> load_faults;
    @(negedge clk);
  endtask

  task automatic pulse_start(logic [9:0] flip_value);
    @(negedge clk);
    flip = flip_value;
    start = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b0;
  endtask

  // Starts a test from idle and returns the edge at which start was first seen high.
  task automatic begin_test(logic [9:0] flip_value, output longint start_edge);
    if (busy !== 1'b0) report("test started while busy");
    @(negedge clk);
    flip = flip_value;
    start = 1'b1;
    flip_taken = flip_value;
    test_number++;
    @(posedge clk);
    start_edge = edge_count;
    @(negedge clk);
    @(negedge clk);
    start = 1'b0;
  endtask

  // Returns at the falling edge before the rising edge that reads edge_count as target.
  task automatic wait_edge(longint target);
    while (edge_count < target) @(negedge clk);
  endtask

  // Returns the first edge that sees done high.
  task automatic wait_done(output longint done_edge);
    int waited = 0;
    while (done !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (done !== 1'b1) report("no done within the wait limit");
    @(negedge clk);
    done_edge = done_rise_edge;
  endtask

  task automatic check_result(string name, longint start_edge, longint done_edge, int expected_length = LENGTH);
    int    length = int'(done_edge - start_edge) - 1;
    int    flipped = 0;
    string line;

    if (length != expected_length) begin
      report($sformatf("%s: test length %0d cycles, expected %0d", name, length, expected_length));
    end
    if (busy !== 1'b0 || hold !== 1'b0) report($sformatf("%s: busy or hold high after done", name));
    for (int b = 0; b < BANKS; b++) begin
      if (bank_take[b] !== 1'b0 || pins_enabled[b] !== 1'b0) begin
        report($sformatf("%s: bank %0d holds take or a BIST enable after done", name, b));
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      int count = bank_count[b];
      int reference_count = fail_total[b] > 32767 ? 32767 : fail_total[b];

      if (operations[b] != OPERATIONS || reads_seen[b] != READS) begin
        report($sformatf("%s: bank %0d saw %0d operations and %0d reads", name, b, operations[b],
                         reads_seen[b]));
      end else if (last_operation[b] - first_operation[b] + 1 != OPERATIONS) begin
        report($sformatf("%s: bank %0d operations spread over %0d edges", name, b,
                         last_operation[b] - first_operation[b] + 1));
      end

      // FLIP on a fault-free bank fails every read, and each dead comparator bit misses 320
      if (expected[b] == CLEAN && flip_taken[b] && count != READS) begin
        report($sformatf("%s: FLIP count of bank %0d is %0d, expected %0d%s", name, b, count, READS,
                         count < READS ? $sformatf(" (%0d a dead comparator bit)", FLIP_MISS) : ""));
      end
      if (expected[b] != DETECTED && !flip_taken[b] && (count != 0 || bank_fail[b] !== 1'b0)) begin
        report($sformatf("%s: bank %0d without a detected fault has FAIL %b and count %0d", name, b,
                         bank_fail[b], count));
      end
      if (expected[b] == DETECTED && (count == 0 || bank_fail[b] !== 1'b1)) begin
        report($sformatf("%s: fault in bank %0d (%s) not flagged: FAIL %b, count %0d", name, b,
                         plan_name[b], bank_fail[b], count));
      end
      if (expected[b] == DETECTED && fail_total[b] == 0) begin
        report($sformatf("%s: fault in bank %0d (%s) gave no failing read at the macro", name, b,
                         plan_name[b]));
      end
      if (expected[b] == ESCAPE && fail_total[b] != 0) begin
        report($sformatf("%s: escape in bank %0d (%s) failed %0d reads", name, b, plan_name[b],
                         fail_total[b]));
      end
      if ($isunknown(bank_count[b]) || count != reference_count || bank_fail[b] !== (reference_count > 0)) begin
        report($sformatf("%s: bank %0d has FAIL %b and count %0d, the bench counts %0d failing reads",
                         name, b, bank_fail[b], bank_count[b], fail_total[b]));
      end

      if (flip_taken[b]) flipped++;
    end
    check_black(name);
    $display("%s: %0d cycles from start to done (40960 + %0d), %0d banks flipped, counts %s", name,
             length, length - OPERATIONS, flipped, count_list());
  endtask

  function automatic string count_list();
    string text = "";
    for (int b = 0; b < BANKS; b++) text = {text, $sformatf("%0d%s", bank_count[b], b < BANKS - 1 ? " " : "")};
    return text;
  endfunction

  // Every fault-free macro holds 0 in every word.
  task automatic check_black(string name);
    black[0] = bank[0].u_macro.all_zero();
    black[1] = bank[1].u_macro.all_zero();
    black[2] = bank[2].u_macro.all_zero();
    black[3] = bank[3].u_macro.all_zero();
    black[4] = bank[4].u_macro.all_zero();
    black[5] = bank[5].u_macro.all_zero();
    black[6] = bank[6].u_macro.all_zero();
    black[7] = bank[7].u_macro.all_zero();
    black[8] = bank[8].u_macro.all_zero();
    black[9] = bank[9].u_macro.all_zero();
    for (int b = 0; b < BANKS; b++) begin
      if (plan[b].kind == NO_FAULT && !black[b]) report($sformatf("%s: bank %0d is not black at the end", name, b));
    end
  endtask

  task automatic check_cleared(string name);
    if (busy !== 1'b0 || done !== 1'b0 || hold !== 1'b0) begin
      report($sformatf("%s: busy %b done %b hold %b after the core reset", name, busy, done, hold));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (bank_fail[b] !== 1'b0 || bank_count[b] !== '0 || bank_take[b] !== 1'b0 || pins_enabled[b] !== 1'b0) begin
        report($sformatf("%s: bank %0d has FAIL %b count %0d take %b after the core reset", name, b,
                         bank_fail[b], bank_count[b], bank_take[b]));
      end
    end
  endtask

  task automatic core_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    for (int b = 0; b < BANKS; b++) begin
      if (access_enabled[b] !== 1'b0) report($sformatf("bank %0d: BIST enables do not fall in the reset", b));
    end
    repeat (edges) @(negedge clk);
    check_cleared("in reset");
    rst_n = 1'b1;
  endtask

  // RUNS
  longint start_edge;
  longint done_edge;
  longint quiet_edge;
  int     fault_index;
  int     run;

  initial begin
    clear_plan();
    list_faults();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check_cleared("after the first reset");

    // fault-free, with the background checked after pass 0's first element
    begin_test('0, start_edge);
    wait_done(done_edge);
    check_result("fault-free", start_edge, done_edge);
    for (int b = 0; b < BANKS; b++) begin
      if (!checked_background[b] || !background_ok[b]) begin
        report($sformatf("bank %0d: pass 0's background is not a physical checkerboard", b));
      end
    end
    $display("fault-free: the macros see the first operation %0d edges after the start and the last %0d before done is set",
             first_operation[0] - start_edge, done_edge - 1 - last_operation[0]);

    // FLIP on half the banks, then on the other half; FLIP changes after the start and must not count
    begin_test(10'b01_1001_1010, start_edge);
    flip = '1;
    wait_done(done_edge);
    check_result("flip 0x19a", start_edge, done_edge);
    begin_test(10'b10_0110_0101, start_edge);
    flip = '0;
    wait_done(done_edge);
    check_result("flip 0x265", start_edge, done_edge);

    // faults, nine a run, with one bank left clean in turn
    fault_index = 0;
    run = 0;
    while (fault_index < faults.size()) begin
      string name;
      clear_plan();
      for (int b = 0; b < BANKS && fault_index < faults.size(); b++) begin
        if (b == run % BANKS) continue;
        plan[b] = faults[fault_index];
        expected[b] = fault_expect[fault_index];
        plan_name[b] = fault_name[fault_index];
        fault_index++;
      end
      apply_plan();
      name = $sformatf("faults %0d", run);
      begin_test('0, start_edge);

      // starts while busy, in the march and at the edge that sets done, with a FLIP that must not
      // be taken
      if (run == 1) begin
        repeat (12000) @(negedge clk);
        pulse_start('1);
      end
      if (run == 2) begin
        wait_edge(start_edge + LENGTH);
        start = 1'b1;
        flip = '1;
        repeat (2) @(negedge clk);
        start = 1'b0;
      end
      wait_done(done_edge);
      check_result(name, start_edge, done_edge);
      for (int b = 0; b < BANKS; b++) begin
        if (expected[b] != CLEAN) $display("  bank %0d: %s, count %0d", b, plan_name[b], bank_count[b]);
      end
      run++;
    end
    $display("faults: %0d injected, %0d runs", faults.size(), run);

    // drain: quiet low at the start and again for one edge, the test waits for 16 quiet edges
    clear_plan();
    apply_plan();
    @(negedge clk);
    quiet = 1'b0;
    begin_test('0, start_edge);
    pulse_start(10'h3ff);
    repeat (30) @(negedge clk);
    if (bank_take[0] !== 1'b0) report("drain: take before quiet");
    quiet = 1'b1;
    repeat (8) @(negedge clk);
    quiet = 1'b0;
    @(negedge clk);
    quiet = 1'b1;
    @(posedge clk);
    quiet_edge = edge_count;
    while (bc_take !== 1'b1 && edge_count < quiet_edge + 100) @(posedge clk);
    $display("drain: bc_take seen %0d edges after quiet was first seen high", edge_count - quiet_edge);
    if (edge_count - quiet_edge != QUIET_TAKE) begin
      report($sformatf("drain: bc_take seen %0d edges after quiet, expected %0d", edge_count - quiet_edge,
                       QUIET_TAKE));
    end

    // quiet has no effect once the macros are taken; the wait for quiet adds to the length
    @(negedge clk);
    quiet = 1'b0;
    wait_done(done_edge);
    quiet = 1'b1;
    check_result("drain", start_edge, done_edge, LENGTH + int'(quiet_edge - start_edge) - 1);

    // core reset during the drain
    @(negedge clk);
    quiet = 1'b0;
    begin_test('0, start_edge);
    repeat (10) @(negedge clk);
    if (busy !== 1'b1 || hold !== 1'b1) report("drain: not busy and holding");
    core_reset(3);
    repeat (2) @(negedge clk);
    check_cleared("reset in the drain");
    quiet = 1'b1;

    // core reset in mid-test, after the faulty banks have flagged
    clear_plan();
    for (int b = 0; b < 5; b++) begin
      plan[b] = faults[b];
      expected[b] = DETECTED;
      plan_name[b] = fault_name[b];
    end
    apply_plan();
    begin_test(10'b11_0000_0000, start_edge);
    repeat (25000) @(negedge clk);
    for (int b = 0; b < 5; b++) begin
      if (bank_fail[b] !== 1'b1) report($sformatf("mid-test: bank %0d has not flagged before the reset", b));
    end
    core_reset(3);
    repeat (2) @(negedge clk);
    check_cleared("reset in mid-test");

    // a full test after the reset
    clear_plan();
    apply_plan();
    begin_test('0, start_edge);
    wait_done(done_edge);
    check_result("after the reset", start_edge, done_edge);

    // back to back: a start first seen at the edge at which done is first seen is taken, and the
    // next test clears the results of the last
    clear_plan();
    for (int b = 0; b < 5; b++) begin
      plan[b] = faults[b];
      expected[b] = DETECTED;
      plan_name[b] = fault_name[b];
    end
    apply_plan();
    begin_test('0, start_edge);
    wait_edge(start_edge + LENGTH + 1);
    check_result("before back to back", start_edge, start_edge + LENGTH + 1);
    clear_plan();
    -> load_faults;
    start = 1'b1;
    flip = 10'b00_0010_0001;
    flip_taken = flip;
    test_number++;
    @(posedge clk);
    start_edge = edge_count;
    repeat (2) @(negedge clk);
    start = 1'b0;
    wait_done(done_edge);
    check_result("back to back", start_edge, done_edge);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
