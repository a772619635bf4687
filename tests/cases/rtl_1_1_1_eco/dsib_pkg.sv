// Shared sizes and encodings of the display bridge core.
package dsib_pkg;

  // PANEL AND FRAME BUFFER
  localparam int PANEL_COLS    = 320;
  localparam int PANEL_ROWS    = 240;
  localparam int NUM_BANKS     = 10;
  localparam int LANES         = 4;     // pixels per memory word
  localparam int WORDS_PER_ROW = 80;
  localparam int ADDR_W        = 11;
  localparam int DATA_W        = 64;
  localparam int COL_W         = 9;
  localparam int ROW_W         = 8;
  localparam int CWORD_W       = 7;     // word index within a row
  localparam int BANK_W        = 4;

  // WRITE QUEUES
  localparam int WRITE_QUEUE_DEPTH = 3;

  // DSI DATA TYPES AND DCS COMMANDS
  localparam logic [5:0] DT_DCS_LONG_WRITE = 6'h39;
  localparam logic [7:0] DCS_CASET         = 8'h2A;
  localparam logic [7:0] DCS_PASET         = 8'h2B;
  localparam logic [7:0] DCS_WRITE_START   = 8'h2C;
  localparam logic [7:0] DCS_WRITE_CONT    = 8'h3C;

  // REGISTER MAP (byte addresses)
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_WIN_A_COL    = 12'h010;
  localparam logic [11:0] REG_WIN_A_PAGE   = 12'h014;
  localparam logic [11:0] REG_WIN_B_COL    = 12'h018;
  localparam logic [11:0] REG_WIN_B_PAGE   = 12'h01C;
  localparam logic [11:0] REG_COUNT_BASE   = 12'h020;
  localparam int          NUM_COUNTERS     = 8;
  localparam logic [31:0] ID_VALUE         = 32'h4453_4942;

  // one event counter per link and kind: index = link * 4 + kind
  localparam int EV_ECC_CORRECTED  = 0;
  localparam int EV_HEADER_DROPPED = 1;
  localparam int EV_CRC_ERROR      = 2;
  localparam int EV_WINDOW_ERROR   = 3;

endpackage
