// One-cycle grant of the bank's SRAM among write-back, scan read and the two queue heads.
module bank_arbiter
  import dsib_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // QUEUE HEADS
  input  logic               a_head_valid,
  input  logic [ROW_W-1:0]   a_head_row,
  input  logic [CWORD_W-1:0] a_head_cword,
  input  logic [LANES-1:0]   a_head_mask,
  input  logic               b_head_valid,
  input  logic [ROW_W-1:0]   b_head_row,
  input  logic [CWORD_W-1:0] b_head_cword,
  input  logic [LANES-1:0]   b_head_mask,
  output logic               a_pop,
  output logic               b_pop,

  // TEAR GUARD
  input  logic               a_write_hold,
  input  logic               a_read_hold,
  input  logic               b_write_hold,
  input  logic               b_read_hold,

  // LINK A PROTECTED WINDOW
  input  logic               prot_active,
  input  logic [COL_W-1:0]   prot_sc,
  input  logic [COL_W-1:0]   prot_ec,
  input  logic [ROW_W-1:0]   prot_sp,
  input  logic [ROW_W-1:0]   prot_ep,

  // SCAN READ REQUEST
  input  logic               scan_rd_valid,
  input  logic [BANK_W-1:0]  scan_rd_bank,
  input  logic [ADDR_W-1:0]  scan_rd_addr,

  // MERGE UNIT
  input  logic               merge_busy,
  input  logic               merge_due,
  input  logic               merge_link_b,
  output logic               merge_start,
  output logic               merge_start_b,
  output logic               data_link_b,
  output logic [LANES-1:0]   head_lanes,

  // SRAM ACCESS
  output logic               sram_enable,
  output logic               sram_write,
  output logic               sram_read,
  output logic               writeback,
  output logic               scan_read,
  output logic [ADDR_W-1:0]  scan_address,
  output logic               head_b
);

  // LINK B DROP
  // Column 4 x word + lane is inside [SC, EC] when the word lies between the
  // words of SC and EC, or is one of them and the lane is on the inner side,
  // so two word compares serve all four lanes.
  logic             b_row_inside;
  logic [LANES-1:0] b_from_start;
  logic [LANES-1:0] b_to_end;
  logic [LANES-1:0] b_drop;
  logic [LANES-1:0] b_lanes;

  assign b_row_inside = (b_head_row >= prot_sp) && (b_head_row <= prot_ep);

  always_comb begin
    b_from_start = '0;
    if (b_head_cword > prot_sc[COL_W-1:2]) begin
      b_from_start = '1;
    end else if (b_head_cword == prot_sc[COL_W-1:2]) begin
      b_from_start = LANES'('1) << prot_sc[1:0];
    end
  end

  always_comb begin
    b_to_end = '0;
    if (b_head_cword < prot_ec[COL_W-1:2]) begin
      b_to_end = '1;
    end else if (b_head_cword == prot_ec[COL_W-1:2]) begin
      b_to_end = LANES'('1) >> (2'd3 - prot_ec[1:0]);
    end
  end

  assign b_drop  = (prot_active && b_row_inside) ? (b_from_start & b_to_end) : '0;
  assign b_lanes = b_head_mask & ~b_drop;

  // HEAD CLASSIFICATION
  // Link A's words always carry at least one lane. Every write and merge
  // read of the merging word waits for the write-back.
  logic a_full_word;
  logic b_full_word;
  logic b_empty;
  logic same_word;
  logic a_in_merge;
  logic b_in_merge;
  logic a_wants_write;
  logic a_wants_merge;
  logic b_wants_write;
  logic b_wants_merge;
  logic b_retire;

  assign a_full_word = &a_head_mask;
  assign b_full_word = &b_lanes;
  assign b_empty     = (b_lanes == '0);
  assign same_word   = (a_head_row == b_head_row) && (a_head_cword == b_head_cword);
  assign a_in_merge  = merge_busy && !merge_link_b;
  assign b_in_merge  = merge_busy && merge_link_b;

  assign a_wants_write = a_head_valid && !a_in_merge && a_full_word && !a_write_hold && !(merge_busy && same_word);
  assign a_wants_merge = a_head_valid && !merge_busy && !a_full_word && !a_read_hold;
  assign b_wants_write = b_head_valid && !b_in_merge && b_full_word && !b_write_hold && !(merge_busy && same_word);
  assign b_wants_merge = b_head_valid && !merge_busy && !b_full_word && !b_empty && !b_read_hold;
  assign b_retire      = b_head_valid && !b_in_merge && b_empty;

  // WRITE-BACK
  // A write-back whose row became guarded after its merge read is dropped,
  // and the word stays at its queue head for a later merge.
  assign writeback = merge_due && !(merge_link_b ? b_write_hold : a_write_hold);

  // SCAN READ
  // A scan read that meets a write-back waits one cycle. The scan-out sends
  // at most one read every two cycles and one merge is in flight, so the
  // waiting read is granted in the next cycle.
  logic scan_request;
  logic scan_waiting;
  logic [ADDR_W-1:0] waiting_address;

  assign scan_request = scan_rd_valid && (scan_rd_bank == BANK_W'(BANK_INDEX));
  assign scan_read    = scan_waiting || (scan_request && !writeback);
  assign scan_address = scan_waiting ? waiting_address : scan_rd_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_waiting <= 1'b0;
    end else begin
      scan_waiting <= scan_request && writeback;
    end
  end

  // The waiting address copies the scan-out's address at every edge, and
  // that address steps only around the scan-out's reads. Its gate opens when
  // the two differ, so the register holds the same value as an ungated one
  // in every cycle.
  logic waiting_clk;

  clock_gate u_waiting_gate (
    .clk        (clk),
    .enable     ((scan_rd_addr != waiting_address) || !rst_n),
    .test_enable(scan_en),
    .gclk       (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    if (!rst_n) begin
      waiting_address <= '0;
    end else begin
      waiting_address <= scan_rd_addr;
    end
  end

  // QUEUE HEADS IN TURN
  // A merge read takes its turn like a write, because a fixed lead for merge
  // reads lets one link's merges of a word hold the other link's write to the
  // same word for as long as they keep coming.
  logic heads_free;
  logic a_request;
  logic b_request;
  logic a_grant;
  logic b_grant;
  logic turn_b;

  assign heads_free = !writeback && !scan_read;
  assign a_request  = a_wants_write || a_wants_merge;
  assign b_request  = b_wants_write || b_wants_merge;
  assign head_b     = b_request && (turn_b || !a_request);
  assign a_grant    = heads_free && a_request && !head_b;
  assign b_grant    = heads_free && head_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_b <= 1'b0;
    end else if (a_grant) begin
      turn_b <= 1'b1;
    end else if (b_grant) begin
      turn_b <= 1'b0;
    end
  end

  // QUEUE POPS
  assign a_pop = (writeback && !merge_link_b) || (a_grant && a_wants_write);
  assign b_pop = (writeback && merge_link_b) || (b_grant && b_wants_write) || b_retire;

  // MERGE START AND WRITE DATA
  assign merge_start   = (a_grant && a_wants_merge) || (b_grant && b_wants_merge);
  assign merge_start_b = b_grant;
  assign data_link_b   = writeback ? merge_link_b : head_b;
  assign head_lanes    = !writeback ? '1 : (merge_link_b ? b_lanes : a_head_mask);

  // SRAM CONTROL
  // No access while the bank is in reset, whatever its inputs show. The
  // enable does not wait for the choice between the heads, since any head
  // that asks is granted when the write-back and the scan leave the slot.
  logic head_write;

  assign head_write  = head_b ? b_wants_write : a_wants_write;
  assign sram_write  = rst_n && (writeback || (heads_free && head_write));
  assign sram_enable = rst_n && (writeback || scan_read || a_request || b_request);
  assign sram_read   = sram_enable && !sram_write;

endmodule
