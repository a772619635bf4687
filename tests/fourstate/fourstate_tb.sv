module fourstate_tb;
  import dsib_tb_pkg::*;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int   edges = 0;
  int   faults = 0;
  bit   armed = 1'b0;                     // both resets have acted
  bit   released = 1'b0;                 // and both have ended

  logic        lnka_ready;
  logic        lnkb_ready;
  logic [23:0] pix_data;
  logic        pix_valid;
  logic        pix_sof;
  logic        pix_eol;
  logic        te;
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic [7:0]  scan_out;

  logic [31:0] link_data [2];
  logic [3:0]  link_keep [2];
  logic        link_first[2];
  logic        link_last [2];
  logic        link_valid[2];
  logic        line_req = 1'b0;
  logic [11:0] axi_araddr = 12'h0;
  logic        axi_arvalid = 1'b0;

  // clk at 100 MHz, axi_clk at half of it with rising edges aligned
  initial forever begin
    #5.0 clk = 1'b1;
    axi_clk = ~axi_clk;
    #5.0 clk = 1'b0;
  end

  dsib dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .lnka_data   (link_data[0]),
    .lnka_keep   (link_keep[0]),
    .lnka_first  (link_first[0]),
    .lnka_last   (link_last[0]),
    .lnka_valid  (link_valid[0]),
    .lnka_ready  (lnka_ready),
    .lnkb_data   (link_data[1]),
    .lnkb_keep   (link_keep[1]),
    .lnkb_first  (link_first[1]),
    .lnkb_last   (link_last[1]),
    .lnkb_valid  (link_valid[1]),
    .lnkb_ready  (lnkb_ready),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .pix_ready   (1'b1),
    .pix_line_req(line_req),
    .te          (te),
    .axi_awaddr  (12'h0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'h0),
    .axi_wstrb   (4'h0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  function automatic void fault(input string msg);
    faults++;
    if (faults <= 20)
      $display("edge %0d: %s", edges, msg);
  endfunction

  // CONTROL OUTPUTS
  // Every output but the pixel and read data, checked at each clk edge once both resets have acted. The
  // pixel and read data are checked while their valid is high.
  wire [22:0] control = {lnka_ready, lnkb_ready, pix_valid, pix_sof, pix_eol, te, axi_awready, axi_wready,
                         axi_bresp, axi_bvalid, axi_arready, axi_rresp, axi_rvalid, scan_out};

  int pixels_seen = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (armed && $isunknown(control))
      fault($sformatf("unknown control output: lnka_ready %b lnkb_ready %b pix_valid %b pix_sof %b pix_eol %b te %b awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b scan_out %b",
                      lnka_ready, lnkb_ready, pix_valid, pix_sof, pix_eol, te, axi_awready, axi_wready,
                      axi_bresp, axi_bvalid, axi_arready, axi_rresp, axi_rvalid, scan_out));
    if (released && pix_valid === 1'b1) begin
      pixels_seen++;
      if ($isunknown(pix_data))
        fault($sformatf("pix_data %h unknown at pixel %0d of the row", pix_data, pixels_seen));
    end
  end

  always @(posedge axi_clk)
    if (released && axi_rvalid === 1'b1 && $isunknown(axi_rdata))
      fault($sformatf("axi_rdata %h unknown with axi_rvalid high", axi_rdata));

  // CLOCK GATES
  // gate_watch, bound into every clock gate, reports the first clk edge after both resets have acted at which
  // its gclk is unknown. Such an edge may or may not load the gate's registers, and the simulation loads them,
  // so it can show them known where they are not. A gate may pass unknown edges only while its registers
  // take unknown data and are read nowhere, which the entries below check for the gate that does so.
  int gates_watched = 0;
  int macros_watched = 0;
  int gates_unknown = 0;
  int waiting_gates = 0;

  function automatic bit has_part(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void gate_unknown(input string watch_path);
    string suffix;
    string path;
    suffix = ".u_gate_watch";
    path = watch_path.substr(0, watch_path.len() - 1 - suffix.len());
    gates_unknown++;
    if (has_part({path, "."}, ".u_arbiter.u_waiting_gate."))
      waiting_gates++;
    else
      fault($sformatf("clock gate %s passes an unknown clock edge", path));
  endfunction

  // The waiting scan address copies the scan-out's read address, which has no reset and loads at the first
  // line request, and its gate opens only where the two differ. Until then the enable is unknown. Whether or
  // not the gate opens, the register ends each edge equal to the address before it, which is what the
  // simulation loads, so its value is exact. The address reaches only the macro's address pins, and only
  // while a scan read waits behind a write-back, and the pins are checked below whenever the macro is enabled.
  // The enable is checked against the compare at each edge, before the edge's updates.
  int waits_seen = 0;

  for (genvar bank = 0; bank < 10; bank++) begin : g_waiting
    logic [10:0] address_before;

    always @(posedge clk)
      if (armed && dut.g_bank[bank].u_bank.u_arbiter.scan_waiting === 1'b1)
        waits_seen++;

    always @(negedge clk)
      address_before = dut.g_bank[bank].u_bank.u_arbiter.scan_rd_addr;

    always @(posedge clk) begin
      if (armed && dut.g_bank[bank].u_bank.u_arbiter.u_waiting_gate.enable !==
                   ((dut.g_bank[bank].u_bank.u_arbiter.scan_rd_addr !=
                     dut.g_bank[bank].u_bank.u_arbiter.waiting_address) || !dut.g_bank[bank].u_bank.u_arbiter.rst_n))
        fault($sformatf("bank %0d: the waiting address gate's enable is not the compare of the two addresses", bank));
      #0.5;
      if (armed && $isunknown(dut.g_bank[bank].u_bank.u_arbiter.waiting_clk) &&
          dut.g_bank[bank].u_bank.u_arbiter.waiting_address !== address_before)
        fault($sformatf("bank %0d: the waiting address is %h after an unknown clock edge, the address before it %h",
                        bank, dut.g_bank[bank].u_bank.u_arbiter.waiting_address, address_before));
    end
  end

  // LINK HOSTS
  link_word_t host_q[2][$];

  always @(posedge clk) begin
    link_word_t w;
    for (int L = 0; L < 2; L++)
      if (link_valid[L] !== 1'b1 || (L == 0 ? lnka_ready : lnkb_ready) === 1'b1) begin
        if (released && host_q[L].size() > 0) begin
          w = host_q[L].pop_front();
          link_data[L] <= w.data;
          link_keep[L] <= w.keep;
          link_first[L] <= w.first;
          link_last[L] <= w.last;
          link_valid[L] <= 1'b1;
        end
        else
          link_valid[L] <= 1'b0;
      end
  end

  initial begin
    for (int L = 0; L < 2; L++) begin
      link_data[L] = '0;
      link_keep[L] = '0;
      link_first[L] = 1'b0;
      link_last[L] = 1'b0;
      link_valid[L] = 1'b0;
    end
  end

  task automatic send(input int L, input byte_q bytes);
    word_q w;
    w = burst_words(bytes);
    foreach (w[i])
      host_q[L].push_back(w[i]);
  endtask

  task automatic read_register(input logic [11:0] address);
    @(negedge axi_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    @(posedge axi_clk);
    while (axi_arready !== 1'b1)
      @(posedge axi_clk);
    #1;
    axi_arvalid = 1'b0;
    repeat (3) @(posedge axi_clk);
  endtask

  initial begin
    pixel_q pixels;

    // both resets from power-up, longer than their minimum lengths
    repeat (10) @(negedge clk);
    armed = 1'b1;
    repeat (10) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    released = 1'b1;
    repeat (200) @(negedge clk);

    // Register reads, then rows 10 and 0 written whole by link A and row 0 in part by link B, which the
    // banks merge, and row 0 scanned.
    for (int a = 0; a < 16; a++)
      read_register(12'(4 * a));
    for (int c = 0; c < COLS; c++)
      pixels.push_back(pattern(1, c, 10));
    send(0, join_bytes(join_bytes(window_command(CMD_CASET, 0, COLS - 1), window_command(CMD_PASET, 10, 10)),
                       memory_write(CMD_WRITE, pixels)));
    pixels.delete();
    for (int c = 0; c < COLS; c++)
      pixels.push_back(pattern(1, c, 0));
    send(0, join_bytes(window_command(CMD_PASET, 0, 1), memory_write(CMD_WRITE, pixels)));
    while (host_q[0].size() > 0 || link_valid[0] === 1'b1)
      @(negedge clk);
    repeat (40) @(negedge clk);
    pixels.delete();
    for (int c = 0; c < 6; c++)
      pixels.push_back(pattern(2, c, 0));
    send(1, join_bytes(join_bytes(window_command(CMD_CASET, 1, 6), window_command(CMD_PASET, 0, 0)),
                       memory_write(CMD_WRITE, pixels)));
    while (host_q[0].size() > 0 || host_q[1].size() > 0 || link_valid[0] === 1'b1 || link_valid[1] === 1'b1)
      @(negedge clk);
    repeat (100) @(negedge clk);
    // single pixels of link B into row 10 while row 0 is scanned, whose merges meet the scan reads of bank 0
    send(1, window_command(CMD_PASET, 10, 10));
    for (int c = 0; c < 48; c++) begin
      pixels.delete();
      pixels.push_back(pattern(3, 6 * c + 1, 10));
      send(1, join_bytes(window_command(CMD_CASET, 6 * c + 1, 6 * c + 1), memory_write(CMD_WRITE, pixels)));
    end
    repeat (60) @(negedge clk);
    line_req = 1'b1;
    @(negedge clk);
    line_req = 1'b0;
    repeat (400) @(negedge clk);
    if (pixels_seen != COLS)
      fault($sformatf("row 0 gave %0d pixels", pixels_seen));
    for (int a = 0; a < 16; a++)
      read_register(12'(4 * a));
    repeat (20) @(negedge clk);

    if (gates_watched == 0 || macros_watched != 10)
      fault($sformatf("%0d clock gates and %0d macros watched", gates_watched, macros_watched));
    if (waiting_gates != 0 && waiting_gates != 10)
      fault($sformatf("%0d of the 10 waiting address gates passed unknown edges", waiting_gates));
    if (faults != 0)
      $error("%0d faults", faults);
    else
      $display("FOURSTATE PASS: no control output unknown in %0d edges after both resets acted, pixel and read data known while valid, %0d of %0d clock gates with unknown edges (the waiting scan address of %0d banks), %0d cycles of a scan read waiting",
               edges - 10, gates_unknown, gates_watched, waiting_gates, waits_seen);
    $finish;
  end

endmodule

// UNKNOWN CLOCK EDGES
module gate_watch (
  input logic clk,
  input logic gclk
);
  int unknown_edges = 0;

  initial fourstate_tb.gates_watched++;

  always @(posedge clk) begin
    #0.5;
    if (fourstate_tb.armed && $isunknown(gclk)) begin
      if (unknown_edges == 0)
        fourstate_tb.gate_unknown($sformatf("%m"));
      unknown_edges++;
    end
  end
endmodule

// MACRO PINS
// The frame buffer's enables must be known at every edge, and its address and data whenever it is enabled.
module macro_watch (
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [10:0] addr,
  input logic [63:0] din
);
  initial fourstate_tb.macros_watched++;

  always @(posedge clk) begin
    if (fourstate_tb.armed) begin
      if ($isunknown({men, wen, ren}))
        fourstate_tb.fault($sformatf("%m: macro enables %b %b %b unknown", men, wen, ren));
      else if (men && $isunknown(addr))
        fourstate_tb.fault($sformatf("%m: macro address unknown while enabled"));
      else if (men && wen && $isunknown(din))
        fourstate_tb.fault($sformatf("%m: macro write data unknown"));
    end
  end
endmodule

bind clock_gate gate_watch u_gate_watch (.clk(clk), .gclk(gclk));
bind sram_2048x64 macro_watch u_macro_watch (.clk(clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(din));
