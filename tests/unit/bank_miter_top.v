// Top of the bank miter, in which clk toggles at every solver step.
module bank_miter_top (
  input clk,
  input rst_n,
  input a_valid,
  input [3:0] a_bank,
  input [7:0] a_row,
  input [6:0] a_cword,
  input [3:0] a_mask,
  input [63:0] a_data,
  input b_valid,
  input [3:0] b_bank,
  input [7:0] b_row,
  input [6:0] b_cword,
  input [3:0] b_mask,
  input [63:0] b_data,
  input prot_active,
  input [8:0] prot_sc,
  input [8:0] prot_ec,
  input [7:0] prot_sp,
  input [7:0] prot_ep,
  input scan_active,
  input [7:0] scan_row,
  input scan_rd_valid,
  input [3:0] scan_rd_bank,
  input [10:0] scan_rd_addr,
  input [63:0] read_value
);

  reg past_clk = 1'b0;

  always @($global_clock)
    past_clk <= clk;

  always @*
    assume (clk != past_clk);

  bank_miter u_miter (
    .clk(clk), .rst_n(rst_n), .a_valid(a_valid), .a_bank(a_bank), .a_row(a_row), .a_cword(a_cword),
    .a_mask(a_mask), .a_data(a_data), .b_valid(b_valid), .b_bank(b_bank), .b_row(b_row), .b_cword(b_cword),
    .b_mask(b_mask), .b_data(b_data), .prot_active(prot_active), .prot_sc(prot_sc), .prot_ec(prot_ec),
    .prot_sp(prot_sp), .prot_ep(prot_ep), .scan_active(scan_active), .scan_row(scan_row),
    .scan_rd_valid(scan_rd_valid), .scan_rd_bank(scan_rd_bank), .scan_rd_addr(scan_rd_addr),
    .read_value(read_value)
  );

endmodule
