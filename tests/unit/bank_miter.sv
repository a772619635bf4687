// Bank 5 as designed against a changed copy of it, both fed the same inputs.
module bank_miter
  import dsib_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               a_valid,
  input  logic [BANK_W-1:0]  a_bank,
  input  logic [ROW_W-1:0]   a_row,
  input  logic [CWORD_W-1:0] a_cword,
  input  logic [LANES-1:0]   a_mask,
  input  logic [DATA_W-1:0]  a_data,
  input  logic               b_valid,
  input  logic [BANK_W-1:0]  b_bank,
  input  logic [ROW_W-1:0]   b_row,
  input  logic [CWORD_W-1:0] b_cword,
  input  logic [LANES-1:0]   b_mask,
  input  logic [DATA_W-1:0]  b_data,
  input  logic               prot_active,
  input  logic [COL_W-1:0]   prot_sc,
  input  logic [COL_W-1:0]   prot_ec,
  input  logic [ROW_W-1:0]   prot_sp,
  input  logic [ROW_W-1:0]   prot_ep,
  input  logic               scan_active,
  input  logic [ROW_W-1:0]   scan_row,
  input  logic               scan_rd_valid,
  input  logic [BANK_W-1:0]  scan_rd_bank,
  input  logic [ADDR_W-1:0]  scan_rd_addr,
  input  logic [DATA_W-1:0]  read_value
);

  logic              a_full [2];
  logic              b_full [2];
  logic              rd_valid [2];
  logic [DATA_W-1:0] rd_data [2];

  // COPIES
  bank_ctrl #(
    .BANK_INDEX(5)
  ) u_design (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .a_valid(a_valid), .a_bank(a_bank), .a_row(a_row), .a_cword(a_cword), .a_mask(a_mask), .a_data(a_data),
    .a_full(a_full[0]),
    .b_valid(b_valid), .b_bank(b_bank), .b_row(b_row), .b_cword(b_cword), .b_mask(b_mask), .b_data(b_data),
    .b_full(b_full[0]),
    .prot_active(prot_active), .prot_sc(prot_sc), .prot_ec(prot_ec), .prot_sp(prot_sp), .prot_ep(prot_ep),
    .scan_active(scan_active), .scan_row(scan_row),
    .scan_rd_valid(scan_rd_valid), .scan_rd_bank(scan_rd_bank), .scan_rd_addr(scan_rd_addr),
    .rd_valid(rd_valid[0]), .rd_data(rd_data[0])
  );

  bank_ctrl_mutant #(
    .BANK_INDEX(5)
  ) u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .a_valid(a_valid), .a_bank(a_bank), .a_row(a_row), .a_cword(a_cword), .a_mask(a_mask), .a_data(a_data),
    .a_full(a_full[1]),
    .b_valid(b_valid), .b_bank(b_bank), .b_row(b_row), .b_cword(b_cword), .b_mask(b_mask), .b_data(b_data),
    .b_full(b_full[1]),
    .prot_active(prot_active), .prot_sc(prot_sc), .prot_ec(prot_ec), .prot_sp(prot_sp), .prot_ep(prot_ep),
    .scan_active(scan_active), .scan_row(scan_row),
    .scan_rd_valid(scan_rd_valid), .scan_rd_bank(scan_rd_bank), .scan_rd_addr(scan_rd_addr),
    .rd_valid(rd_valid[1]), .rd_data(rd_data[1])
  );

  // WHAT THE REST OF THE CHIP SEES
  // The scan-out takes a bank's read data only with its rd_valid.
  always_comb begin
    assert (a_full[0] == a_full[1]);
    assert (b_full[0] == b_full[1]);
    assert (rd_valid[0] == rd_valid[1]);
    if (rd_valid[0])
      assert (rd_data[0] == rd_data[1]);
  end

  // MACRO PINS OTHER THAN A_REN
  // Both macros hold the same words while these agree, so every read returns read_value to both.
  always_comb begin
    assert (u_design.u_sram.men == u_mutant.u_sram.men);
    if (u_design.u_sram.men) begin
      assert (u_design.u_sram.wen == u_mutant.u_sram.wen);
      assert (u_design.u_sram.addr == u_mutant.u_sram.addr);
      if (u_design.u_sram.wen)
        assert (u_design.u_sram.din == u_mutant.u_sram.din);
    end
  end

  // QUEUE A POINTERS
  // Entry 2 holds a queued word when it lies among the count entries from the read pointer.
  logic [1:0] queue_a_read;
  logic [1:0] queue_a_write;
  logic [1:0] queue_a_count;
  logic       entry_2_live;

  assign queue_a_read  = u_design.u_queue_a.read_pointer;
  assign queue_a_write = u_design.u_queue_a.write_pointer;
  assign queue_a_count = u_design.u_queue_a.count;
  assign entry_2_live  = queue_a_count == 2'd3
                         || (queue_a_count == 2'd2 && queue_a_read != 2'd0)
                         || (queue_a_count == 2'd1 && queue_a_read == 2'd2);

  always_comb begin
    assert (queue_a_read != 2'd3 && queue_a_write != 2'd3);
    assert (queue_a_write == (queue_a_read + queue_a_count) % WRITE_QUEUE_DEPTH);
  end

  // SAME STATE OUTSIDE THE READ PATH
  // Every register of the two copies but the macro output and the read register. Stated here, the
  // induction starts only from states in which they agree.
  always_comb begin
    assert (u_design.u_queue_a.count == u_mutant.u_queue_a.count);
    assert (u_design.u_queue_a.write_pointer == u_mutant.u_queue_a.write_pointer);
    assert (u_design.u_queue_a.read_pointer == u_mutant.u_queue_a.read_pointer);
    assert (u_design.u_queue_a.full == u_mutant.u_queue_a.full);
    assert (u_design.u_queue_b.count == u_mutant.u_queue_b.count);
    assert (u_design.u_queue_b.write_pointer == u_mutant.u_queue_b.write_pointer);
    assert (u_design.u_queue_b.read_pointer == u_mutant.u_queue_b.read_pointer);
    assert (u_design.u_queue_b.full == u_mutant.u_queue_b.full);
    assert (u_design.u_arbiter.scan_waiting == u_mutant.u_arbiter.scan_waiting);
`ifdef WAITING_RESET
    if (u_design.u_arbiter.scan_waiting)
`endif
      assert (u_design.u_arbiter.waiting_address == u_mutant.u_arbiter.waiting_address);
    assert (u_design.u_arbiter.turn_b == u_mutant.u_arbiter.turn_b);
    assert (u_design.u_merge.stage == u_mutant.u_merge.stage);
    assert (u_design.u_merge.link_b == u_mutant.u_merge.link_b);
    assert (u_design.scan_accessed == u_mutant.scan_accessed);
  end

  for (genvar entry = 0; entry < WRITE_QUEUE_DEPTH; entry++) begin : g_entry
    always_comb begin
      assert (u_design.u_queue_a.g_entry[entry].row == u_mutant.u_queue_a.g_entry[entry].row);
      assert (u_design.u_queue_a.g_entry[entry].cword == u_mutant.u_queue_a.g_entry[entry].cword);
      assert (u_design.u_queue_a.g_entry[entry].mask == u_mutant.u_queue_a.g_entry[entry].mask);
      assert (u_design.u_queue_a.g_entry[entry].data == u_mutant.u_queue_a.g_entry[entry].data);
      assert (u_design.u_queue_a.g_entry[entry].u_gate.u_cell.enable_latched
              == u_mutant.u_queue_a.g_entry[entry].u_gate.u_cell.enable_latched);
`ifdef QUEUE_UPPER
      if (entry != 2 || entry_2_live)
`endif
        assert (u_design.u_queue_a.g_entry[entry].upper == u_mutant.u_queue_a.g_entry[entry].upper);
      assert (u_design.u_queue_b.g_entry[entry].row == u_mutant.u_queue_b.g_entry[entry].row);
      assert (u_design.u_queue_b.g_entry[entry].cword == u_mutant.u_queue_b.g_entry[entry].cword);
      assert (u_design.u_queue_b.g_entry[entry].upper == u_mutant.u_queue_b.g_entry[entry].upper);
      assert (u_design.u_queue_b.g_entry[entry].mask == u_mutant.u_queue_b.g_entry[entry].mask);
      assert (u_design.u_queue_b.g_entry[entry].data == u_mutant.u_queue_b.g_entry[entry].data);
      assert (u_design.u_queue_b.g_entry[entry].u_gate.u_cell.enable_latched
              == u_mutant.u_queue_b.g_entry[entry].u_gate.u_cell.enable_latched);
    end
  end

endmodule
