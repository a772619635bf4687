// Link B's window generator with its word packer against release 1.1.1, with the reset free in every cycle.
module window_gen_miter (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 in_valid,
  input logic [1:0]           in_kind,
  input logic                 in_first,
  input logic                 in_restart,
  input logic [1:0]           in_count,
  input logic [31:0]          in_data,
  input logic [9:0]           bank_full
);

  // OUTPUTS OF EACH COPY
  // One vector a copy, in port order: in_ready, wr_*, win_*, prot_active, ev_window_error. The top
  // reads no other protected window output of this instance.
  logic [124:0] out_ref;
  logic [124:0] out_new;
  logic [33:0]  unread_ref;
  logic [33:0]  unread_new;

  window_gen_ref u_ref (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_valid(in_valid), .in_kind(in_kind), .in_first(in_first), .in_restart(in_restart),
    .in_count(in_count), .in_data(in_data), .in_ready(out_ref[0]),
    .wr_valid(out_ref[1]), .wr_bank(out_ref[5:2]), .wr_row(out_ref[13:6]), .wr_cword(out_ref[20:14]),
    .wr_mask(out_ref[24:21]), .wr_data(out_ref[88:25]), .bank_full(bank_full),
    .win_sc(out_ref[97:89]), .win_ec(out_ref[106:98]), .win_sp(out_ref[114:107]), .win_ep(out_ref[122:115]),
    .prio(1'b0), .prot_active(out_ref[123]), .prot_sc(unread_ref[8:0]), .prot_ec(unread_ref[17:9]),
    .prot_sp(unread_ref[25:18]), .prot_ep(unread_ref[33:26]), .ev_window_error(out_ref[124])
  );

  window_gen_new u_new (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_valid(in_valid), .in_kind(in_kind), .in_first(in_first), .in_restart(in_restart),
    .in_count(in_count), .in_data(in_data), .in_ready(out_new[0]),
    .wr_valid(out_new[1]), .wr_bank(out_new[5:2]), .wr_row(out_new[13:6]), .wr_cword(out_new[20:14]),
    .wr_mask(out_new[24:21]), .wr_data(out_new[88:25]), .bank_full(bank_full),
    .win_sc(out_new[97:89]), .win_ec(out_new[106:98]), .win_sp(out_new[114:107]), .win_ep(out_new[122:115]),
    .prio(1'b0), .prot_active(out_new[123]), .prot_sc(unread_new[8:0]), .prot_ec(unread_new[17:9]),
    .prot_sp(unread_new[25:18]), .prot_ep(unread_new[33:26]), .ev_window_error(out_new[124])
  );

  // CLOCK AND MODE
  // clk toggles at every solver step. Scan shift is out of the proof: it opens every gate.
  reg past_clk = 1'b0;

  always @($global_clock)
    past_clk <= clk;

  always @* assume (clk != past_clk);
  always @* assume (!scan_en);

  always @* assert (out_ref == out_new);

endmodule
