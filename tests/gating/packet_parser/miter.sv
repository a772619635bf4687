// Packet parser of the link receiver, gated against release 1.0.1, with the reset free in every cycle.
module packet_parser_miter (
  input logic        rst_n,
  input logic        advance,
  input logic        in_valid,
  input logic [31:0] in_data,
  input logic [3:0]  in_mask,
  input logic        in_end,
  input logic [23:0] look_data,
  input logic [2:0]  look_mask
);

  // CLOCK AND MODE
  // clk is made here and toggles at every solver step, so the model carries no assumption.
  // Scan shift is out of the proof: it opens every gate.
  logic clk = 1'b0;
  logic scan_en;

  always @($global_clock)
    clk <= !clk;

  assign scan_en = 1'b0;

  logic [88:0] roles_ref, roles_new;

  packet_parser_ref u_ref (
    .clk(clk), .rst_n(rst_n), .advance(advance),
    .in_valid(in_valid), .in_data(in_data), .in_mask(in_mask), .in_end(in_end),
    .look_data(look_data), .look_mask(look_mask),
    .word_valid(roles_ref[0]), .word_data(roles_ref[32:1]), .crc_data(roles_ref[64:33]),
    .crc_count(roles_ref[67:65]), .crc_start(roles_ref[68]), .packet_end(roles_ref[69]),
    .window_end(roles_ref[70]), .window_kind(roles_ref[72:71]), .param_lanes(roles_ref[76:73]),
    .param_rotate(roles_ref[78:77]), .pixel_lanes(roles_ref[82:79]), .pairs_aligned(roles_ref[83]),
    .write_start(roles_ref[84]), .write_restart(roles_ref[85]), .truncated(roles_ref[86]),
    .ev_ecc_corrected(roles_ref[87]), .ev_header_dropped(roles_ref[88])
  );

  packet_parser_new u_new (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .advance(advance),
    .in_valid(in_valid), .in_data(in_data), .in_mask(in_mask), .in_end(in_end),
    .look_data(look_data), .look_mask(look_mask),
    .word_valid(roles_new[0]), .word_data(roles_new[32:1]), .crc_data(roles_new[64:33]),
    .crc_count(roles_new[67:65]), .crc_start(roles_new[68]), .packet_end(roles_new[69]),
    .window_end(roles_new[70]), .window_kind(roles_new[72:71]), .param_lanes(roles_new[76:73]),
    .param_rotate(roles_new[78:77]), .pixel_lanes(roles_new[82:79]), .pairs_aligned(roles_new[83]),
    .write_start(roles_new[84]), .write_restart(roles_new[85]), .truncated(roles_new[86]),
    .ev_ecc_corrected(roles_new[87]), .ev_header_dropped(roles_new[88])
  );

  always @* assert (roles_ref == roles_new);

endmodule
