module fourstate_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int   edges = 0;
  int   faults = 0;
  bit   armed = 1'b0;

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

  // clk at 90 MHz, axi_clk at half of it with rising edges aligned
  initial forever begin
    #5.555 clk = 1'b1;
    axi_clk = ~axi_clk;
    #5.556 clk = 1'b0;
  end

  dsib dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .lnka_data   (32'h0),
    .lnka_keep   (4'h0),
    .lnka_first  (1'b0),
    .lnka_last   (1'b0),
    .lnka_valid  (1'b0),
    .lnka_ready  (lnka_ready),
    .lnkb_data   (32'h0),
    .lnkb_keep   (4'h0),
    .lnkb_first  (1'b0),
    .lnkb_last   (1'b0),
    .lnkb_valid  (1'b0),
    .lnkb_ready  (lnkb_ready),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .pix_ready   (1'b1),
    .pix_line_req(1'b0),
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
    .axi_araddr  (12'h0),
    .axi_arvalid (1'b0),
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

  // CONTROL OUTPUTS
  // Every output but the pixel and read data, checked at each clk edge once both resets have acted.
  wire [22:0] control = {lnka_ready, lnkb_ready, pix_valid, pix_sof, pix_eol, te, axi_awready, axi_wready,
                         axi_bresp, axi_bvalid, axi_arready, axi_rresp, axi_rvalid, scan_out};

  always @(posedge clk) begin
    edges <= edges + 1;
    if (armed && $isunknown(control)) begin
      faults++;
      if (faults <= 10)
        $display("unknown control output at edge %0d: lnka_ready %b lnkb_ready %b pix_valid %b pix_sof %b pix_eol %b te %b awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b scan_out %b",
                 edges, lnka_ready, lnkb_ready, pix_valid, pix_sof, pix_eol, te, axi_awready, axi_wready,
                 axi_bresp, axi_bvalid, axi_arready, axi_rresp, axi_rvalid, scan_out);
    end
  end

  initial begin
    // both resets from power-up, longer than their minimum lengths
    repeat (10) @(negedge clk);
    armed = 1'b1;
    repeat (10) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(negedge clk);
    if (faults != 0)
      $error("%0d edges with an unknown control output", faults);
    else
      $display("FOURSTATE PASS: no control output unknown in %0d edges after both resets acted", edges - 10);
    $finish;
  end

endmodule
