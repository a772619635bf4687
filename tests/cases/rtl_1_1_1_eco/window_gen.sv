// Window generator that walks one link's pixels through its column and page window.
module window_gen
  import dsib_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // BEATS
  input  logic                 in_valid,
  input  logic [1:0]           in_kind,
  input  logic                 in_first,
  input  logic                 in_restart,
  input  logic [1:0]           in_count,
  input  logic [31:0]          in_data,
  output logic                 in_ready,

  // BANK WRITE
  output logic                 wr_valid,
  output logic [BANK_W-1:0]    wr_bank,
  output logic [ROW_W-1:0]     wr_row,
  output logic [CWORD_W-1:0]   wr_cword,
  output logic [LANES-1:0]     wr_mask,
  output logic [DATA_W-1:0]    wr_data,
  input  logic [NUM_BANKS-1:0] bank_full,

  // WINDOWS
  output logic [COL_W-1:0]     win_sc,
  output logic [COL_W-1:0]     win_ec,
  output logic [ROW_W-1:0]     win_sp,
  output logic [ROW_W-1:0]     win_ep,
  input  logic                 prio,
  output logic                 prot_active,
  output logic [COL_W-1:0]     prot_sc,
  output logic [COL_W-1:0]     prot_ec,
  output logic [ROW_W-1:0]     prot_sp,
  output logic [ROW_W-1:0]     prot_ep,

  // EVENTS
  output logic                 ev_window_error
);

  localparam logic [1:0] KIND_PIXELS = 2'd0;
  localparam logic [1:0] KIND_COLUMN = 2'd1;
  localparam logic [1:0] KIND_PAGE   = 2'd2;

  localparam logic [COL_W-1:0] LAST_COL  = COL_W'(PANEL_COLS - 1);
  localparam logic [ROW_W-1:0] LAST_ROW  = ROW_W'(PANEL_ROWS - 1);

  // Bank of a row, looked up once when a page command sets the start row. Rows that follow are
  // counted from it, so the walk itself never divides.
  function automatic logic [BANK_W-1:0] row_bank(input logic [ROW_W-1:0] row);
    logic [BANK_W-1:0] bank;
    bank = '0;
    for (int entry = 0; entry < PANEL_ROWS; entry++) begin
      if (row == ROW_W'(entry)) begin
        bank = BANK_W'(entry % NUM_BANKS);
      end
    end
    return bank;
  endfunction

  function automatic logic [BANK_W-1:0] bank_after(input logic [BANK_W-1:0] bank);
    return bank == BANK_W'(NUM_BANKS - 1) ? '0 : bank + 1'b1;
  endfunction

  // HANDSHAKE
  logic packer_ready;
  logic accept;
  logic pixels;
  logic command;

  assign in_ready = packer_ready;
  assign accept   = in_valid && packer_ready;
  assign pixels   = accept && in_kind == KIND_PIXELS;
  assign command  = accept && in_kind != KIND_PIXELS;

  // WINDOW COMMANDS
  logic [15:0]       command_start;
  logic [15:0]       command_end;
  logic              column_good;
  logic              page_good;
  logic [BANK_W-1:0] start_bank;

  assign command_start = in_data[15:0];
  assign command_end   = in_data[31:16];
  assign column_good   = in_kind == KIND_COLUMN && command_start <= command_end && command_end <= 16'(LAST_COL);
  assign page_good     = in_kind == KIND_PAGE && command_start <= command_end && command_end <= 16'(LAST_ROW);

  // Every gated group here has a reset value, so its gate also opens during the core reset.
  logic column_clk;
  logic page_clk;

  clock_gate u_column_gate (
    .clk        (clk),
    .enable     ((command && column_good) || !rst_n),
    .test_enable(scan_en),
    .gclk       (column_clk)
  );

  clock_gate u_page_gate (
    .clk        (clk),
    .enable     ((command && page_good) || !rst_n),
    .test_enable(scan_en),
    .gclk       (page_clk)
  );

  always_ff @(posedge column_clk) begin
    if (!rst_n) begin
      win_sc <= '0;
      win_ec <= LAST_COL;
    end else begin
      win_sc <= command_start[COL_W-1:0];
      win_ec <= command_end[COL_W-1:0];
    end
  end

  always_ff @(posedge page_clk) begin
    if (!rst_n) begin
      win_sp     <= '0;
      win_ep     <= LAST_ROW;
      start_bank <= '0;
    end else begin
      win_sp     <= command_start[ROW_W-1:0];
      win_ep     <= command_end[ROW_W-1:0];
      start_bank <= row_bank(command_start[ROW_W-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_window_error <= 1'b0;
    end else begin
      ev_window_error <= command && !column_good && !page_good;
    end
  end

  // PROTECTED WINDOW
  // Taking the window at every memory write's first pixel is the same as taking it at the first
  // pixel after a window command, because only those commands change it.
  logic protect_clk;

  clock_gate u_protect_gate (
    .clk        (clk),
    .enable     ((pixels && in_first) || !rst_n),
    .test_enable(scan_en),
    .gclk       (protect_clk)
  );

  always_ff @(posedge protect_clk) begin
    if (!rst_n) begin
      prot_sc <= '0;
      prot_ec <= LAST_COL;
      prot_sp <= '0;
      prot_ep <= LAST_ROW;
    end else begin
      prot_sc <= win_sc;
      prot_ec <= win_ec;
      prot_sp <= win_sp;
      prot_ep <= win_ep;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prot_active <= 1'b0;
    end else begin
      prot_active <= prio && (prot_active || pixels);
    end
  end

  // LAST PIXEL WRITTEN
  logic [COL_W-1:0]  last_col;
  logic [ROW_W-1:0]  last_row;
  logic [BANK_W-1:0] last_bank;
  logic              have_last;

  // WALK
  // The first pixel follows the last one written, or starts at (SC, SP) on 0x2C and on the first
  // write after reset. Every compare below reads registers only, so both pixels come out of
  // parallel compares and a mux rather than two chained steps.
  logic                   restart;
  logic                   last_past_ec;       // last pixel at or beyond the last column
  logic                   last_before_ec;     // the pixel after it is at or beyond it
  logic                   last_two_before_ec;
  logic                   last_past_ep;
  logic                   last_before_ep;
  logic                   single_col;
  logic                   single_row;
  logic                   sc_before_ec;

  assign restart            = in_first && (in_restart || !have_last);
  assign last_past_ec       = last_col >= win_ec;
  assign last_before_ec     = 10'(last_col) + 10'd1 >= 10'(win_ec);
  assign last_two_before_ec = 10'(last_col) + 10'd2 >= 10'(win_ec);
  assign last_past_ep       = last_row >= win_ep;
  assign last_before_ep     = 9'(last_row) + 9'd1 >= 9'(win_ep);
  assign single_col         = win_sc == win_ec;
  assign single_row         = win_sp == win_ep;
  assign sc_before_ec       = 10'(win_sc) + 10'd1 >= 10'(win_ec);

  // first pixel, with flags on where the second one goes
  logic [COL_W-1:0]  col0;
  logic [ROW_W-1:0]  row0;
  logic [BANK_W-1:0] bank0;
  logic              end0;                    // col0 at or beyond EC
  logic              next_end0;               // col0 + 1 at or beyond EC
  logic              bottom0;                 // row0 at or beyond EP

  always_comb begin
    if (restart) begin
      col0      = win_sc;
      row0      = win_sp;
      bank0     = start_bank;
      end0      = single_col;
      next_end0 = sc_before_ec;
      bottom0   = single_row;
    end else if (!last_past_ec) begin
      col0      = last_col + 1'b1;
      row0      = last_row;
      bank0     = last_bank;
      end0      = last_before_ec;
      next_end0 = last_two_before_ec;
      bottom0   = last_past_ep;
    end else if (last_past_ep) begin
      col0      = win_sc;
      row0      = win_sp;
      bank0     = start_bank;
      end0      = single_col;
      next_end0 = sc_before_ec;
      bottom0   = single_row;
    end else begin
      col0      = win_sc;
      row0      = last_row + 1'b1;
      bank0     = bank_after(last_bank);
      end0      = single_col;
      next_end0 = sc_before_ec;
      bottom0   = last_before_ep;
    end
  end

  // second pixel
  logic [COL_W-1:0]  col1;
  logic [ROW_W-1:0]  row1;
  logic [BANK_W-1:0] bank1;
  logic              end1;

  always_comb begin
    if (!end0) begin
      col1  = col0 + 1'b1;
      row1  = row0;
      bank1 = bank0;
      end1  = next_end0;
    end else if (bottom0) begin
      col1  = win_sc;
      row1  = win_sp;
      bank1 = start_bank;
      end1  = single_col;
    end else begin
      col1  = win_sc;
      row1  = row0 + 1'b1;
      bank1 = bank_after(bank0);
      end1  = single_col;
    end
  end

  logic two;

  assign two = in_count == 2'd2;

  logic last_clk;

  clock_gate u_last_gate (
    .clk        (clk),
    .enable     (pixels || !rst_n),
    .test_enable(scan_en),
    .gclk       (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (!rst_n) begin
      last_col  <= '0;
      last_row  <= '0;
      last_bank <= '0;
      have_last <= 1'b0;
    end else begin
      last_col  <= two ? col1 : col0;
      last_row  <= two ? row1 : row0;
      last_bank <= two ? bank1 : bank0;
      have_last <= 1'b1;
    end
  end

  // PACKER
  word_packer u_packer (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (in_valid && in_kind == KIND_PIXELS),
    .in_ready (packer_ready),
    .in_first (in_first),
    .in_two   (two),
    .in_col   ({col1, col0}),
    .in_row   ({row1, row0}),
    .in_bank  ({bank1, bank0}),
    .in_end   ({end1, end0}),
    .in_pixel ({in_data[31:16], in_data[15:0]}),
    .wr_valid (wr_valid),
    .wr_bank  (wr_bank),
    .wr_row   (wr_row),
    .wr_cword (wr_cword),
    .wr_mask  (wr_mask),
    .wr_data  (wr_data),
    .bank_full(bank_full)
  );

endmodule
