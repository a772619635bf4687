// A link receiver feeding its window generator as designed and a changed copy of it.
module window_miter
  import dsib_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [31:0]          lnk_data,
  input  logic [3:0]           lnk_keep,
  input  logic                 lnk_first,
  input  logic                 lnk_last,
  input  logic                 lnk_valid,
  input  logic [NUM_BANKS-1:0] bank_full,
  input  logic                 prio
);

  // RECEIVER
  logic        lnk_ready;
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic        cmd_first;
  logic        cmd_restart;
  logic [1:0]  cmd_count;
  logic [31:0] cmd_data;
  logic        cmd_ready;
  logic        ev_ecc_corrected;
  logic        ev_header_dropped;
  logic        ev_crc_error;

  link_rx u_link (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .lnk_data(lnk_data), .lnk_keep(lnk_keep), .lnk_first(lnk_first), .lnk_last(lnk_last),
    .lnk_valid(lnk_valid), .lnk_ready(lnk_ready),
    .out_valid(cmd_valid), .out_kind(cmd_kind), .out_first(cmd_first), .out_restart(cmd_restart),
    .out_count(cmd_count), .out_data(cmd_data), .out_ready(cmd_ready),
    .ev_ecc_corrected(ev_ecc_corrected), .ev_header_dropped(ev_header_dropped), .ev_crc_error(ev_crc_error)
  );

  // GENERATOR AS DESIGNED
  logic                 wr_valid;
  logic [BANK_W-1:0]    wr_bank;
  logic [ROW_W-1:0]     wr_row;
  logic [CWORD_W-1:0]   wr_cword;
  logic [LANES-1:0]     wr_mask;
  logic [DATA_W-1:0]    wr_data;
  logic [COL_W-1:0]     win_sc;
  logic [COL_W-1:0]     win_ec;
  logic [ROW_W-1:0]     win_sp;
  logic [ROW_W-1:0]     win_ep;
  logic                 prot_active;
  logic [COL_W-1:0]     prot_sc;
  logic [COL_W-1:0]     prot_ec;
  logic [ROW_W-1:0]     prot_sp;
  logic [ROW_W-1:0]     prot_ep;
  logic                 ev_window_error;

  window_gen u_win (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_valid(cmd_valid), .in_kind(cmd_kind), .in_first(cmd_first), .in_restart(cmd_restart),
    .in_count(cmd_count), .in_data(cmd_data), .in_ready(cmd_ready),
    .wr_valid(wr_valid), .wr_bank(wr_bank), .wr_row(wr_row), .wr_cword(wr_cword), .wr_mask(wr_mask),
    .wr_data(wr_data), .bank_full(bank_full),
    .win_sc(win_sc), .win_ec(win_ec), .win_sp(win_sp), .win_ep(win_ep),
    .prio(prio), .prot_active(prot_active), .prot_sc(prot_sc), .prot_ec(prot_ec), .prot_sp(prot_sp),
    .prot_ep(prot_ep), .ev_window_error(ev_window_error)
  );

  // CHANGED COPY
  logic                 mutant_wr_valid;
  logic [BANK_W-1:0]    mutant_wr_bank;
  logic [ROW_W-1:0]     mutant_wr_row;
  logic [CWORD_W-1:0]   mutant_wr_cword;
  logic [LANES-1:0]     mutant_wr_mask;
  logic [DATA_W-1:0]    mutant_wr_data;
  logic [COL_W-1:0]     mutant_win_sc;
  logic [COL_W-1:0]     mutant_win_ec;
  logic [ROW_W-1:0]     mutant_win_sp;
  logic [ROW_W-1:0]     mutant_win_ep;
  logic                 mutant_prot_active;
  logic [COL_W-1:0]     mutant_prot_sc;
  logic [COL_W-1:0]     mutant_prot_ec;
  logic [ROW_W-1:0]     mutant_prot_sp;
  logic [ROW_W-1:0]     mutant_prot_ep;
  logic                 mutant_ev_window_error;
  logic                 mutant_cmd_ready;

  window_gen_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_valid(cmd_valid), .in_kind(cmd_kind), .in_first(cmd_first), .in_restart(cmd_restart),
    .in_count(cmd_count), .in_data(cmd_data), .in_ready(mutant_cmd_ready),
    .wr_valid(mutant_wr_valid), .wr_bank(mutant_wr_bank), .wr_row(mutant_wr_row), .wr_cword(mutant_wr_cword), .wr_mask(mutant_wr_mask),
    .wr_data(mutant_wr_data), .bank_full(bank_full),
    .win_sc(mutant_win_sc), .win_ec(mutant_win_ec), .win_sp(mutant_win_sp), .win_ep(mutant_win_ep),
    .prio(prio), .prot_active(mutant_prot_active), .prot_sc(mutant_prot_sc), .prot_ec(mutant_prot_ec), .prot_sp(mutant_prot_sp),
    .prot_ep(mutant_prot_ep), .ev_window_error(mutant_ev_window_error)
  );

  // MODE
  // Scan shift opens every gate and is left out.
  always_comb begin
    assume (!scan_en);
  end

  // LEMMA
  // After a reset the generator's first pixel word comes with in_first, so it restarts at (SC, SP) and
  // does not read last_col while have_last is low. The last_col check proves this on the generator as
  // designed (LAST_COL_LEMMA) in a job of its own, and assumes it in the miter (LAST_COL_ASSUMED). Both
  // copies share the receiver and its inputs, so the assumption removes no state that the designed pair
  // reaches.
`ifdef LAST_COL_LEMMA
  always_comb begin
    assert (!(u_win.pixels && !u_win.have_last && !cmd_first));
  end
`elsif LAST_COL_LEMMA_LOW
  // Without in_first the lemma is false, since the first pixel after a reset comes with have_last low
  always_comb begin
    assert (!(u_win.pixels && !u_win.have_last));
  end
`else
`ifdef LAST_COL_ASSUMED
  always_comb begin
    assume (!(u_win.pixels && !u_win.have_last && !cmd_first));
  end
`ifndef LAST_COL_OUTPUTS_ONLY
  // last_col is equal in both copies once have_last is high, and every other register and clock-gate
  // latch of the generator and its packer is equal in both, so that induction starts only from states
  // that agree, as in the bank miter. A name that no longer exists stops the read, and a register left
  // out leaves the induction without an answer.
  always_comb begin
    assert (!u_win.have_last || u_mutant.last_col == u_win.last_col);
    assert (u_mutant.ev_window_error == u_win.ev_window_error);
    assert (u_mutant.g_protect.u_protect_gate.u_cell.enable_latched == u_win.g_protect.u_protect_gate.u_cell.enable_latched);
    assert (u_mutant.have_last == u_win.have_last);
    assert (u_mutant.last_bank == u_win.last_bank);
    assert (u_mutant.last_row == u_win.last_row);
    assert (u_mutant.prot_active == u_win.prot_active);
    assert (u_mutant.prot_ec == u_win.prot_ec);
    assert (u_mutant.prot_ep == u_win.prot_ep);
    assert (u_mutant.prot_sc == u_win.prot_sc);
    assert (u_mutant.prot_sp == u_win.prot_sp);
    assert (u_mutant.start_bank == u_win.start_bank);
    assert (u_mutant.u_column_gate.u_cell.enable_latched == u_win.u_column_gate.u_cell.enable_latched);
    assert (u_mutant.u_last_gate.u_cell.enable_latched == u_win.u_last_gate.u_cell.enable_latched);
    assert (u_mutant.u_packer.carry_bank == u_win.u_packer.carry_bank);
    assert (u_mutant.u_packer.carry_col == u_win.u_packer.carry_col);
    assert (u_mutant.u_packer.carry_done == u_win.u_packer.carry_done);
    assert (u_mutant.u_packer.carry_pixel == u_win.u_packer.carry_pixel);
    assert (u_mutant.u_packer.carry_row == u_win.u_packer.carry_row);
    assert (u_mutant.u_packer.carry_valid == u_win.u_packer.carry_valid);
    assert (u_mutant.u_packer.fill == u_win.u_packer.fill);
    assert (u_mutant.u_packer.g_lane[0].u_gate.u_cell.enable_latched == u_win.u_packer.g_lane[0].u_gate.u_cell.enable_latched);
    assert (u_mutant.u_packer.g_lane[1].u_gate.u_cell.enable_latched == u_win.u_packer.g_lane[1].u_gate.u_cell.enable_latched);
    assert (u_mutant.u_packer.g_lane[2].u_gate.u_cell.enable_latched == u_win.u_packer.g_lane[2].u_gate.u_cell.enable_latched);
    assert (u_mutant.u_packer.g_lane[3].u_gate.u_cell.enable_latched == u_win.u_packer.g_lane[3].u_gate.u_cell.enable_latched);
    assert (u_mutant.u_packer.g_slot[0].u_gate.u_cell.enable_latched == u_win.u_packer.g_slot[0].u_gate.u_cell.enable_latched);
    assert (u_mutant.u_packer.g_slot[1].u_gate.u_cell.enable_latched == u_win.u_packer.g_slot[1].u_gate.u_cell.enable_latched);
    assert (u_mutant.u_packer.read_slot == u_win.u_packer.read_slot);
    assert (u_mutant.u_packer.slot_bank == u_win.u_packer.slot_bank);
    assert (u_mutant.u_packer.slot_col == u_win.u_packer.slot_col);
    assert (u_mutant.u_packer.slot_end == u_win.u_packer.slot_end);
    assert (u_mutant.u_packer.slot_first == u_win.u_packer.slot_first);
    assert (u_mutant.u_packer.slot_pixel == u_win.u_packer.slot_pixel);
    assert (u_mutant.u_packer.slot_row == u_win.u_packer.slot_row);
    assert (u_mutant.u_packer.slot_two == u_win.u_packer.slot_two);
    assert (u_mutant.u_packer.u_address_gate.u_cell.enable_latched == u_win.u_packer.u_address_gate.u_cell.enable_latched);
    assert (u_mutant.u_packer.u_carry_gate.u_cell.enable_latched == u_win.u_packer.u_carry_gate.u_cell.enable_latched);
    assert (u_mutant.u_packer.word_open == u_win.u_packer.word_open);
    assert (u_mutant.u_packer.write_slot == u_win.u_packer.write_slot);
    assert (u_mutant.u_page_gate.u_cell.enable_latched == u_win.u_page_gate.u_cell.enable_latched);
    assert (u_mutant.win_ec == u_win.win_ec);
    assert (u_mutant.win_ep == u_win.win_ep);
    assert (u_mutant.win_sc == u_win.win_sc);
    assert (u_mutant.win_sp == u_win.win_sp);
    assert (u_mutant.wr_bank == u_win.wr_bank);
    assert (u_mutant.wr_cword == u_win.wr_cword);
    assert (u_mutant.wr_data == u_win.wr_data);
    assert (u_mutant.wr_mask == u_win.wr_mask);
    assert (u_mutant.wr_row == u_win.wr_row);
    assert (u_mutant.wr_valid == u_win.wr_valid);
  end
`endif
`endif

  // OUTPUTS
  // Every output of the generator, valid or not, is the same in both.
  always_comb begin
    assert (mutant_cmd_ready == cmd_ready);
    assert (mutant_wr_valid == wr_valid && mutant_wr_bank == wr_bank && mutant_wr_row == wr_row && mutant_wr_cword == wr_cword);
    assert (mutant_wr_mask == wr_mask && mutant_wr_data == wr_data);
    assert (mutant_win_sc == win_sc && mutant_win_ec == win_ec && mutant_win_sp == win_sp && mutant_win_ep == win_ep);
    assert (mutant_prot_active == prot_active && mutant_prot_sc == prot_sc && mutant_prot_ec == prot_ec);
    assert (mutant_prot_sp == prot_sp && mutant_prot_ep == prot_ep && mutant_ev_window_error == ev_window_error);
  end

`endif

endmodule
