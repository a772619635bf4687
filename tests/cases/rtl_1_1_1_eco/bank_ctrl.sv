// Bank controller with two write queues, the arbiter, the merge unit and one frame buffer macro.
module bank_ctrl
  import dsib_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // LINK A WORDS
  input  logic               a_valid,
  input  logic [BANK_W-1:0]  a_bank,
  input  logic [ROW_W-1:0]   a_row,
  input  logic [CWORD_W-1:0] a_cword,
  input  logic [LANES-1:0]   a_mask,
  input  logic [DATA_W-1:0]  a_data,
  output logic               a_full,

  // LINK B WORDS
  input  logic               b_valid,
  input  logic [BANK_W-1:0]  b_bank,
  input  logic [ROW_W-1:0]   b_row,
  input  logic [CWORD_W-1:0] b_cword,
  input  logic [LANES-1:0]   b_mask,
  input  logic [DATA_W-1:0]  b_data,
  output logic               b_full,

  // LINK A PROTECTED WINDOW
  input  logic               prot_active,
  input  logic [COL_W-1:0]   prot_sc,
  input  logic [COL_W-1:0]   prot_ec,
  input  logic [ROW_W-1:0]   prot_sp,
  input  logic [ROW_W-1:0]   prot_ep,

  // SCAN-OUT
  input  logic               scan_active,
  input  logic [ROW_W-1:0]   scan_row,
  input  logic [1:0]         guard,
  input  logic               scan_rd_valid,
  input  logic [BANK_W-1:0]  scan_rd_bank,
  input  logic [ADDR_W-1:0]  scan_rd_addr,
  output logic               rd_valid,
  output logic [DATA_W-1:0]  rd_data
);

  // WRITE QUEUES
  logic               a_push;
  logic               a_pop;
  logic               a_head_valid;
  logic [ROW_W-1:0]   a_head_row;
  logic [CWORD_W-1:0] a_head_cword;
  logic [ADDR_W-5:0]  a_head_upper;
  logic [LANES-1:0]   a_head_mask;
  logic [DATA_W-1:0]  a_head_data;
  logic               b_push;
  logic               b_pop;
  logic               b_head_valid;
  logic [ROW_W-1:0]   b_head_row;
  logic [CWORD_W-1:0] b_head_cword;
  logic [ADDR_W-5:0]  b_head_upper;
  logic [LANES-1:0]   b_head_mask;
  logic [DATA_W-1:0]  b_head_data;

  assign a_push = a_valid && (a_bank == BANK_W'(BANK_INDEX)) && !a_full;
  assign b_push = b_valid && (b_bank == BANK_W'(BANK_INDEX)) && !b_full;

  // WORD ADDRESS OF A NEW WORD
  // Word (row div 10) x 80 + cword, computed as the word is queued. Since 80
  // is 5 x 16, the low four bits are those of cword and only the upper seven
  // are stored. Every row queued here is BANK_INDEX plus a multiple of ten,
  // so row div 10 is half the offset times 13, the inverse of 5 modulo 32,
  // and no divider is needed.
  function automatic logic [ADDR_W-5:0] address_upper(input logic [ROW_W-1:0]   row,
                                                       input logic [CWORD_W-1:0] cword);
    logic [4:0] half_offset;
    logic [4:0] row_block;
    half_offset = 5'((row - ROW_W'(BANK_INDEX)) >> 1);
    row_block   = half_offset * 5'd13;
    return row_block * 7'd5 + 7'(cword[6:4]);
  endfunction

  write_queue u_queue_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (a_push),
    .push_row  (a_row),
    .push_cword(a_cword),
    .push_upper(address_upper(a_row, a_cword)),
    .push_mask (a_mask),
    .push_data (a_data),
    .full      (a_full),
    .pop       (a_pop),
    .head_valid(a_head_valid),
    .head_row  (a_head_row),
    .head_cword(a_head_cword),
    .head_upper(a_head_upper),
    .head_mask (a_head_mask),
    .head_data (a_head_data)
  );

  write_queue u_queue_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (b_push),
    .push_row  (b_row),
    .push_cword(b_cword),
    .push_upper(address_upper(b_row, b_cword)),
    .push_mask (b_mask),
    .push_data (b_data),
    .full      (b_full),
    .pop       (b_pop),
    .head_valid(b_head_valid),
    .head_row  (b_head_row),
    .head_cword(b_head_cword),
    .head_upper(b_head_upper),
    .head_mask (b_head_mask),
    .head_data (b_head_data)
  );

  // TEAR GUARD
  logic a_write_hold;
  logic a_read_hold;
  logic b_write_hold;
  logic b_read_hold;

  tear_guard u_guard (
    .scan_active (scan_active),
    .scan_row    (scan_row),
    .guard       (guard),
    .a_row       (a_head_row),
    .b_row       (b_head_row),
    .a_write_hold(a_write_hold),
    .a_read_hold (a_read_hold),
    .b_write_hold(b_write_hold),
    .b_read_hold (b_read_hold)
  );

  // ARBITER
  logic              merge_busy;
  logic              merge_due;
  logic              merge_link_b;
  logic              merge_start;
  logic              merge_start_b;
  logic              data_link_b;
  logic [LANES-1:0]  head_lanes;
  logic              sram_enable;
  logic              sram_write;
  logic              sram_read;
  logic              writeback;
  logic              scan_read;
  logic [ADDR_W-1:0] scan_address;
  logic              head_b;

  bank_arbiter #(
    .BANK_INDEX(BANK_INDEX)
  ) u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .a_head_valid (a_head_valid),
    .a_head_row   (a_head_row),
    .a_head_cword (a_head_cword),
    .a_head_mask  (a_head_mask),
    .b_head_valid (b_head_valid),
    .b_head_row   (b_head_row),
    .b_head_cword (b_head_cword),
    .b_head_mask  (b_head_mask),
    .a_pop        (a_pop),
    .b_pop        (b_pop),
    .a_write_hold (a_write_hold),
    .a_read_hold  (a_read_hold),
    .b_write_hold (b_write_hold),
    .b_read_hold  (b_read_hold),
    .prot_active  (prot_active),
    .prot_sc      (prot_sc),
    .prot_ec      (prot_ec),
    .prot_sp      (prot_sp),
    .prot_ep      (prot_ep),
    .scan_rd_valid(scan_rd_valid),
    .scan_rd_bank (scan_rd_bank),
    .scan_rd_addr (scan_rd_addr),
    .merge_busy   (merge_busy),
    .merge_due    (merge_due),
    .merge_link_b (merge_link_b),
    .merge_start  (merge_start),
    .merge_start_b(merge_start_b),
    .data_link_b  (data_link_b),
    .head_lanes   (head_lanes),
    .sram_enable  (sram_enable),
    .sram_write   (sram_write),
    .sram_read    (sram_read),
    .writeback    (writeback),
    .scan_read    (scan_read),
    .scan_address (scan_address),
    .head_b       (head_b)
  );

  // MERGE UNIT
  logic [DATA_W-1:0] write_data;

  merge_unit u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (merge_start),
    .start_link_b(merge_start_b),
    .busy        (merge_busy),
    .due         (merge_due),
    .link_b      (merge_link_b),
    .data_link_b (data_link_b),
    .head_lanes  (head_lanes),
    .a_head_data (a_head_data),
    .b_head_data (b_head_data),
    .read_data   (rd_data),
    .write_data  (write_data)
  );

  // SRAM ADDRESS
  // The head addresses reach the macro through muxes alone. The choice
  // between the heads settles last, so it drives the last mux, and the
  // write-back or scan read that takes the slot is muxed in before it.
  logic [ADDR_W-1:0] a_address;
  logic [ADDR_W-1:0] b_address;
  logic [ADDR_W-1:0] merge_address;
  logic [ADDR_W-1:0] slot_address;
  logic              slot_taken;
  logic [ADDR_W-1:0] a_slot_address;
  logic [ADDR_W-1:0] b_slot_address;
  logic [ADDR_W-1:0] sram_address;

  assign a_address      = {a_head_upper, a_head_cword[3:0]};
  assign b_address      = {b_head_upper, b_head_cword[3:0]};
  assign merge_address  = merge_link_b ? b_address : a_address;
  assign slot_address   = writeback ? merge_address : scan_address;
  assign slot_taken     = writeback || scan_read;
  assign a_slot_address = slot_taken ? slot_address : a_address;
  assign b_slot_address = slot_taken ? slot_address : b_address;
  assign sram_address   = head_b ? b_slot_address : a_slot_address;

  // FRAME BUFFER MACRO
  logic [DATA_W-1:0] sram_dout;

  sram_2048x64 u_sram (
    .clk (clk),
    .men (sram_enable),
    .wen (sram_write),
    .ren (sram_read),
    .addr(sram_address),
    .din (write_data),
    .dout(sram_dout)
  );

  // READ REGISTER
  // Loaded from the macro's output with nothing in between, since the read
  // path has under a nanosecond to spare. The macro holds its output between
  // reads, so the register has the merge read's word in the write-back's
  // cycle, and a scan read granted in between arrives only after.
  // The macro's output changes only at an edge with A_REN high, so the gate
  // opens at the next edge. It also opens in reset, which keeps the register
  // equal to the macro's output from the first reset cycle on.
  logic read_issued;                            // A_REN at the last edge
  logic read_clk;
  logic scan_accessed;

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_issued || !rst_n),
    .test_enable(scan_en),
    .gclk       (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= sram_dout;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued   <= 1'b0;
      scan_accessed <= 1'b0;
      rd_valid      <= 1'b0;
    end else begin
      read_issued   <= sram_read;
      scan_accessed <= scan_read;
      rd_valid      <= scan_accessed;
    end
  end

endmodule
