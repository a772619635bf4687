// Checksum, window parameters and pixel pairs of the DCS writes of one link.
module dcs_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // BYTE ROLES
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [31:0] crc_data,           // body bytes from lane 0
  input  logic [2:0]  crc_count,
  input  logic        crc_start,
  input  logic        packet_end,
  input  logic        window_end,
  input  logic [1:0]  window_kind,
  input  logic [3:0]  param_lanes,
  input  logic [1:0]  param_rotate,
  input  logic [3:0]  pixel_lanes,
  input  logic        pairs_aligned,
  input  logic        write_start,
  input  logic        write_restart,
  input  logic        truncated,

  // BEAT
  output logic        beat_valid,
  output logic [1:0]  beat_kind,
  output logic        beat_first,
  output logic        beat_restart,
  output logic [1:0]  beat_count,
  output logic [31:0] beat_data,

  // EVENTS
  output logic        ev_crc_error
);

  logic fire;

  assign fire = advance && word_valid;

  // WORD CLOCK
  // The checksum, the parameters and the held byte load on every word and share one gate.
  logic word_clk;

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (fire),
    .test_enable(scan_en),
    .gclk       (word_clk)
  );

  // CHECKSUM
  // The checksum bytes run through the register too, so a good packet leaves it at zero.
  logic [15:0] crc;
  logic [15:0] crc_base;
  logic [15:0] crc_next;
  logic        crc_good;

  assign crc_base = crc_start ? 16'hFFFF : crc;

  crc16 u_crc (
    .crc_in (crc_base),
    .data   (crc_data),
    .count  (crc_count),
    .crc_out(crc_next)
  );

  assign crc_good = crc_next == 16'h0000;

  always_ff @(posedge word_clk) begin
    crc <= crc_next;
  end

  // WINDOW PARAMETERS
  logic [7:0] param [4];
  logic [7:0] param_next [4];
  logic [1:0] param_lane [4];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      param_lane[slot] = 2'(slot) + param_rotate;
      param_next[slot] = param_lanes[param_lane[slot]] ? word_data[8*param_lane[slot] +: 8] : param[slot];
    end
  end

  always_ff @(posedge word_clk) begin
    param <= param_next;
  end

  // PIXEL PAIRS
  // A pixel's first byte sits on the lane parity opposite to the packet's start lane. On an odd
  // start the pairs are lanes 0-1 and 2-3; on an even one lane 3 waits for the next word's lane 0.
  logic [7:0]  lane_byte [4];
  logic [7:0]  held_byte;
  logic        held_valid;
  logic [15:0] pixel_low;
  logic [15:0] pixel_high;
  logic        low_valid;
  logic        high_valid;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_byte[lane] = word_data[8*lane +: 8];
    end
  end

  always_comb begin
    if (pairs_aligned) begin
      pixel_low  = {lane_byte[0], lane_byte[1]};
      low_valid  = pixel_lanes[0] && pixel_lanes[1];
      pixel_high = {lane_byte[2], lane_byte[3]};
      high_valid = pixel_lanes[2] && pixel_lanes[3];
    end else begin
      pixel_low  = {held_byte, lane_byte[0]};
      low_valid  = held_valid && pixel_lanes[0];
      pixel_high = {lane_byte[1], lane_byte[2]};
      high_valid = pixel_lanes[1] && pixel_lanes[2];
    end
  end

  always_ff @(posedge word_clk) begin
    held_byte <= lane_byte[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (fire) begin
      held_valid <= !pairs_aligned && pixel_lanes[3];
    end
  end

  // MEMORY WRITE FLAGS
  logic first_pending;
  logic restart;
  logic first_now;
  logic restart_now;
  logic pixel_beat;

  assign first_now   = write_start || first_pending;
  assign restart_now = write_start ? write_restart : restart;
  assign pixel_beat  = low_valid || high_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      restart       <= 1'b0;
    end else if (fire) begin
      first_pending <= first_now && !pixel_beat;
      restart       <= restart_now;
    end
  end

  // BEAT
  logic window_beat;

  // The checksum decides only beat_valid; the contents are chosen by window_end, which is
  // known at the start of the cycle.
  assign window_beat  = window_end && crc_good;
  assign beat_valid   = fire && (window_beat || pixel_beat);
  assign beat_kind    = window_end ? window_kind : 2'd0;
  assign beat_first   = !window_end && first_now;
  assign beat_restart = restart_now;
  assign beat_count   = {low_valid && high_valid, low_valid != high_valid};

  always_comb begin
    if (window_end) begin
      beat_data = {param_next[2], param_next[3], param_next[0], param_next[1]};
    end else begin
      beat_data[15:0]  = low_valid ? pixel_low : pixel_high;
      beat_data[31:16] = pixel_high;
    end
  end

  // EVENTS
  // A truncation is reported one cycle late, because the packet that ended cleanly in the same
  // word may have reported its own checksum error. The next word opens a burst and ends no packet.
  logic truncated_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      truncated_late <= 1'b0;
      ev_crc_error   <= 1'b0;
    end else begin
      truncated_late <= fire && truncated;
      ev_crc_error   <= (fire && packet_end && !crc_good) || truncated_late;
    end
  end

endmodule
