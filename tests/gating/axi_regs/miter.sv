// Register file, gated against release 1.0.1, with the register reset free in every cycle.
module axi_regs_miter (
  input logic         axi_clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic [11:0]  axi_awaddr,
  input logic         axi_awvalid,
  input logic [31:0]  axi_wdata,
  input logic [3:0]   axi_wstrb,
  input logic         axi_wvalid,
  input logic         axi_bready,
  input logic [11:0]  axi_araddr,
  input logic         axi_arvalid,
  input logic         axi_rready,
  input logic         st_te,
  input logic         st_blank,
  input logic [7:0]   st_scan_row,
  input logic         st_prio,
  input logic         st_prot_active,
  input logic [8:0]   win_a_sc,
  input logic [8:0]   win_a_ec,
  input logic [7:0]   win_a_sp,
  input logic [7:0]   win_a_ep,
  input logic [8:0]   win_b_sc,
  input logic [8:0]   win_b_ec,
  input logic [7:0]   win_b_sp,
  input logic [7:0]   win_b_ep,
  input logic [127:0] counts
);

  logic [49:0] ports_ref;
  logic [49:0] ports_new;

  axi_regs_ref u_ref (
    .axi_clk(axi_clk), .rst_n(rst_n),
    .axi_awaddr(axi_awaddr), .axi_awvalid(axi_awvalid), .axi_awready(ports_ref[0]),
    .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wvalid(axi_wvalid), .axi_wready(ports_ref[1]),
    .axi_bresp(ports_ref[3:2]), .axi_bvalid(ports_ref[4]), .axi_bready(axi_bready),
    .axi_araddr(axi_araddr), .axi_arvalid(axi_arvalid), .axi_arready(ports_ref[5]),
    .axi_rdata(ports_ref[37:6]), .axi_rresp(ports_ref[39:38]), .axi_rvalid(ports_ref[40]), .axi_rready(axi_rready),
    .cfg_prio(ports_ref[41]),
    .st_te(st_te), .st_blank(st_blank), .st_scan_row(st_scan_row), .st_prio(st_prio), .st_prot_active(st_prot_active),
    .win_a_sc(win_a_sc), .win_a_ec(win_a_ec), .win_a_sp(win_a_sp), .win_a_ep(win_a_ep),
    .win_b_sc(win_b_sc), .win_b_ec(win_b_ec), .win_b_sp(win_b_sp), .win_b_ep(win_b_ep),
    .counts(counts), .count_clear(ports_ref[49:42])
  );

  axi_regs_new u_new (
    .axi_clk(axi_clk), .rst_n(rst_n), .scan_en(scan_en),
    .axi_awaddr(axi_awaddr), .axi_awvalid(axi_awvalid), .axi_awready(ports_new[0]),
    .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wvalid(axi_wvalid), .axi_wready(ports_new[1]),
    .axi_bresp(ports_new[3:2]), .axi_bvalid(ports_new[4]), .axi_bready(axi_bready),
    .axi_araddr(axi_araddr), .axi_arvalid(axi_arvalid), .axi_arready(ports_new[5]),
    .axi_rdata(ports_new[37:6]), .axi_rresp(ports_new[39:38]), .axi_rvalid(ports_new[40]), .axi_rready(axi_rready),
    .cfg_prio(ports_new[41]),
    .st_te(st_te), .st_blank(st_blank), .st_scan_row(st_scan_row), .st_prio(st_prio), .st_prot_active(st_prot_active),
    .win_a_sc(win_a_sc), .win_a_ec(win_a_ec), .win_a_sp(win_a_sp), .win_a_ep(win_a_ep),
    .win_b_sc(win_b_sc), .win_b_ec(win_b_ec), .win_b_sp(win_b_sp), .win_b_ep(win_b_ep),
    .counts(counts), .count_clear(ports_new[49:42])
  );

  // CLOCK AND MODE
  // axi_clk toggles at every solver step. Scan shift is out of the proof: it opens every gate.
  reg past_clk = 1'b0;

  always @($global_clock)
    past_clk <= axi_clk;

  always @* assume (axi_clk != past_clk);
  always @* assume (!scan_en);

  always @* assert (ports_ref == ports_new);

endmodule
