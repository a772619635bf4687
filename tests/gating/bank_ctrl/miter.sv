// Bank controller, gated against release 1.0.1, with the reset free in every cycle.
module bank_ctrl_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        a_valid,
  input logic [3:0]  a_bank,
  input logic [7:0]  a_row,
  input logic [6:0]  a_cword,
  input logic [3:0]  a_mask,
  input logic [63:0] a_data,
  input logic        b_valid,
  input logic [3:0]  b_bank,
  input logic [7:0]  b_row,
  input logic [6:0]  b_cword,
  input logic [3:0]  b_mask,
  input logic [63:0] b_data,
  input logic        prot_active,
  input logic [8:0]  prot_sc,
  input logic [8:0]  prot_ec,
  input logic [7:0]  prot_sp,
  input logic [7:0]  prot_ep,
  input logic        scan_active,
  input logic [7:0]  scan_row,
  input logic        scan_rd_valid,
  input logic [3:0]  scan_rd_bank,
  input logic [10:0] scan_rd_addr
);

  logic        a_full_ref;
  logic        b_full_ref;
  logic        rd_valid_ref;
  logic [63:0] rd_data_ref;
  logic        a_full_new;
  logic        b_full_new;
  logic        rd_valid_new;
  logic [63:0] rd_data_new;

  bank_ctrl_ref u_ref (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .a_valid(a_valid), .a_bank(a_bank), .a_row(a_row), .a_cword(a_cword), .a_mask(a_mask), .a_data(a_data),
    .a_full(a_full_ref),
    .b_valid(b_valid), .b_bank(b_bank), .b_row(b_row), .b_cword(b_cword), .b_mask(b_mask), .b_data(b_data),
    .b_full(b_full_ref),
    .prot_active(prot_active), .prot_sc(prot_sc), .prot_ec(prot_ec), .prot_sp(prot_sp), .prot_ep(prot_ep),
    .scan_active(scan_active), .scan_row(scan_row),
    .scan_rd_valid(scan_rd_valid), .scan_rd_bank(scan_rd_bank), .scan_rd_addr(scan_rd_addr),
    .rd_valid(rd_valid_ref), .rd_data(rd_data_ref)
  );

  bank_ctrl_new u_new (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .a_valid(a_valid), .a_bank(a_bank), .a_row(a_row), .a_cword(a_cword), .a_mask(a_mask), .a_data(a_data),
    .a_full(a_full_new),
    .b_valid(b_valid), .b_bank(b_bank), .b_row(b_row), .b_cword(b_cword), .b_mask(b_mask), .b_data(b_data),
    .b_full(b_full_new),
    .prot_active(prot_active), .prot_sc(prot_sc), .prot_ec(prot_ec), .prot_sp(prot_sp), .prot_ep(prot_ep),
    .scan_active(scan_active), .scan_row(scan_row),
    .scan_rd_valid(scan_rd_valid), .scan_rd_bank(scan_rd_bank), .scan_rd_addr(scan_rd_addr),
    .rd_valid(rd_valid_new), .rd_data(rd_data_new)
  );

  // CLOCK AND MODE
  // clk toggles at every solver step. Scan shift is out of the proof: it opens every gate.
  reg past_clk = 1'b0;

  always @($global_clock)
    past_clk <= clk;

  always @* assume (clk != past_clk);
  always @* assume (!scan_en);

  // PORTS IN EVERY CYCLE
  always @* begin
    assert (a_full_ref == a_full_new);
    assert (b_full_ref == b_full_new);
    assert (rd_valid_ref == rd_valid_new);
    assert (rd_data_ref == rd_data_new);
  end

endmodule
