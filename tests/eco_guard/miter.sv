// Guard broadcast of the change against release 1.1.1's, with the core reset free in every cycle.
module guard_miter (
  input logic         core_rst_n,
  input logic         cfg_prio,
  input logic [1:0]   cfg_guard,
  input logic         pix_line_req,
  input logic         pix_ready,
  input logic [9:0]   rd_valid,
  input logic [639:0] rd_data,
  input logic [79:0]  a_row,
  input logic [79:0]  b_row
);

  // CLOCK AND MODE
  // clk toggles at every solver step, so the model carries no assumption. Scan shift is out of the proof.
  logic clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // BOTH REVISIONS
  // Each copy is the whole top cut down to the cone of the compared signals. The free inputs stand in for
  // the register file's fields, the synchronized core reset, the banks' read data and the queue heads.
  `define GUARD_MITER_COPY(design, tag) \
    logic [39:0]            hold_``tag; \
    logic [19:0]            bank_guard_``tag; \
    logic [23:0]            pix_data_``tag; \
    logic                   pix_valid_``tag, pix_sof_``tag, pix_eol_``tag, te_``tag; \
    logic                   scan_rd_valid_``tag, scan_active_``tag, blank_``tag, prio_``tag; \
    logic [3:0]             scan_rd_bank_``tag; \
    logic [10:0]            scan_rd_addr_``tag; \
    logic [7:0]             scan_row_``tag; \
    logic [1:0]             guard_``tag; \
    design u_``tag ( \
      .clk(clk), .scan_en(1'b0), .pix_line_req(pix_line_req), .pix_ready(pix_ready), \
      .core_rst_n(core_rst_n), .cfg_prio(cfg_prio), .cfg_guard(cfg_guard), .rd_valid(rd_valid), .rd_data(rd_data), \
      `GUARD_MITER_BANK(0, tag) `GUARD_MITER_BANK(1, tag) `GUARD_MITER_BANK(2, tag) `GUARD_MITER_BANK(3, tag) \
      `GUARD_MITER_BANK(4, tag) `GUARD_MITER_BANK(5, tag) `GUARD_MITER_BANK(6, tag) `GUARD_MITER_BANK(7, tag) \
      `GUARD_MITER_BANK(8, tag) `GUARD_MITER_BANK(9, tag) \
      .pix_data(pix_data_``tag), .pix_valid(pix_valid_``tag), .pix_sof(pix_sof_``tag), \
      .pix_eol(pix_eol_``tag), .te(te_``tag), .scan_rd_valid(scan_rd_valid_``tag), \
      .scan_rd_bank(scan_rd_bank_``tag), .scan_rd_addr(scan_rd_addr_``tag), \
      .scan_active(scan_active_``tag), .scan_row(scan_row_``tag), .blank(blank_``tag), \
      .prio(prio_``tag), .guard(guard_``tag) \
    );

  `define GUARD_MITER_BANK(bank, tag) \
    .a_row_``bank(a_row[bank*8 +: 8]), .b_row_``bank(b_row[bank*8 +: 8]), \
    .a_write_hold_``bank(hold_``tag[bank*4]), .a_read_hold_``bank(hold_``tag[bank*4+1]), \
    .b_write_hold_``bank(hold_``tag[bank*4+2]), .b_read_hold_``bank(hold_``tag[bank*4+3]), \
    .bank_guard_``bank(bank_guard_``tag[bank*2 +: 2]),

  `GUARD_MITER_COPY(dsib_ref, ref)
  `GUARD_MITER_COPY(dsib_new, new)

  // COMPARED SIGNALS
  // Every hold output of the ten compares, the scan-out's ports and its broadcast, and STATUS.GUARD_ACTIVE
  always @* begin
    assert (hold_ref == hold_new);
    assert (pix_data_ref == pix_data_new);
    // pix_valid is 1.1.1's register gated by the core reset
    assert (pix_valid_new == (core_rst_n && pix_valid_ref));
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
    assert (guard_ref == guard_new);
  end

  // While a row is guarded, every bank's compare reads the scan-out's copy in both revisions. The faulty
  // copies are run without this step of the proof, so that each one must fail at the compared signals.
`ifndef COMPARED_ONLY
  always @* begin
    if (scan_active_ref) begin
      assert (bank_guard_ref == bank_guard_new);
      assert (bank_guard_new == {10{guard_new}});
    end
  end
`endif

endmodule
