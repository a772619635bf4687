// Unit testbench of the register slave with the event counters, the scan-out and both reset synchronizers.
module axi_regs_tb;
  import dsib_pkg::*;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS
  // axi_clk is clk divided by two with aligned rising edges; both are driven
  // from delays so that neither is a delta cycle behind the other.
  logic clk;
  logic axi_clk;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
  end

  always #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      axi_clk = 1'b1;
      #10;
      axi_clk = 1'b0;
      #10;
    end
  end

  // DUT
  logic                       rst_n;
  logic                       axi_rst_n;
  logic                       test_mode;
  logic                       core_rst_n;
  logic                       regs_rst_n;
  logic [11:0]                axi_awaddr;
  logic                       axi_awvalid;
  logic                       axi_awready;
  logic [31:0]                axi_wdata;
  logic [3:0]                 axi_wstrb;
  logic                       axi_wvalid;
  logic                       axi_wready;
  logic [1:0]                 axi_bresp;
  logic                       axi_bvalid;
  logic                       axi_bready;
  logic [11:0]                axi_araddr;
  logic                       axi_arvalid;
  logic                       axi_arready;
  logic [31:0]                axi_rdata;
  logic [1:0]                 axi_rresp;
  logic                       axi_rvalid;
  logic                       axi_rready;
  logic                       cfg_prio;
  logic                       st_te;
  logic                       st_blank;
  logic [ROW_W-1:0]           st_scan_row;
  logic                       st_prio;
  logic                       st_prot_active;
  logic [COL_W-1:0]           win_a_sc;
  logic [COL_W-1:0]           win_a_ec;
  logic [ROW_W-1:0]           win_a_sp;
  logic [ROW_W-1:0]           win_a_ep;
  logic [COL_W-1:0]           win_b_sc;
  logic [COL_W-1:0]           win_b_ec;
  logic [ROW_W-1:0]           win_b_sp;
  logic [ROW_W-1:0]           win_b_ep;
  logic [NUM_COUNTERS-1:0]    events;
  logic [NUM_COUNTERS-1:0]    count_clear;
  logic [NUM_COUNTERS*16-1:0] counts;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_axi (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (regs_rst_n)
  );

  event_counters u_counters (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .scan_en(1'b0),
    .events (events),
    .clear  (count_clear),
    .counts (counts)
  );

  // CORE SIDE
  // The scan-out holds the core's copy of CTRL. Its status replaces the
  // bench's own while status_from_core is set.
  bit                         status_from_core = 1'b0;
  logic                       line_request = 1'b0;
  logic                       core_te;
  logic                       core_blank;
  logic [ROW_W-1:0]           core_scan_row;
  logic                       core_prio;
  logic [23:0]                core_pix_data;
  logic                       core_pix_valid;
  logic                       core_pix_sof;
  logic                       core_pix_eol;
  logic                       core_rd_request;
  logic [BANK_W-1:0]          core_rd_bank;
  logic [ADDR_W-1:0]          core_rd_addr;
  logic                       core_scan_active;

  logic                       status_te;
  logic                       status_blank;
  logic [ROW_W-1:0]           status_scan_row;
  logic                       status_prio;

  assign status_te = status_from_core ? core_te : st_te;
  assign status_blank = status_from_core ? core_blank : st_blank;
  assign status_scan_row = status_from_core ? core_scan_row : st_scan_row;
  assign status_prio = status_from_core ? core_prio : st_prio;

  scan_out u_scan (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .pix_data     (core_pix_data),
    .pix_valid    (core_pix_valid),
    .pix_sof      (core_pix_sof),
    .pix_eol      (core_pix_eol),
    .pix_ready    (1'b1),
    .pix_line_req (line_request),
    .te           (core_te),
    .scan_rd_valid(core_rd_request),
    .scan_rd_bank (core_rd_bank),
    .scan_rd_addr (core_rd_addr),
    .rd_valid     ('0),
    .rd_data      ('0),
    .scan_active  (core_scan_active),
    .scan_row     (core_scan_row),
    .blank        (core_blank),
    .cfg_prio     (cfg_prio),
    .prio         (core_prio)
  );

  axi_regs u_regs (
    .axi_clk       (axi_clk),
    .rst_n         (regs_rst_n),
    .scan_en       (1'b0),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .cfg_prio      (cfg_prio),
    .st_te         (status_te),
    .st_blank      (status_blank),
    .st_scan_row   (status_scan_row),
    .st_prio       (status_prio),
    .st_prot_active(st_prot_active),
    .win_a_sc      (win_a_sc),
    .win_a_ec      (win_a_ec),
    .win_a_sp      (win_a_sp),
    .win_a_ep      (win_a_ep),
    .win_b_sc      (win_b_sc),
    .win_b_ec      (win_b_ec),
    .win_b_sp      (win_b_sp),
    .win_b_ep      (win_b_ep),
    .counts        (counts),
    .count_clear   (count_clear)
  );

  int errors = 0;
  int clk_edge = 0;                             // rising clk edges so far; even ones are axi_clk edges
  int axi_edge = 0;

  task automatic fail(input string message, input bit always_show = 1'b0);
    errors++;
    if (errors <= 20 || always_show) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // CORE STATUS
  // Driven like clk registers; a random mode changes them at random clk edges.
  bit status_random = 1'b0;

  always @(posedge clk) begin
    if (status_random && $urandom_range(3) == 0) begin
      {st_prot_active, st_prio, st_blank, st_te} <= 4'($urandom);
      st_scan_row <= 8'($urandom);
      win_a_sc <= 9'($urandom);
      win_a_ec <= 9'($urandom);
      win_a_sp <= 8'($urandom);
      win_a_ep <= 8'($urandom);
      win_b_sc <= 9'($urandom);
      win_b_ec <= 9'($urandom);
      win_b_sp <= 8'($urandom);
      win_b_ep <= 8'($urandom);
    end
  end

  // COUNTER MODEL (clk domain)
  logic [15:0] model_count [NUM_COUNTERS];
  logic [NUM_COUNTERS-1:0] model_clear_seen = '0;
  bit  counts_checking = 1'b0;
  int  clear_high [NUM_COUNTERS];
  int  clear_pulses = 0;

  initial begin
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      model_count[counter] = '0;
      clear_high[counter] = 0;
    end
  end

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    if (counts_checking) begin
      for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
        if (counts[counter*16 +: 16] !== model_count[counter]) begin
          fail($sformatf("count %0d is %h, expected %h", counter, counts[counter*16 +: 16], model_count[counter]));
        end
        if (count_clear[counter] === 1'b1) begin
          clear_high[counter]++;
        end else if (clear_high[counter] != 0) begin
          if (clear_high[counter] != 2) begin
            fail($sformatf("count_clear %0d high for %0d clk cycles", counter, clear_high[counter]));
          end
          clear_pulses++;
          clear_high[counter] = 0;
        end
      end
    end
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      if (!core_rst_n) begin
        model_count[counter] <= '0;
      end else if (count_clear[counter] && !model_clear_seen[counter]) begin
        model_count[counter] <= '0;
      end else if (events[counter] && model_count[counter] != 16'hFFFF) begin
        model_count[counter] <= model_count[counter] + 1'b1;
      end
    end
    model_clear_seen <= count_clear;
    if (!core_rst_n) begin
      counts_checking <= 1'b1;
    end
  end

  // EVENT SOURCE (clk domain)
  int          event_mode = 0;                  // 0 quiet, 1 random single-cycle pulses, 2 held high
  logic [NUM_COUNTERS-1:0] event_pulse = '0;    // one cycle, from the test sequence
  logic [NUM_COUNTERS-1:0] clear_last = '0;
  bit          probe_armed = 1'b0;
  int          probe_counter = 0;
  int          probe_offset = 0;                // clk cycles after the clear's first cycle
  int          probe_wait = -1;
  int          sent [NUM_COUNTERS];
  int          events_at_axi_edge = 0;
  int          events_between_axi_edges = 0;

  initial begin
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      sent[counter] = 0;
    end
  end

  always @(negedge clk) begin
    events = '0;
    if (event_mode == 1) begin
      for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
        events[counter] = $urandom_range(5) == 0;
      end
    end
    if (event_mode == 2) begin
      events = '1;
    end
    events = events | event_pulse;
    event_pulse = '0;
    if (probe_armed) begin
      if (probe_wait >= 0) begin
        if (probe_wait == 0) begin
          events[probe_counter] = 1'b1;
          probe_armed = 1'b0;
        end
        probe_wait--;
      end else if (count_clear[probe_counter] && !clear_last[probe_counter]) begin
        if (probe_offset == 0) begin
          events[probe_counter] = 1'b1;
          probe_armed = 1'b0;
        end else begin
          probe_wait = probe_offset - 1;
        end
      end
    end
    clear_last = count_clear;
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      if (events[counter]) begin
        sent[counter]++;
        if (clk_edge % 2 == 0) begin
          events_at_axi_edge++;
        end else begin
          events_between_axi_edges++;
        end
      end
    end
  end

  // SLAVE MODEL AND MONITOR (axi_clk domain)
  bit          axi_checking = 1'b0;
  bit          model_aw_full = 1'b0;
  bit          model_w_full = 1'b0;
  logic [11:0] model_aw_address;
  logic [31:0] model_w_data;
  logic [3:0]  model_w_strobe;
  logic        model_ctrl = 1'b1;
  logic [NUM_COUNTERS-1:0] clear_expected = '0;
  bit          b_due = 1'b0;
  logic [1:0]  b_expected;
  bit          r_due = 1'b0;
  logic [31:0] r_expected_data;
  logic [1:0]  r_expected_resp;
  bit          b_waiting = 1'b0;                // bvalid high and not taken at the last edge
  logic [1:0]  b_waiting_resp;
  bit          r_waiting = 1'b0;
  logic [31:0] r_waiting_data;
  logic [1:0]  r_waiting_resp;
  int          aw_count = 0;
  int          w_count = 0;
  int          ar_count = 0;
  int          b_count = 0;
  int          r_count = 0;
  int          aw_edge = 0;
  int          w_edge = 0;
  int          ar_edge = 0;
  int          write_edge = 0;
  int          release_edge = 0;                // first edge after the register reset
  logic [1:0]  b_last_resp;
  logic [31:0] r_last_data;
  logic [1:0]  r_last_resp;
  int          writes_done = 0;
  int          reads_done = 0;
  int          same_edge_pairs = 0;
  logic        regs_rst_n_last = 1'b0;

  function automatic logic [31:0] expected_read(input logic [11:0] address, output logic [1:0] response);
    int word;
    word = int'(address[11:2]);
    response = OKAY;
    case (word)
      0: return 32'h4453_4942;
      1: return 32'(model_ctrl);
      2: return 32'(status_te) | 32'(status_blank) << 1 | 32'(status_scan_row) << 8 | 32'(status_prio) << 16
                 | 32'(st_prot_active) << 17;
      4: return 32'(win_a_sc) | 32'(win_a_ec) << 16;
      5: return 32'(win_a_sp) | 32'(win_a_ep) << 16;
      6: return 32'(win_b_sc) | 32'(win_b_ec) << 16;
      7: return 32'(win_b_sp) | 32'(win_b_ep) << 16;
      8, 9, 10, 11, 12, 13, 14, 15: return 32'(model_count[word - 8]);
      default: begin
        response = SLVERR;
        return 32'h0;
      end
    endcase
  endfunction

  always @(posedge axi_clk) begin
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic [31:0] value;
    bit          have_address;
    bit          have_data;
    int          word;
    axi_edge <= axi_edge + 1;
    regs_rst_n_last <= regs_rst_n;
    if (regs_rst_n && !regs_rst_n_last) begin
      release_edge <= axi_edge;
    end

    // readies and responses are low in reset
    if (regs_rst_n === 1'b0 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
      fail("a ready is high in reset");
    end
    if (regs_rst_n === 1'b0 && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
      fail("a response is pending in reset");
    end

    if (axi_checking && regs_rst_n === 1'b1) begin
      if (count_clear !== clear_expected) begin
        fail($sformatf("count_clear %b, expected %b", count_clear, clear_expected));
      end
      if (cfg_prio !== model_ctrl) begin
        fail($sformatf("cfg_prio %b, expected %b", cfg_prio, model_ctrl));
      end
      if (b_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== b_waiting_resp)) begin
        fail("write response changed before it was taken");
      end
      if (r_waiting && (axi_rvalid !== 1'b1 || axi_rdata !== r_waiting_data || axi_rresp !== r_waiting_resp)) begin
        fail("read response changed before it was taken");
      end
      if (axi_bvalid === 1'b1 && !b_due) begin
        fail("write response without a write");
      end
      if (axi_rvalid === 1'b1 && !r_due) begin
        fail("read response without a read");
      end
      // every transfer is taken when it arrives, one write and one read at a time
      if (axi_awvalid && !model_aw_full && !b_due && axi_awready !== 1'b1) begin
        fail("write address not taken on arrival");
      end
      if (axi_wvalid && !model_w_full && !b_due && axi_wready !== 1'b1) begin
        fail("write data not taken on arrival");
      end
      if (axi_arvalid && !r_due && axi_arready !== 1'b1) begin
        fail("read address not taken on arrival");
      end
      if (axi_awready === 1'b1 && (model_aw_full || b_due)) begin
        fail("second write address taken");
      end
      if (axi_wready === 1'b1 && (model_w_full || b_due)) begin
        fail("second write data taken");
      end
      if (axi_arready === 1'b1 && r_due) begin
        fail("second read address taken");
      end
    end
    b_waiting <= axi_bvalid === 1'b1 && !axi_bready && regs_rst_n;
    b_waiting_resp <= axi_bresp;
    r_waiting <= axi_rvalid === 1'b1 && !axi_rready && regs_rst_n;
    r_waiting_data <= axi_rdata;
    r_waiting_resp <= axi_rresp;

    if (!regs_rst_n) begin
      axi_checking <= 1'b1;
      model_aw_full <= 1'b0;
      model_w_full <= 1'b0;
      model_ctrl <= 1'b1;
      clear_expected <= '0;
      b_due <= 1'b0;
      r_due <= 1'b0;
    end else if (axi_checking) begin
      clear_expected <= '0;

      // write model
      have_address = model_aw_full;
      address = model_aw_address;
      have_data = model_w_full;
      data = model_w_data;
      strobe = model_w_strobe;
      if (axi_awvalid && axi_awready) begin
        aw_count++;
        aw_edge = axi_edge;
        have_address = 1'b1;
        address = axi_awaddr;
      end
      if (axi_wvalid && axi_wready) begin
        w_count++;
        w_edge = axi_edge;
        have_data = 1'b1;
        data = axi_wdata;
        strobe = axi_wstrb;
      end
      if (have_address && have_data) begin
        word = int'(address[11:2]);
        response = (word <= 2 || (word >= 4 && word <= 15)) ? OKAY : SLVERR;
        if (word == 1 && strobe[0]) begin
          model_ctrl <= data[0];
        end
        if (word >= 8 && word <= 15) begin
          clear_expected <= NUM_COUNTERS'(1) << (word - 8);
        end
        b_due <= 1'b1;
        b_expected <= response;
        write_edge = axi_edge;
        model_aw_full <= 1'b0;
        model_w_full <= 1'b0;
      end else begin
        model_aw_full <= have_address;
        model_aw_address <= address;
        model_w_full <= have_data;
        model_w_data <= data;
        model_w_strobe <= strobe;
      end

      // write response
      if (axi_bvalid && axi_bready) begin
        b_count++;
        b_last_resp = axi_bresp;
        writes_done++;
        if (axi_bresp !== b_expected) begin
          fail($sformatf("write response %b, expected %b", axi_bresp, b_expected));
        end
        b_due <= 1'b0;
      end

      // read model: the value at the edge that takes the address
      if (axi_arvalid && axi_arready) begin
        ar_count++;
        ar_edge = axi_edge;
        value = expected_read(axi_araddr, response);
        r_expected_data <= value;
        r_expected_resp <= response;
        r_due <= 1'b1;
        if (ar_edge == write_edge && axi_edge == write_edge) begin
          same_edge_pairs++;
        end
      end
      if (axi_rvalid && axi_rready) begin
        r_count++;
        reads_done++;
        r_last_data = axi_rdata;
        r_last_resp = axi_rresp;
        if (axi_rdata !== r_expected_data || axi_rresp !== r_expected_resp) begin
          fail($sformatf("read %h %b, expected %h %b", axi_rdata, axi_rresp, r_expected_data, r_expected_resp));
        end
        r_due <= 1'b0;
      end
    end
  end

  // MASTER
  // Every task starts and ends just after a falling edge of axi_clk.
  task automatic send_address(input logic [11:0] address, input int delay);
    int count_before;
    repeat (delay) @(negedge axi_clk);
    count_before = aw_count;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    do @(negedge axi_clk); while (aw_count == count_before);
    axi_awvalid = 1'b0;
    axi_awaddr = 12'($urandom);
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    int count_before;
    repeat (delay) @(negedge axi_clk);
    count_before = w_count;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    do @(negedge axi_clk); while (w_count == count_before);
    axi_wvalid = 1'b0;
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
  endtask

  task automatic take_response(input int delay, output logic [1:0] response);
    int count_before;
    count_before = b_count;
    repeat (delay) @(negedge axi_clk);
    axi_bready = 1'b1;
    do @(negedge axi_clk); while (b_count == count_before);
    axi_bready = 1'b0;
    response = b_last_resp;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int address_delay, input int data_delay, input int response_delay,
                                output logic [1:0] response);
    fork
      send_address(address, address_delay);
      send_data(data, strobe, data_delay);
    join
    take_response(response_delay, response);
  endtask

  task automatic read_register(input logic [11:0] address, input int address_delay, input int ready_delay,
                               output logic [31:0] data, output logic [1:0] response);
    int count_before;
    repeat (address_delay) @(negedge axi_clk);
    count_before = ar_count;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(negedge axi_clk); while (ar_count == count_before);
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
    count_before = r_count;
    repeat (ready_delay) @(negedge axi_clk);
    axi_rready = 1'b1;
    do @(negedge axi_clk); while (r_count == count_before);
    axi_rready = 1'b0;
    data = r_last_data;
    response = r_last_resp;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0]  actual;
    read_register(address, 0, 0, data, actual);
    if (data !== value || actual !== response) begin
      fail($sformatf("read of %h gave %h %b, expected %h %b", address, data, actual, value, response));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] response);
    logic [1:0] actual;
    write_register(address, data, strobe, 0, 0, 0, actual);
    if (actual !== response) begin
      fail($sformatf("write of %h gave %b, expected %b", address, actual, response));
    end
  endtask

  task automatic pulse_reset(input bit core, input int cycles);
    if (core) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (cycles) @(negedge clk);
      rst_n = 1'b1;
    end else begin
      @(negedge axi_clk);
      axi_rst_n = 1'b0;
      repeat (cycles) @(negedge axi_clk);
      axi_rst_n = 1'b1;
    end
  endtask

  task automatic wait_idle();
    repeat (4) @(negedge axi_clk);
  endtask

  // CROSSING SWEEP
  // The model sees only the pins: a reset acts from the third edge of its
  // clock after its pin falls to the second edge after it rises.
  localparam int          NEVER              = 32'h3FFF_FFFF;
  localparam int          CORE_RESET_CYCLES  = 6;
  localparam int          REGS_RESET_CYCLES  = 8;            // 4 axi_clk cycles
  localparam logic [31:0] CTRL_FIELDS        = 32'h0000_0001;
  localparam logic [31:0] CTRL_DEFAULT       = 32'h0000_0001;

  bit          sweep_on = 1'b0;
  bit          sweep_core;
  bit          sweep_regs;
  int          sweep_fall;                      // both pins fall just after this clk edge
  int          sweep_base;                      // first edge that can take the write
  int          sweep_request;                   // edge that sees the row 0 line request
  logic [31:0] sweep_value;
  int          sweep_errors = 0;
  bit          sweep_point_failed;
  string       sweep_label;

  logic [31:0] model_ctrl_word;
  logic [31:0] model_copy;
  logic        model_blank;
  int          model_write_at;
  int          model_read_at;
  int          model_b_at;
  int          model_r_at;
  logic [31:0] model_status;
  int          seen_aw_at;
  int          seen_w_at;
  int          seen_read_at;
  int          seen_b_at;
  int          seen_r_at;
  logic [31:0] seen_status;

  function automatic logic [31:0] core_copy_word();
    return 32'(core_prio);
  endfunction

  function automatic logic [31:0] cfg_word();
    return 32'(cfg_prio);
  endfunction

  function automatic logic [31:0] status_word(input logic [31:0] copy, input logic blank);
    return 32'(blank) | 32'(blank) << 1 | 32'(copy[0]) << 16;
  endfunction

  // the count-th axi_clk edge after a pin change just after clk edge change_at
  function automatic int axi_edge_after(input int change_at, input int count);
    return change_at + 2 * count - change_at % 2;
  endfunction

  function automatic bit core_acts(input int at);
    return sweep_core && at >= sweep_fall + 3 && at <= sweep_fall + CORE_RESET_CYCLES + 2;
  endfunction

  function automatic bit regs_acts(input int at);
    return sweep_regs && at % 2 == 0 && at >= axi_edge_after(sweep_fall, 3)
           && at <= axi_edge_after(sweep_fall + REGS_RESET_CYCLES, 2);
  endfunction

  function automatic string edge_text(input int at);
    return at == NEVER ? "none" : $sformatf("%0d", at);
  endfunction

  task automatic sweep_fail(input string message);
    sweep_errors++;
    fail($sformatf("sweep: %s", message), sweep_errors <= 10);
    if (!sweep_point_failed && sweep_errors <= 10) begin
      $display("  in the point with %s", sweep_label);
    end
    sweep_point_failed = 1'b1;
  endtask

  // model and observation at each clk edge, from the values before it
  always @(posedge clk) begin
    int  at;
    bit  core_now;
    bit  regs_now;
    at = clk_edge;
    if (sweep_on) begin
      core_now = core_acts(at);
      regs_now = regs_acts(at);
      if (at % 2 == 0) begin
        if (axi_awvalid && axi_awready) seen_aw_at = at;
        if (axi_wvalid && axi_wready) seen_w_at = at;
        if (axi_arvalid && axi_arready) seen_read_at = at;
        if (axi_bvalid && axi_bready) seen_b_at = at;
        if (axi_rvalid && axi_rready) begin
          seen_r_at = at;
          seen_status = axi_rdata;
        end
        if (regs_now && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
          sweep_fail($sformatf("a ready is high at edge %0d, at which the register reset acts", at));
        end
        if (model_read_at == NEVER && at >= sweep_base + 2 && !regs_now) begin
          model_read_at = at;
          model_status = status_word(model_copy, model_blank);
        end
      end

      if (core_now || (at == sweep_request && model_blank)) begin
        model_copy = model_ctrl_word;
      end
      if (core_now) begin
        model_blank = 1'b1;
      end else if (at == sweep_request) begin
        model_blank = 1'b0;
      end

      if (at % 2 == 0) begin
        if (regs_now) begin
          model_ctrl_word = CTRL_DEFAULT;
        end else begin
          if (model_write_at == NEVER && at >= sweep_base) begin
            model_write_at = at;
            model_ctrl_word = sweep_value & CTRL_FIELDS;
          end
          if (at == model_write_at + 2) model_b_at = at;
          if (at == model_read_at + 2) model_r_at = at;
        end
      end
    end
  end

  // pins and master, just after each clk edge
  always @(negedge clk) begin
    int at;
    at = clk_edge - 1;
    if (sweep_on) begin
      if (sweep_core && at == sweep_fall) rst_n = 1'b0;
      if (sweep_core && at == sweep_fall + CORE_RESET_CYCLES) rst_n = 1'b1;
      if (sweep_regs && at == sweep_fall) axi_rst_n = 1'b0;
      if (sweep_regs && at == sweep_fall + REGS_RESET_CYCLES) axi_rst_n = 1'b1;
      line_request = at + 1 == sweep_request;
      if (at + 2 == sweep_base) begin
        axi_awaddr = 12'h004;
        axi_awvalid = 1'b1;
        axi_wdata = sweep_value;
        axi_wstrb = 4'b0001;
        axi_wvalid = 1'b1;
      end
      if (at == sweep_base) begin
        axi_araddr = 12'h008;
        axi_arvalid = 1'b1;
      end
      if (seen_aw_at != NEVER) axi_awvalid = 1'b0;
      if (seen_w_at != NEVER) axi_wvalid = 1'b0;
      if (seen_read_at != NEVER) axi_arvalid = 1'b0;

      if (core_copy_word() !== model_copy) begin
        sweep_fail($sformatf("core copy %h after edge %0d, expected %h", core_copy_word(), at, model_copy));
      end
      if (core_blank !== model_blank || core_te !== model_blank) begin
        sweep_fail($sformatf("blank %b te %b after edge %0d, expected %b", core_blank, core_te, at, model_blank));
      end
      if (core_pix_valid !== 1'b0) begin
        sweep_fail($sformatf("pix_valid %b after edge %0d", core_pix_valid, at));
      end
      if (cfg_word() !== model_ctrl_word) begin
        sweep_fail($sformatf("CTRL %h after edge %0d, expected %h", cfg_word(), at, model_ctrl_word));
      end
    end
  end

  // One point of the sweep from a known start: CTRL at old, the copy loaded
  // from it by a core reset, the scan-out in blanking.
  task automatic sweep_point(input bit core, input bit regs, input int fall_offset, input int request_offset,
                             input logic [31:0] old_value, input logic [31:0] new_value,
                             inout int outcomes [4]);
    logic [31:0] data;
    logic [1:0]  response;
    int          start;
    sweep_label = core ? (regs ? "both resets" : "the core reset") : "the register reset";
    sweep_label = $sformatf("%s, pins %0d clk cycles from the write, row 0 request at %0d, CTRL %h then %h",
                            sweep_label, fall_offset, request_offset, old_value, new_value);
    sweep_point_failed = 1'b0;
    expect_write(12'h004, old_value, 4'b0001, OKAY);
    pulse_reset(1, CORE_RESET_CYCLES);
    wait_idle();
    if (core_copy_word() !== (old_value & CTRL_FIELDS) || core_blank !== 1'b1) begin
      sweep_fail($sformatf("start: core copy %h blank %b", core_copy_word(), core_blank));
    end

    @(negedge clk);
    start = clk_edge - 1;
    sweep_core = core;
    sweep_regs = regs;
    sweep_base = start + 20 + start % 2;
    sweep_fall = sweep_base + fall_offset;
    sweep_request = sweep_base + request_offset;
    sweep_value = new_value;
    model_ctrl_word = old_value & CTRL_FIELDS;
    model_copy = old_value & CTRL_FIELDS;
    model_blank = 1'b1;
    model_write_at = NEVER;
    model_read_at = NEVER;
    model_b_at = NEVER;
    model_r_at = NEVER;
    seen_aw_at = NEVER;
    seen_w_at = NEVER;
    seen_read_at = NEVER;
    seen_b_at = NEVER;
    seen_r_at = NEVER;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    sweep_on = 1'b1;
    while (clk_edge - 1 < sweep_base + 32) @(negedge clk);
    sweep_on = 1'b0;
    line_request = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    if (seen_aw_at != model_write_at || seen_w_at != model_write_at) begin
      sweep_fail($sformatf("write taken at edges %s and %s, expected %s", edge_text(seen_aw_at), edge_text(seen_w_at),
                            edge_text(model_write_at)));
    end
    if (seen_read_at != model_read_at) begin
      sweep_fail($sformatf("read taken at edge %s, expected %s", edge_text(seen_read_at), edge_text(model_read_at)));
    end
    if (seen_b_at != model_b_at) begin
      sweep_fail($sformatf("write response at edge %s, expected %s", edge_text(seen_b_at), edge_text(model_b_at)));
    end
    if (seen_r_at != model_r_at) begin
      sweep_fail($sformatf("read response at edge %s, expected %s", edge_text(seen_r_at), edge_text(model_r_at)));
    end else if (seen_r_at != NEVER && seen_status !== model_status) begin
      sweep_fail($sformatf("STATUS read %h, expected %h", seen_status, model_status));
    end
    read_register(12'h004, 0, 0, data, response);
    if (data !== model_ctrl_word) begin
      sweep_fail($sformatf("CTRL read %h after the point, expected %h", data, model_ctrl_word));
    end

    if (model_copy == (old_value & CTRL_FIELDS)) outcomes[0]++;
    if (model_copy == (new_value & CTRL_FIELDS)) outcomes[1]++;
    if (model_copy == CTRL_DEFAULT) outcomes[2]++;
    if (model_b_at == NEVER || model_r_at == NEVER) outcomes[3]++;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          pairs_before;
    int          count_before;
    int          checks;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    st_te = 1'b1;
    st_blank = 1'b1;
    st_scan_row = '0;
    st_prio = 1'b1;
    st_prot_active = 1'b0;
    win_a_sc = 9'd0;
    win_a_ec = 9'd319;
    win_a_sp = 8'd0;
    win_a_ep = 8'd239;
    win_b_sc = 9'd0;
    win_b_ec = 9'd319;
    win_b_sp = 8'd0;
    win_b_ep = 8'd239;
    repeat (6) @(negedge axi_clk);

    // reset synchronizers: two edges to assert and to release, bypassed in test mode
    $display("reset synchronizers");
    rst_n = 1'b1;
    @(negedge clk);
    if (core_rst_n !== 1'b0) fail("core reset released after one edge");
    @(negedge clk);
    if (core_rst_n !== 1'b1) fail("core reset not released after two edges");
    rst_n = 1'b0;
    @(negedge clk);
    if (core_rst_n !== 1'b1) fail("core reset asserted after one edge");
    @(negedge clk);
    if (core_rst_n !== 1'b0) fail("core reset not asserted after two edges");
    @(negedge axi_clk);
    axi_rst_n = 1'b1;
    @(negedge axi_clk);
    if (regs_rst_n !== 1'b0) fail("register reset released after one edge");
    @(negedge axi_clk);
    if (regs_rst_n !== 1'b1) fail("register reset not released after two edges");
    axi_rst_n = 1'b0;
    repeat (2) @(negedge axi_clk);
    if (regs_rst_n !== 1'b0) fail("register reset not asserted after two edges");
    test_mode = 1'b1;
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #1;
    if (core_rst_n !== 1'b1 || regs_rst_n !== 1'b1) fail("test mode does not pass the pins");
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #1;
    if (core_rst_n !== 1'b0 || regs_rst_n !== 1'b0) fail("test mode does not pass the pins");
    test_mode = 1'b0;
    repeat (4) @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge axi_clk);

    // reset values
    $display("reset values");
    expect_read(12'h000, 32'h4453_4942, OKAY);
    expect_read(12'h004, 32'h0000_0001, OKAY);
    expect_read(12'h008, 32'h0001_0003, OKAY);
    expect_read(12'h010, 32'h013F_0000, OKAY);
    expect_read(12'h014, 32'h00EF_0000, OKAY);
    expect_read(12'h018, 32'h013F_0000, OKAY);
    expect_read(12'h01C, 32'h00EF_0000, OKAY);
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      expect_read(12'h020 + 12'(4 * counter), 32'h0, OKAY);
    end

    // status and window fields
    $display("status and window fields");
    st_te = 1'b1;
    st_blank = 1'b0;
    st_scan_row = 8'hA5;
    st_prio = 1'b0;
    st_prot_active = 1'b1;
    win_a_sc = 9'h1A5;
    win_a_ec = 9'h05A;
    win_a_sp = 8'hC3;
    win_a_ep = 8'h3C;
    win_b_sc = 9'h0F0;
    win_b_ec = 9'h10F;
    win_b_sp = 8'h81;
    win_b_ep = 8'h18;
    expect_read(12'h008, 32'h0002_A501, OKAY);
    expect_read(12'h010, 32'h005A_01A5, OKAY);
    expect_read(12'h014, 32'h003C_00C3, OKAY);
    expect_read(12'h018, 32'h010F_00F0, OKAY);
    expect_read(12'h01C, 32'h0018_0081, OKAY);
    st_te = 1'b0;
    st_blank = 1'b1;
    st_prio = 1'b1;
    st_prot_active = 1'b0;
    expect_read(12'h008, 32'h0001_A502, OKAY);

    // CTRL and its strobe
    $display("CTRL and strobes");
    expect_write(12'h004, 32'h0000_0000, 4'b0001, OKAY);
    expect_read(12'h004, 32'h0, OKAY);
    if (cfg_prio !== 1'b0) fail("cfg_prio not written");
    expect_write(12'h004, 32'hFFFF_FFFF, 4'b1110, OKAY);
    expect_read(12'h004, 32'h0, OKAY);
    expect_write(12'h004, 32'hFFFF_FFFF, 4'b1111, OKAY);
    expect_read(12'h004, 32'h1, OKAY);
    expect_write(12'h004, 32'hFFFF_FFFE, 4'b0001, OKAY);
    expect_read(12'h004, 32'h0, OKAY);
    expect_write(12'h007, 32'h0000_0001, 4'b0001, OKAY);
    expect_read(12'h006, 32'h1, OKAY);
    expect_read(12'h005, 32'h1, OKAY);

    // read-only registers take writes with OKAY and keep their value
    $display("read-only registers");
    expect_write(12'h000, 32'h0, 4'b1111, OKAY);
    expect_write(12'h008, 32'h0, 4'b1111, OKAY);
    expect_write(12'h010, 32'h0, 4'b1111, OKAY);
    expect_write(12'h01C, 32'h0, 4'b1111, OKAY);
    expect_read(12'h000, 32'h4453_4942, OKAY);
    expect_read(12'h010, 32'h005A_01A5, OKAY);
    expect_read(12'h004, 32'h1, OKAY);

    // unmapped addresses
    $display("unmapped addresses");
    expect_read(12'h00C, 32'h0, SLVERR);
    expect_read(12'h040, 32'h0, SLVERR);
    expect_read(12'h044, 32'h0, SLVERR);
    expect_read(12'h100, 32'h0, SLVERR);
    expect_read(12'h824, 32'h0, SLVERR);
    expect_read(12'hFFC, 32'h0, SLVERR);
    expect_write(12'h044, 32'h0, 4'b1111, SLVERR);
    expect_write(12'h404, 32'h0, 4'b1111, SLVERR);
    expect_write(12'h00C, 32'h0, 4'b1111, SLVERR);
    expect_write(12'h824, 32'h0, 4'b1111, SLVERR);
    expect_read(12'h004, 32'h1, OKAY);

    // write address and data in either order
    $display("write address and data order");
    for (int trial = 0; trial < 24; trial++) begin
      int address_delay;
      int data_delay;
      address_delay = trial % 4;
      data_delay = (trial / 4) % 4;
      write_register(12'h004, 32'(trial % 2), 4'b0001, address_delay, data_delay, trial % 3, response);
      if (response !== OKAY) fail("write response not OKAY");
      if (data_delay > address_delay && aw_edge >= w_edge) fail("address not taken count_before the data");
      if (address_delay > data_delay && w_edge >= aw_edge) fail("data not taken count_before the address");
      expect_read(12'h004, 32'(trial % 2), OKAY);
    end

    // responses wait for their ready
    $display("held responses");
    write_register(12'h004, 32'h0, 4'b0001, 0, 0, 7, response);
    read_register(12'h004, 0, 6, data, response);
    if (data !== 32'h0) fail("held read");
    fork
      write_register(12'h004, 32'h1, 4'b0001, 0, 0, 5, response);
      read_register(12'h000, 1, 9, data, response);
    join
    wait_idle();

    // a read and a write of one register in the same cycle
    $display("read and write in one cycle");
    for (int trial = 0; trial < 4; trial++) begin
      pairs_before = same_edge_pairs;
      fork
        write_register(12'h004, 32'(trial % 2), 4'b0001, 0, 0, 0, response);
        read_register(12'h004, 0, 0, data, response);
      join
      if (same_edge_pairs != pairs_before + 1) fail("read and write not taken at one edge");
      if (data !== 32'((trial + 1) % 2)) fail($sformatf("read beside a write returned %h", data));
      expect_read(12'h004, 32'(trial % 2), OKAY);
    end

    // counters with single-cycle events at both phases of axi_clk
    $display("event counters");
    pulse_reset(1, 4);
    wait_idle();
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      sent[counter] = 0;
    end
    event_mode = 1;
    repeat (400) @(negedge clk);
    event_mode = 0;
    repeat (4) @(negedge clk);
    @(negedge axi_clk);
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      expect_read(12'h020 + 12'(4 * counter), 32'(sent[counter]), OKAY);
    end

    // reads while the counts move
    status_random = 1'b1;
    event_mode = 1;
    for (int trial = 0; trial < 200; trial++) begin
      read_register(12'(4 * $urandom_range(15)), $urandom_range(2), $urandom_range(2), data, response);
    end
    status_random = 1'b0;
    event_mode = 0;
    wait_idle();

    // a clear and an event in the same clk cycle
    $display("clear against event");
    checks = 0;
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      for (int offset = 0; offset < 3; offset++) begin
        event_pulse[counter] = 1'b1;
        repeat (3) @(negedge axi_clk);
        probe_counter = counter;
        probe_offset = offset;
        probe_wait = -1;
        probe_armed = 1'b1;
        expect_write(12'h020 + 12'(4 * counter), $urandom, 4'($urandom), OKAY);
        repeat (2) @(negedge axi_clk);
        if (probe_armed) fail("probe event not sent");
        expect_read(12'h020 + 12'(4 * counter), offset == 0 ? 32'h0 : 32'h1, OKAY);
        checks++;
      end
    end
    if (clear_pulses < 2 * NUM_COUNTERS) fail("too few clear pulses");

    // saturation
    $display("saturation");
    event_mode = 2;
    repeat (65540) @(negedge clk);
    @(negedge axi_clk);
    for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
      expect_read(12'h020 + 12'(4 * counter), 32'h0000_FFFF, OKAY);
    end
    event_mode = 0;
    wait_idle();
    expect_read(12'h02C, 32'h0000_FFFF, OKAY);
    expect_write(12'h02C, 32'h0, 4'b0000, OKAY);
    expect_read(12'h02C, 32'h0, OKAY);
    expect_read(12'h028, 32'h0000_FFFF, OKAY);

    // core reset alone: counts cleared, configuration kept
    $display("core reset alone");
    expect_write(12'h004, 32'h0, 4'b0001, OKAY);
    fork
      pulse_reset(1, 4);
      expect_read(12'h004, 32'h0, OKAY);
    join
    wait_idle();
    expect_read(12'h028, 32'h0, OKAY);
    expect_read(12'h004, 32'h0, OKAY);

    // register reset alone: configuration back to its default, counts kept
    $display("register reset alone");
    event_pulse = 8'h81;
    wait_idle();
    pulse_reset(0, 4);
    wait_idle();
    expect_read(12'h004, 32'h1, OKAY);
    expect_read(12'h020, 32'h1, OKAY);
    expect_read(12'h03C, 32'h1, OKAY);

    // Register reset alone at its minimum, at two phases of the pin, with PRIO
    // cleared: it must bring back the default even where nothing is written.
    $display("register reset alone at its minimum");
    for (int phase = 0; phase < 2; phase++) begin
      expect_write(12'h004, 32'h0000_0030, 4'b0001, OKAY);
      expect_read(12'h004, 32'h0, OKAY);
      @(negedge axi_clk);
      #(5 * phase);
      axi_rst_n = 1'b0;
      #80;
      axi_rst_n = 1'b1;
      wait_idle();
      if (cfg_prio !== 1'b1) fail($sformatf("case A: cfg_prio %b after the register reset alone", cfg_prio), 1);
      read_register(12'h004, 0, 0, data, response);
      if (data !== 32'h1) fail($sformatf("case A: CTRL %h after the register reset alone", data), 1);
    end

    // Core reset alone at its minimum with CTRL changed: the write data bus
    // holds the other value throughout, so a register file that loads during
    // the core reset shows it. The counters follow the core reset.
    $display("core reset alone at its minimum");
    expect_write(12'h004, 32'h0000_0010, 4'b0001, OKAY);
    event_pulse = 8'h24;
    wait_idle();
    expect_read(12'h028, 32'h1, OKAY);
    axi_awaddr = 12'h004;
    axi_wdata = 32'hFFFF_FFFF;
    axi_wstrb = 4'b1111;
    pulse_reset(1, 6);
    wait_idle();
    if (cfg_prio !== 1'b0) fail($sformatf("case B: cfg_prio %b after the core reset alone", cfg_prio), 1);
    read_register(12'h004, 0, 0, data, response);
    if (data !== 32'h0) fail($sformatf("case B: CTRL %h after the core reset alone", data), 1);
    expect_read(12'h028, 32'h0, OKAY);
    expect_read(12'h034, 32'h0, OKAY);

    // register reset in mid-transfer
    $display("register reset in mid-transfer");
    expect_write(12'h004, 32'h0, 4'b0001, OKAY);
    send_address(12'h004, 0);
    pulse_reset(0, 4);
    repeat (2) @(negedge axi_clk);
    send_data(32'h0, 4'b0001, 0);
    repeat (6) @(negedge axi_clk);
    if (b_due || axi_bvalid !== 1'b0) fail("write completed across a reset");
    expect_read(12'h004, 32'h1, OKAY);
    send_address(12'h004, 0);
    take_response(0, response);
    expect_read(12'h004, 32'h0, OKAY);

    send_data(32'h1, 4'b0001, 0);
    pulse_reset(0, 4);
    repeat (2) @(negedge axi_clk);
    send_address(12'h004, 0);
    repeat (6) @(negedge axi_clk);
    if (b_due || axi_bvalid !== 1'b0) fail("write completed across a reset");
    send_data(32'h0, 4'b0001, 0);
    take_response(0, response);
    expect_read(12'h004, 32'h0, OKAY);

    fork
      send_address(12'h004, 0);
      send_data(32'h1, 4'b0001, 0);
    join
    repeat (2) @(negedge axi_clk);
    if (axi_bvalid !== 1'b1) fail("no write response");
    axi_araddr = 12'h000;
    axi_arvalid = 1'b1;
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    pulse_reset(0, 4);
    @(negedge axi_clk);
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) fail("responses survived a reset");
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    count_before = b_count + r_count;
    repeat (4) @(negedge axi_clk);
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (b_count + r_count != count_before) fail("response after a reset");
    expect_read(12'h004, 32'h1, OKAY);

    // an access waiting through the reset is taken in the first cycle after it
    $display("access in the first cycle after reset");
    expect_write(12'h004, 32'h0, 4'b0001, OKAY);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (3) @(negedge axi_clk);
    axi_awaddr = 12'h004;
    axi_awvalid = 1'b1;
    axi_wdata = 32'h0;
    axi_wstrb = 4'b0001;
    axi_wvalid = 1'b1;
    axi_araddr = 12'h004;
    axi_arvalid = 1'b1;
    repeat (2) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    count_before = aw_count;
    while (aw_count == count_before) @(negedge axi_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    if (aw_edge != release_edge || w_edge != release_edge || ar_edge != release_edge) begin
      fail($sformatf("access taken at edge %0d, reset ended at %0d", aw_edge, release_edge));
    end
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    repeat (2) @(negedge axi_clk);
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (r_last_data !== 32'h1) fail("read in the first cycle after reset");
    expect_read(12'h004, 32'h0, OKAY);

    // random traffic against the model
    $display("random traffic");
    status_random = 1'b1;
    event_mode = 1;
    for (int trial = 0; trial < 3000; trial++) begin
      logic [11:0] address;
      address = $urandom_range(3) == 0 ? 12'($urandom) : 12'(4 * $urandom_range(16) + $urandom_range(3));
      case ($urandom_range(3))
        0: begin
          write_register(address, $urandom, 4'($urandom), $urandom_range(3), $urandom_range(3), $urandom_range(2), response);
        end
        1: begin
          read_register(address, $urandom_range(2), $urandom_range(3), data, response);
        end
        default: begin
          fork
            write_register(address, $urandom, 4'($urandom), $urandom_range(1), $urandom_range(1), $urandom_range(2), response);
            read_register(12'(4 * $urandom_range(16)), $urandom_range(1), $urandom_range(2), data, response);
          join
        end
      endcase
      if ($urandom_range(299) == 0) begin
        pulse_reset($urandom_range(1), 4 + $urandom_range(3));
      end
    end
    status_random = 1'b0;
    event_mode = 0;
    wait_idle();

    // each reset across a CTRL write into the core and a STATUS read
    $display("crossing sweep");
    wait_idle();
    status_from_core = 1'b1;
    st_prot_active = 1'b0;
    begin
      int outcomes [4];
      int points;
      logic [31:0] old_values [2];
      logic [31:0] new_values [2];
      outcomes = '{default: 0};
      points = 0;
      old_values = '{32'h0000_0000, 32'h0000_0011};
      new_values = '{32'h0000_0021, 32'h0000_0030};
      for (int kind = 0; kind < 3; kind++) begin
        for (int pair = 0; pair < 2; pair++) begin
          for (int request_offset = -1; request_offset <= 3; request_offset++) begin
            for (int fall_offset = -14; fall_offset <= 6; fall_offset++) begin
              sweep_point(kind != 1, kind != 0, fall_offset, request_offset, old_values[pair], new_values[pair],
                          outcomes);
              points++;
            end
          end
        end
      end
      $display("sweep points %0d, copy kept %0d, written %0d, default %0d, responses lost %0d, sweep errors %0d",
               points, outcomes[0], outcomes[1], outcomes[2], outcomes[3], sweep_errors);
      if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0 || outcomes[3] == 0) begin
        fail("a sweep outcome was not reached");
      end
    end
    status_from_core = 1'b0;
    wait_idle();

    $display("writes %0d, reads %0d, read beside write %0d, clear probes %0d, clear pulses %0d",
             writes_done, reads_done, same_edge_pairs, checks, clear_pulses);
    $display("single-cycle events at an axi_clk edge %0d, between edges %0d", events_at_axi_edge, events_between_axi_edges);
    if (writes_done < 1000 || reads_done < 1000 || events_at_axi_edge == 0 || events_between_axi_edges == 0) begin
      fail("a case was not reached");
    end
    if (errors != 0) begin
      $fatal(1, "axi_regs_tb FAILED with %0d errors", errors);
    end
    $display("axi_regs_tb PASSED");
    $finish;
  end

  initial begin
    wait (axi_edge == 200_000);
    $fatal(1, "axi_regs_tb FAILED: timeout at axi_clk edge %0d", axi_edge);
  end

endmodule
