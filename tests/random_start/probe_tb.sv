// Outputs of the block before its first reset and pixels of a frame buffer row that nothing wrote.
module probe_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic pix_line_req = 1'b0;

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

  // clk at 100 MHz, axi_clk at half of it with rising edges aligned
  initial begin
    #20;
    forever begin
      #5.0 clk = 1'b1;
      axi_clk = ~axi_clk;
      #5.0 clk = 1'b0;
    end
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
    .pix_line_req(pix_line_req),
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

  logic [31:0] pixel_sum = '0;
  int          pixels = 0;

  always @(posedge clk) begin
    if (pix_valid === 1'b1 && pixels < 320) begin
      pixel_sum <= {pixel_sum[30:0], pixel_sum[31]} ^ 32'(pix_data);
      pixels <= pixels + 1;
    end
  end

  initial begin
    #10;
    $display("PROBE before reset: ready %b%b%b%b%b pix %b %b %b %h te %b responses %b %b %b %b data %h unknown %0d",
             lnka_ready, lnkb_ready, axi_awready, axi_wready, axi_arready, pix_valid, pix_sof, pix_eol,
             pix_data, te, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata,
             $isunknown({lnka_ready, lnkb_ready, axi_awready, axi_wready, axi_arready, pix_valid, pix_sof, pix_eol,
                         pix_data, te, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata}));
    repeat (12) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    pix_line_req = 1'b1;
    @(negedge clk);
    pix_line_req = 1'b0;
    repeat (400) @(negedge clk);
    $display("PROBE row 0: %0d pixels, signature %h unknown %0d", pixels, pixel_sum, $isunknown(pixel_sum));
    $finish;
  end

endmodule
