// Scan-out engine, against release 1.1.1, with the core reset free in every cycle.
module scan_out_miter (
  input logic         rst_n,
  input logic         pix_ready,
  input logic         pix_line_req,
  input logic [9:0]   rd_valid,
  input logic [639:0] rd_data,
  input logic         cfg_prio
);

  // CLOCK AND MODE
  // clk is made here and toggles at every solver step, so the model carries no assumption.
  // Scan shift is out of the proof: it opens every gate.
  logic clk = 1'b0;
  logic scan_en;

  always @($global_clock)
    clk <= !clk;

  assign scan_en = 1'b0;

  logic [23:0] pix_data_ref, pix_data_new;
  logic        pix_valid_ref, pix_valid_new;
  logic        pix_sof_ref, pix_sof_new;
  logic        pix_eol_ref, pix_eol_new;
  logic        te_ref, te_new;
  logic        scan_rd_valid_ref, scan_rd_valid_new;
  logic [3:0]  scan_rd_bank_ref, scan_rd_bank_new;
  logic [10:0] scan_rd_addr_ref, scan_rd_addr_new;
  logic        scan_active_ref, scan_active_new;
  logic [7:0]  scan_row_ref, scan_row_new;
  logic        blank_ref, blank_new;
  logic        prio_ref, prio_new;

  scan_out_ref u_ref (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .pix_data(pix_data_ref), .pix_valid(pix_valid_ref), .pix_sof(pix_sof_ref), .pix_eol(pix_eol_ref),
    .pix_ready(pix_ready), .pix_line_req(pix_line_req), .te(te_ref),
    .scan_rd_valid(scan_rd_valid_ref), .scan_rd_bank(scan_rd_bank_ref), .scan_rd_addr(scan_rd_addr_ref),
    .rd_valid(rd_valid), .rd_data(rd_data), .scan_active(scan_active_ref), .scan_row(scan_row_ref),
    .blank(blank_ref), .cfg_prio(cfg_prio), .prio(prio_ref)
  );

  scan_out_new u_new (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .pix_data(pix_data_new), .pix_valid(pix_valid_new), .pix_sof(pix_sof_new), .pix_eol(pix_eol_new),
    .pix_ready(pix_ready), .pix_line_req(pix_line_req), .te(te_new),
    .scan_rd_valid(scan_rd_valid_new), .scan_rd_bank(scan_rd_bank_new), .scan_rd_addr(scan_rd_addr_new),
    .rd_valid(rd_valid), .rd_data(rd_data), .scan_active(scan_active_new), .scan_row(scan_row_new),
    .blank(blank_new), .cfg_prio(cfg_prio), .prio(prio_new)
  );


  // PORTS
  always @* begin
    assert (pix_data_ref == pix_data_new);
    // pix_valid is the 1.1.1 register gated by the reset
    assert (pix_valid_new == (rst_n && pix_valid_ref));
    assert (pix_sof_ref == pix_sof_new);
    assert (pix_eol_ref == pix_eol_new);
    assert (te_ref == te_new);
    assert (scan_rd_valid_ref == scan_rd_valid_new);
    assert (scan_rd_bank_ref == scan_rd_bank_new);
    assert (scan_rd_addr_ref == scan_rd_addr_new);
    assert (scan_active_ref == scan_active_new);
    assert (scan_row_ref == scan_row_new);
    assert (blank_ref == blank_new);
    assert (prio_ref == prio_new);
  end

endmodule
