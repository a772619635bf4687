// Shifts random bits through every scan chain of the gate-level netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;  // 25 MHz shift clock

  // DESIGN
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        lnka_ready, lnkb_ready;
  logic [23:0] pix_data;
  logic        pix_valid, pix_sof, pix_eol, te;
  logic        axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  logic [1:0]  axi_bresp, axi_rresp;
  logic [31:0] axi_rdata;

  dsib dut (
    .clk          (clk),
    .axi_clk      (axi_clk),
    .rst_n        (1'b1),
    .axi_rst_n    (1'b1),
    .lnka_data    (32'h0),
    .lnka_keep    (4'h0),
    .lnka_first   (1'b0),
    .lnka_last    (1'b0),
    .lnka_valid   (1'b0),
    .lnka_ready   (lnka_ready),
    .lnkb_data    (32'h0),
    .lnkb_keep    (4'h0),
    .lnkb_first   (1'b0),
    .lnkb_last    (1'b0),
    .lnkb_valid   (1'b0),
    .lnkb_ready   (lnkb_ready),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .pix_ready    (1'b0),
    .pix_line_req (1'b0),
    .te           (te),
    .axi_awaddr   (12'h0),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_wdata    (32'h0),
    .axi_wstrb    (4'h0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b0),
    .axi_araddr   (12'h0),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clock pins run in step during shift
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) axi_clk = ~axi_clk;

  // CHAINS
  // The tracer gives each chain's length and whether it inverts.
  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  int longest = 0;
  int checked [CHAINS];
  int errors = 0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain])) inverted[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // SHIFT
  // Inputs change and outputs are read at the falling edge. Each bit sent
  // is taken at the next rising edge, so a chain of length L shows the bit
  // sent L falling edges ago, and its first L reads are the flops' start
  // values.
  int edges = 0;

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      index = sent[chain].size() - length[chain];
      if (index >= 0) begin
        logic expected;
        expected = sent[chain][index] ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 20)
            $error("chain %0d, bit %0d: scan_out %b, sent %b", chain, index, scan_out[chain], expected);
        end
        checked[chain]++;
      end
    end
    // every chain is read out once in full
    if (edges == 2 * longest + 2) begin
      for (int chain = 0; chain < CHAINS; chain++)
        $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      if (errors) $fatal(1, "scan shift failed with %0d wrong bits", errors);
      $display("scan shift passed");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit value;
      value = $urandom_range(1);
      sent[chain].push_back(value);
      scan_in[chain] <= value;
    end
  end

  always @(posedge clk) edges++;

endmodule
