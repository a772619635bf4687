// Link receiver that turns one link's PPI words into window and pixel beats.
module link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LINK
  input  logic [31:0] lnk_data,
  input  logic [3:0]  lnk_keep,
  input  logic        lnk_first,
  input  logic        lnk_last,
  input  logic        lnk_valid,
  output logic        lnk_ready,

  // BEATS
  output logic        out_valid,
  output logic [1:0]  out_kind,
  output logic        out_first,
  output logic        out_restart,
  output logic [1:0]  out_count,
  output logic [31:0] out_data,
  input  logic        out_ready,

  // EVENTS
  output logic        ev_ecc_corrected,
  output logic        ev_header_dropped,
  output logic        ev_crc_error
);

  // The pipeline behind the input buffer moves as one, whenever the output skid register is free.
  // That keeps out_ready away from the pipeline's enables, at the cost of one idle cycle after a stall.
  logic advance;

  // INPUT BUFFER
  // The head slot takes the pins through one select, and a second slot catches the word that
  // arrives while the head is held. slot_free is a register, set while a slot will be free.
  logic [31:0] head_data;
  logic [3:0]  head_keep;
  logic        head_first;
  logic        head_last;
  logic [31:0] spare_data;
  logic [3:0]  spare_keep;
  logic        spare_first;
  logic        spare_last;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic        slot_free;
  logic        push;
  logic        pop;
  logic        load_head;
  logic        load_spare;

  // The register clears only at the reset's first acting edge, so the reset itself
  // holds lnk_ready low from the cycle before it and no word is taken at that edge.
  assign lnk_ready  = rst_n && slot_free;
  assign push       = lnk_valid && lnk_ready;
  assign pop        = advance && fill != 2'd0;
  assign fill_next  = fill + 2'(push) - 2'(pop);
  assign load_head  = pop || fill == 2'd0;
  assign load_spare = fill == 2'd1;

  // The slot gates are enabled from registers (fill, skid_valid). A word taken at the pins would
  // be a late enable, and the empty head must still take the pins in every cycle.
  logic head_clk;
  logic spare_clk;

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (load_head),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (load_spare),
    .test_enable(scan_en),
    .gclk       (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data  <= fill == 2'd2 ? spare_data : lnk_data;
    head_keep  <= fill == 2'd2 ? spare_keep : lnk_keep;
    head_first <= fill == 2'd2 ? spare_first : lnk_first;
    head_last  <= fill == 2'd2 ? spare_last : lnk_last;
  end

  always_ff @(posedge spare_clk) begin
    spare_data  <= lnk_data;
    spare_keep  <= lnk_keep;
    spare_first <= lnk_first;
    spare_last  <= lnk_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill      <= '0;
      slot_free <= 1'b0;
    end else begin
      fill      <= fill_next;
      slot_free <= fill_next != 2'd2;
    end
  end

  // BURST FILTER
  // Words count only from a word with first to the next word with last.
  logic in_burst;
  logic take;

  assign take = pop && (head_first || in_burst);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
    end else if (pop) begin
      in_burst <= (head_first || in_burst) && !head_last;
    end
  end

  // LOOKAHEAD HOLD
  // A word waits here for the next word of its burst, whose first three bytes complete any
  // header that starts in it. A last word leaves without waiting.
  logic [31:0] hold_data;
  logic [3:0]  hold_keep;
  logic        hold_last;
  logic        hold_valid;
  logic        emit;
  logic        look_valid;

  assign emit       = advance && hold_valid && (hold_last || take);
  assign look_valid = take && !head_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (take) begin
      hold_valid <= 1'b1;
    end else if (emit) begin
      hold_valid <= 1'b0;
    end
  end

  logic hold_clk;

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gclk       (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= head_data;
    hold_keep <= head_keep;
    hold_last <= head_last;
  end

  // PARSER
  logic        word_valid;
  logic [31:0] word_data;
  logic [31:0] crc_data;
  logic [2:0]  crc_count;
  logic        crc_start;
  logic        packet_end;
  logic        window_end;
  logic [1:0]  window_kind;
  logic [3:0]  param_lanes;
  logic [1:0]  param_rotate;
  logic [3:0]  pixel_lanes;
  logic        pairs_aligned;
  logic        write_start;
  logic        write_restart;
  logic        truncated;

  packet_parser u_parser (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .in_valid         (emit),
    .in_data          (hold_data),
    .in_mask          (hold_last ? hold_keep : 4'hF),
    .in_end           (hold_last || (take && head_first)),
    .look_data        (head_data[23:0]),
    .look_mask        (look_valid ? (head_last ? head_keep[2:0] : 3'b111) : 3'b000),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .crc_data         (crc_data),
    .crc_count        (crc_count),
    .crc_start        (crc_start),
    .packet_end       (packet_end),
    .window_end       (window_end),
    .window_kind      (window_kind),
    .param_lanes      (param_lanes),
    .param_rotate     (param_rotate),
    .pixel_lanes      (pixel_lanes),
    .pairs_aligned    (pairs_aligned),
    .write_start      (write_start),
    .write_restart    (write_restart),
    .truncated        (truncated),
    .ev_ecc_corrected (ev_ecc_corrected),
    .ev_header_dropped(ev_header_dropped)
  );

  // DCS DECODER
  logic        beat_valid;
  logic [1:0]  beat_kind;
  logic        beat_first;
  logic        beat_restart;
  logic [1:0]  beat_count;
  logic [31:0] beat_data;

  dcs_decoder u_decoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .crc_data     (crc_data),
    .crc_count    (crc_count),
    .crc_start    (crc_start),
    .packet_end   (packet_end),
    .window_end   (window_end),
    .window_kind  (window_kind),
    .param_lanes  (param_lanes),
    .param_rotate (param_rotate),
    .pixel_lanes  (pixel_lanes),
    .pairs_aligned(pairs_aligned),
    .write_start  (write_start),
    .write_restart(write_restart),
    .truncated    (truncated),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_first   (beat_first),
    .beat_restart (beat_restart),
    .beat_count   (beat_count),
    .beat_data    (beat_data),
    .ev_crc_error (ev_crc_error)
  );

  // OUTPUT AND SKID REGISTERS
  // The registers load whenever they are free and only the two valid flags look at beat_valid,
  // which waits for the checksum.
  logic        skid_valid;
  logic [1:0]  skid_kind;
  logic        skid_first;
  logic        skid_restart;
  logic [1:0]  skid_count;
  logic [31:0] skid_data;
  logic        out_take;
  logic        out_free;
  logic        skid_free;

  assign advance   = !skid_valid;
  assign out_take  = out_valid && out_ready;
  assign out_free  = !out_valid || out_take;
  assign skid_free = !skid_valid && !out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || beat_valid;
      end
      if (skid_valid) begin
        skid_valid <= !out_take;
      end else begin
        skid_valid <= !out_free && beat_valid;
      end
    end
  end

  logic out_clk;
  logic skid_clk;

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_free),
    .test_enable(scan_en),
    .gclk       (out_clk)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_free),
    .test_enable(scan_en),
    .gclk       (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_kind    <= skid_valid ? skid_kind : beat_kind;
    out_first   <= skid_valid ? skid_first : beat_first;
    out_restart <= skid_valid ? skid_restart : beat_restart;
    out_count   <= skid_valid ? skid_count : beat_count;
    out_data    <= skid_valid ? skid_data : beat_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_kind    <= beat_kind;
    skid_first   <= beat_first;
    skid_restart <= beat_restart;
    skid_count   <= beat_count;
    skid_data    <= beat_data;
  end

endmodule
