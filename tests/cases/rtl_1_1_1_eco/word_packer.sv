// Packs walked pixel pairs into lane-masked frame buffer words.
module word_packer
  import dsib_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // WALKED PIXELS
  input  logic                             in_valid,
  output logic                             in_ready,
  input  logic                             in_first,
  input  logic                             in_two,
  input  logic [1:0][COL_W-1:0]            in_col,
  input  logic [1:0][ROW_W-1:0]            in_row,
  input  logic [1:0][BANK_W-1:0]           in_bank,
  input  logic [1:0]                       in_end,     // pixel is in the window's last column
  input  logic [1:0][15:0]                 in_pixel,

  // BANK WRITE
  output logic                             wr_valid,
  output logic [BANK_W-1:0]                wr_bank,
  output logic [ROW_W-1:0]                 wr_row,
  output logic [CWORD_W-1:0]               wr_cword,
  output logic [LANES-1:0]                 wr_mask,
  output logic [DATA_W-1:0]                wr_data,
  input  logic [NUM_BANKS-1:0]             bank_full
);

  // PAIR QUEUE
  // Two slots hold walked pairs, so in_ready comes from registers alone and the slots load on
  // the input handshake only. The bank's full flag moves the read side and nothing in front of it.
  logic [1:0]                  slot_first;
  logic [1:0]                  slot_two;
  logic [1:0][1:0][COL_W-1:0]  slot_col;
  logic [1:0][1:0][ROW_W-1:0]  slot_row;
  logic [1:0][1:0][BANK_W-1:0] slot_bank;
  logic [1:0][1:0]             slot_end;
  logic [1:0][1:0][15:0]       slot_pixel;
  logic                        write_slot;
  logic                        read_slot;
  logic [1:0]                  fill;
  logic                        push;
  logic                        take;

  assign in_ready = fill != 2'd2;
  assign push     = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill       <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      fill       <= fill + 2'(push) - 2'(take);
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ take;
    end
  end

  // Each slot runs on its own gated clock, opened by the handshake that writes it. The slots
  // have no reset, so the gates stay closed during reset unless a pair is pushed.
  logic [1:0] slot_clk;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_slot == 1'(slot)),
      .test_enable(scan_en),
      .gclk       (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      slot_first[slot] <= in_first;
      slot_two[slot]   <= in_two;
      slot_col[slot]   <= in_col;
      slot_row[slot]   <= in_row;
      slot_bank[slot]  <= in_bank;
      slot_end[slot]   <= in_end;
      slot_pixel[slot] <= in_pixel;
    end
  end

  // oldest pair
  logic                    pair_valid;
  logic                    pair_first;
  logic                    pair_two;
  logic [1:0][COL_W-1:0]   pair_col;
  logic [1:0][ROW_W-1:0]   pair_row;
  logic [1:0][BANK_W-1:0]  pair_bank;
  logic [1:0]              pair_end;
  logic [1:0][15:0]        pair_pixel;

  assign pair_valid = fill != 2'd0;
  assign pair_first = slot_first[read_slot];
  assign pair_two   = slot_two[read_slot];
  assign pair_col   = slot_col[read_slot];
  assign pair_row   = slot_row[read_slot];
  assign pair_bank  = slot_bank[read_slot];
  assign pair_end   = slot_end[read_slot];
  assign pair_pixel = slot_pixel[read_slot];

  // CARRY
  // The second pixel of a pair that completes a word starts the next word here, while the
  // completed word waits in the output register for its transfer.
  logic                carry_valid;
  logic                carry_done;
  logic [COL_W-1:0]    carry_col;
  logic [ROW_W-1:0]    carry_row;
  logic [BANK_W-1:0]   carry_bank;
  logic [15:0]         carry_pixel;

  // PACKING DECISION
  // A partial word is sent as soon as the next pair does not continue it (a gap or a new
  // packet), so no pixel waits for traffic that may never come.
  logic       transfer;
  logic       accepting;
  logic [1:0] done;
  logic       continuing;
  logic       add;
  logic       from_carry;
  logic       from_pixel;
  logic       keep_lanes;
  logic       load_first;
  logic       load_second;
  logic       carry_load;
  logic       carry_clear;
  logic       valid_next;
  logic       open_next;
  logic       word_open;                  // output register holds a partial word

  logic [2**BANK_W-1:0] full_flags;

  assign full_flags = (2**BANK_W)'(bank_full);
  assign transfer   = wr_valid && !full_flags[wr_bank];
  assign accepting  = !wr_valid || !full_flags[wr_bank];
  assign done[0]    = pair_end[0] || pair_col[0][1:0] == 2'd3;
  assign done[1]    = pair_end[1] || pair_col[1][1:0] == 2'd3;
  assign continuing = pair_valid && !pair_first;

  always_comb begin
    add         = 1'b0;
    from_carry  = 1'b0;
    from_pixel  = 1'b0;
    keep_lanes  = 1'b0;
    carry_clear = 1'b0;
    valid_next  = wr_valid && !transfer;
    open_next   = word_open;
    if (accepting) begin
      if (carry_valid) begin
        from_carry  = 1'b1;
        carry_clear = 1'b1;
        if (carry_done || !continuing) begin
          valid_next = 1'b1;
          open_next  = 1'b0;
        end else begin
          add = 1'b1;
        end
      end else if (word_open) begin
        keep_lanes = 1'b1;
        if (continuing) begin
          add = 1'b1;
        end else begin
          valid_next = 1'b1;
          open_next  = 1'b0;
        end
      end else if (pair_valid) begin
        from_pixel = 1'b1;
        add        = 1'b1;
      end else begin
        valid_next = 1'b0;
        open_next  = 1'b0;
      end
    end

    take        = add;
    load_first  = add;
    load_second = 1'b0;
    carry_load  = 1'b0;
    if (add) begin
      if (done[0]) begin
        valid_next = 1'b1;
        open_next  = 1'b0;
        carry_load = pair_two;
      end else if (pair_two) begin
        load_second = 1'b1;
        valid_next  = done[1];
        open_next   = !done[1];
      end else begin
        valid_next = 1'b0;
        open_next  = 1'b1;
      end
    end
  end

  // OUTPUT WORD
  logic [LANES-1:0] hit_carry;
  logic [LANES-1:0] hit_first;
  logic [LANES-1:0] hit_second;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      hit_carry[lane]  = from_carry && carry_col[1:0] == 2'(lane);
      hit_first[lane]  = load_first && pair_col[0][1:0] == 2'(lane);
      hit_second[lane] = load_second && pair_col[1][1:0] == 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid  <= 1'b0;
      word_open <= 1'b0;
    end else begin
      wr_valid  <= valid_next;
      word_open <= open_next;
    end
  end

  // word address
  logic address_clk;

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (from_carry || from_pixel),
    .test_enable(scan_en),
    .gclk       (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (from_carry) begin
      wr_row   <= carry_row;
      wr_bank  <= carry_bank;
      wr_cword <= carry_col[COL_W-1:2];
    end else begin
      wr_row   <= pair_row[0];
      wr_bank  <= pair_bank[0];
      wr_cword <= pair_col[0][COL_W-1:2];
    end
  end

  // lanes
  logic [LANES-1:0] lane_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clock_gate u_gate (
      .clk        (clk),
      .enable     (hit_carry[lane] || hit_first[lane] || hit_second[lane]),
      .test_enable(scan_en),
      .gclk       (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      if (hit_second[lane]) begin
        wr_data[16*lane +: 16] <= pair_pixel[1];
      end else if (hit_first[lane]) begin
        wr_data[16*lane +: 16] <= pair_pixel[0];
      end else begin
        wr_data[16*lane +: 16] <= carry_pixel;
      end
    end
  end

  // The mask is too narrow to gate and loads at every edge the output register accepts.
  always_ff @(posedge clk) begin
    if (accepting) begin
      for (int lane = 0; lane < LANES; lane++) begin
        wr_mask[lane] <= hit_carry[lane] || hit_first[lane] || hit_second[lane] || (keep_lanes && wr_mask[lane]);
      end
    end
  end

  // CARRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else if (carry_load) begin
      carry_valid <= 1'b1;
    end else if (carry_clear) begin
      carry_valid <= 1'b0;
    end
  end

  logic carry_clk;

  clock_gate u_carry_gate (
    .clk        (clk),
    .enable     (carry_load),
    .test_enable(scan_en),
    .gclk       (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_done  <= done[1];
    carry_col   <= pair_col[1];
    carry_row   <= pair_row[1];
    carry_bank  <= pair_bank[1];
    carry_pixel <= pair_pixel[1];
  end

endmodule
