// DCS decoder of the link receiver, gated against release 1.0.1, with the reset free in every cycle.
module dcs_decoder_miter (
  input logic        rst_n,
  input logic        advance,
  input logic        word_valid,
  input logic [31:0] word_data,
  input logic [31:0] crc_data,
  input logic [2:0]  crc_count,
  input logic        crc_start,
  input logic        packet_end,
  input logic        window_end,
  input logic [1:0]  window_kind,
  input logic [3:0]  param_lanes,
  input logic [1:0]  param_rotate,
  input logic [3:0]  pixel_lanes,
  input logic        pairs_aligned,
  input logic        write_start,
  input logic        write_restart,
  input logic        truncated
);

  // CLOCK AND MODE
  // clk is made here and toggles at every solver step, so the model carries no assumption.
  // Scan shift is out of the proof: it opens every gate.
  logic clk = 1'b0;
  logic scan_en;

  always @($global_clock)
    clk <= !clk;

  assign scan_en = 1'b0;

  logic [39:0] beat_ref, beat_new;

  dcs_decoder_ref u_ref (
    .clk(clk), .rst_n(rst_n), .advance(advance),
    .word_valid(word_valid), .word_data(word_data), .crc_data(crc_data), .crc_count(crc_count),
    .crc_start(crc_start), .packet_end(packet_end), .window_end(window_end), .window_kind(window_kind),
    .param_lanes(param_lanes), .param_rotate(param_rotate), .pixel_lanes(pixel_lanes),
    .pairs_aligned(pairs_aligned), .write_start(write_start), .write_restart(write_restart),
    .truncated(truncated),
    .beat_valid(beat_ref[0]), .beat_kind(beat_ref[2:1]), .beat_first(beat_ref[3]),
    .beat_restart(beat_ref[4]), .beat_count(beat_ref[6:5]), .beat_data(beat_ref[38:7]),
    .ev_crc_error(beat_ref[39])
  );

  dcs_decoder_new u_new (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .advance(advance),
    .word_valid(word_valid), .word_data(word_data), .crc_data(crc_data), .crc_count(crc_count),
    .crc_start(crc_start), .packet_end(packet_end), .window_end(window_end), .window_kind(window_kind),
    .param_lanes(param_lanes), .param_rotate(param_rotate), .pixel_lanes(pixel_lanes),
    .pairs_aligned(pairs_aligned), .write_start(write_start), .write_restart(write_restart),
    .truncated(truncated),
    .beat_valid(beat_new[0]), .beat_kind(beat_new[2:1]), .beat_first(beat_new[3]),
    .beat_restart(beat_new[4]), .beat_count(beat_new[6:5]), .beat_data(beat_new[38:7]),
    .ev_crc_error(beat_new[39])
  );

  always @* assert (beat_ref == beat_new);

endmodule
