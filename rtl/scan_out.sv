// Scan-out engine that reads the frame buffer in panel order and streams RGB888 pixels.
module scan_out
  import dsib_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // PIXEL STREAM
  output logic [23:0]                 pix_data,
  output logic                        pix_valid,
  output logic                        pix_sof,
  output logic                        pix_eol,
  input  logic                        pix_ready,
  input  logic                        pix_line_req,
  output logic                        te,

  // BANK READS
  output logic                        scan_rd_valid,
  output logic [BANK_W-1:0]           scan_rd_bank,
  output logic [ADDR_W-1:0]           scan_rd_addr,
  input  logic [NUM_BANKS-1:0]        rd_valid,
  input  logic [NUM_BANKS*DATA_W-1:0] rd_data,
  output logic                        scan_active,
  output logic [ROW_W-1:0]            scan_row,

  // STATUS AND CONFIGURATION
  output logic                        blank,
  input  logic                        cfg_prio,
  output logic                        prio
);

  localparam int FIFO_WORDS = 3;                // sustains one pixel per cycle
  localparam int ROW_BANKS  = NUM_BANKS / 2;    // banks in one macro row
  localparam int PIXEL_W    = DATA_W / LANES;

  logic                    line_start;
  logic                    row_leaving;
  logic                    frame_start;
  logic [CWORD_W-1:0]      reads_left;          // reads of the row not yet requested
  logic [1:0]              words_pending;       // requested words not yet fully in the output register
  logic                    read_issue;
  logic [ROW_W-1:0]        next_row;
  logic [BANK_W-1:0]       next_bank;
  logic [ADDR_W-1:0]       next_base;
  logic [DATA_W-1:0]       south_select;
  logic [DATA_W-1:0]       north_select;
  logic [DATA_W-1:0]       south_word;
  logic [DATA_W-1:0]       north_word;
  logic                    south_valid;
  logic                    north_valid;
  logic                    word_arrives;
  logic [FIFO_WORDS-1:0][DATA_W-1:0] slot_word;  // packed, so that the per-slot gated writes stay plain registers
  logic [1:0]              write_slot;
  logic [1:0]              read_slot;
  logic [1:0]              slots_used;
  logic [1:0]              lane;                // lane of the head word that goes out next
  logic                    head_valid;
  logic [DATA_W-1:0]       head_word;
  logic                    pixel_load;
  logic                    pixel_taken;
  logic                    pixel_valid;
  logic                    word_done;
  logic                    last_word;
  logic [PIXEL_W-1:0]      pixel;               // output register, RGB565
  logic                    row_clk;
  logic                    count_clk;
  logic                    address_clk;
  logic [FIFO_WORDS-1:0]   slot_clk;
  logic                    pixel_clk;

  // ROW SEQUENCER
  assign row_leaving = reads_left != '0 || words_pending != '0 || pixel_valid;
  assign line_start = pix_line_req && !row_leaving;
  assign frame_start = line_start && blank;

  assign next_row = blank ? '0 : scan_row + 1'b1;
  assign next_bank = (blank || scan_rd_bank == BANK_W'(NUM_BANKS - 1)) ? '0 : scan_rd_bank + 1'b1;

  // A finished row leaves the address one row past its base, which is the
  // next row's base after bank 9 and one row too far after any other bank.
  always_comb begin
    if (blank) begin
      next_base = '0;
    end else if (scan_rd_bank == BANK_W'(NUM_BANKS - 1)) begin
      next_base = scan_rd_addr;
    end else begin
      next_base = scan_rd_addr - ADDR_W'(WORDS_PER_ROW);
    end
  end

  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (line_start || !rst_n),
    .test_enable(scan_en),
    .gclk       (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      scan_row <= '0;
    end else begin
      scan_row <= next_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blank <= 1'b1;
    end else if (line_start) begin
      blank <= 1'b0;
    end else if (pixel_taken && pix_eol && scan_row == ROW_W'(PANEL_ROWS - 1)) begin
      blank <= 1'b1;
    end
  end

  // te, BLANK and the tear guard's scan_active all follow the one blanking flag.
  assign te = blank;
  assign scan_active = !blank;

  // CORE COPY OF PRIO
  // The copy follows cfg_prio through the reset, so STATUS shows the
  // register's value until the first frame starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prio <= cfg_prio;
    end else if (frame_start) begin
      prio <= cfg_prio;
    end
  end

  // READ REQUESTS
  assign read_issue = !scan_rd_valid && reads_left != '0 && words_pending < 2'(FIFO_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_rd_valid <= 1'b0;
    end else begin
      scan_rd_valid <= line_start || read_issue;
    end
  end

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (line_start || scan_rd_valid || !rst_n),
    .test_enable(scan_en),
    .gclk       (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      reads_left <= '0;
    end else if (line_start) begin
      reads_left <= CWORD_W'(WORDS_PER_ROW);
    end else begin
      reads_left <= reads_left - 1'b1;
    end
  end

  // READ ADDRESS
  // The address steps in the cycle after each read, when no read can be issued.
  // The address has no reset, so its gate stays shut through a reset unless a
  // line starts, and the address holds there as the ungated register did.
  always_ff @(posedge clk) begin
    if (line_start) begin
      scan_rd_bank <= next_bank;
    end
  end

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (line_start || scan_rd_valid),
    .test_enable(scan_en),
    .gclk       (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (line_start) begin
      scan_rd_addr <= next_base;
    end else begin
      scan_rd_addr <= scan_rd_addr + 1'b1;
    end
  end

  // A read counts from the cycle after its request until its last pixel
  // enters the output register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_pending <= '0;
    end else begin
      words_pending <= words_pending + 2'(scan_rd_valid) - 2'(word_done);
    end
  end

  // ROW MUX
  always_comb begin
    south_select = '0;
    north_select = '0;
    for (int bank = 0; bank < ROW_BANKS; bank++) begin
      south_select = south_select | ({DATA_W{rd_valid[bank]}} & rd_data[bank*DATA_W +: DATA_W]);
      north_select = north_select | ({DATA_W{rd_valid[ROW_BANKS + bank]}} & rd_data[(ROW_BANKS + bank)*DATA_W +: DATA_W]);
    end
  end

  always_ff @(posedge clk) begin
    south_word <= south_select;
    north_word <= north_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
      north_valid <= 1'b0;
    end else begin
      south_valid <= |rd_valid[ROW_BANKS-1:0];
      north_valid <= |rd_valid[NUM_BANKS-1:ROW_BANKS];
    end
  end

  // FINAL MUX INTO THE FIFO
  // The slots load the 2:1 mux directly, so each slot is a final mux
  // register and a word reaches the output register one cycle later.
  assign word_arrives = south_valid || north_valid;

  for (genvar slot = 0; slot < FIFO_WORDS; slot++) begin : g_slot
    clock_gate u_gate (
      .clk        (clk),
      .enable     (word_arrives && write_slot == 2'(slot)),
      .test_enable(scan_en),
      .gclk       (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      slot_word[slot] <= north_valid ? north_word : south_word;
    end
  end

  // FIFO CONTROL
  assign head_valid = slots_used != '0;
  assign pixel_taken = pixel_valid && pix_ready;
  assign pixel_load = head_valid && (!pixel_valid || pix_ready);
  assign word_done = pixel_load && lane == 2'(LANES - 1);
  // The head is the row's last word once every read is requested and no other word is pending.
  assign last_word = reads_left == '0 && words_pending == 2'd1;

  always_comb begin
    head_word = slot_word[0];
    for (int slot = 1; slot < FIFO_WORDS; slot++) begin
      if (read_slot == 2'(slot)) begin
        head_word = slot_word[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      slots_used <= '0;
      lane <= '0;
    end else begin
      if (word_arrives) begin
        write_slot <= write_slot == 2'(FIFO_WORDS - 1) ? '0 : write_slot + 1'b1;
      end
      if (word_done) begin
        read_slot <= read_slot == 2'(FIFO_WORDS - 1) ? '0 : read_slot + 1'b1;
      end
      slots_used <= slots_used + 2'(word_arrives) - 2'(word_done);
      if (pixel_load) begin
        lane <= lane + 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  // pixel_valid clears only at the reset's first acting edge, so the reset itself
  // holds pix_valid low from the cycle before it and no pixel leaves at that edge.
  assign pix_valid = rst_n && pixel_valid;

  clock_gate u_pixel_gate (
    .clk        (clk),
    .enable     (pixel_load),
    .test_enable(scan_en),
    .gclk       (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel <= head_word[lane*PIXEL_W +: PIXEL_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pix_sof <= 1'b0;
      pix_eol <= 1'b0;
    end else begin
      pixel_valid <= head_valid || (pixel_valid && !pix_ready);
      // pix_sof is set at the line request of row 0 and holds until that row's first pixel is taken.
      if (line_start) begin
        pix_sof <= blank;
      end else if (pixel_taken) begin
        pix_sof <= 1'b0;
      end
      if (pixel_load) begin
        pix_eol <= last_word && lane == 2'(LANES - 1);
      end
    end
  end

  // RGB565 to RGB888 by repeating the top bits
  assign pix_data = {pixel[15:11], pixel[15:13], pixel[10:5], pixel[10:9], pixel[4:0], pixel[4:2]};

endmodule
