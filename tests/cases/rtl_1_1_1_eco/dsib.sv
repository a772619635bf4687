// Dual-link DSI command-mode merger with a banked RGB565 frame buffer.
module dsib
  import dsib_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // LINK A
  input  logic [31:0] lnka_data,
  input  logic [3:0]  lnka_keep,
  input  logic        lnka_first,
  input  logic        lnka_last,
  input  logic        lnka_valid,
  output logic        lnka_ready,

  // LINK B
  input  logic [31:0] lnkb_data,
  input  logic [3:0]  lnkb_keep,
  input  logic        lnkb_first,
  input  logic        lnkb_last,
  input  logic        lnkb_valid,
  output logic        lnkb_ready,

  // PIXEL STREAM
  output logic [23:0] pix_data,
  output logic        pix_valid,
  output logic        pix_sof,
  output logic        pix_eol,
  input  logic        pix_ready,
  input  logic        pix_line_req,
  output logic        te,

  // AXI4-LITE
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic regs_rst_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_axi (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (regs_rst_n)
  );

  // LINK RECEIVERS
  logic        a_cmd_valid, b_cmd_valid;
  logic [1:0]  a_cmd_kind, b_cmd_kind;
  logic        a_cmd_first, b_cmd_first;
  logic        a_cmd_restart, b_cmd_restart;
  logic [1:0]  a_cmd_count, b_cmd_count;
  logic [31:0] a_cmd_data, b_cmd_data;
  logic        a_cmd_ready, b_cmd_ready;
  logic [NUM_COUNTERS-1:0] events;

  link_rx u_link_a (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lnk_data         (lnka_data),
    .lnk_keep         (lnka_keep),
    .lnk_first        (lnka_first),
    .lnk_last         (lnka_last),
    .lnk_valid        (lnka_valid),
    .lnk_ready        (lnka_ready),
    .out_valid        (a_cmd_valid),
    .out_kind         (a_cmd_kind),
    .out_first        (a_cmd_first),
    .out_restart      (a_cmd_restart),
    .out_count        (a_cmd_count),
    .out_data         (a_cmd_data),
    .out_ready        (a_cmd_ready),
    .ev_ecc_corrected (events[EV_ECC_CORRECTED]),
    .ev_header_dropped(events[EV_HEADER_DROPPED]),
    .ev_crc_error     (events[EV_CRC_ERROR])
  );

  link_rx u_link_b (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lnk_data         (lnkb_data),
    .lnk_keep         (lnkb_keep),
    .lnk_first        (lnkb_first),
    .lnk_last         (lnkb_last),
    .lnk_valid        (lnkb_valid),
    .lnk_ready        (lnkb_ready),
    .out_valid        (b_cmd_valid),
    .out_kind         (b_cmd_kind),
    .out_first        (b_cmd_first),
    .out_restart      (b_cmd_restart),
    .out_count        (b_cmd_count),
    .out_data         (b_cmd_data),
    .out_ready        (b_cmd_ready),
    .ev_ecc_corrected (events[4 + EV_ECC_CORRECTED]),
    .ev_header_dropped(events[4 + EV_HEADER_DROPPED]),
    .ev_crc_error     (events[4 + EV_CRC_ERROR])
  );

  // WINDOW GENERATORS
  logic                  a_wr_valid, b_wr_valid;
  logic [BANK_W-1:0]     a_wr_bank, b_wr_bank;
  logic [ROW_W-1:0]      a_wr_row, b_wr_row;
  logic [CWORD_W-1:0]    a_wr_cword, b_wr_cword;
  logic [LANES-1:0]      a_wr_mask, b_wr_mask;
  logic [DATA_W-1:0]     a_wr_data, b_wr_data;
  logic [NUM_BANKS-1:0]  a_full, b_full;
  logic [COL_W-1:0]      a_win_sc, a_win_ec, b_win_sc, b_win_ec;
  logic [ROW_W-1:0]      a_win_sp, a_win_ep, b_win_sp, b_win_ep;
  logic                  prot_active;
  logic [COL_W-1:0]      prot_sc, prot_ec;
  logic [ROW_W-1:0]      prot_sp, prot_ep;
  logic                  b_prot_active;
  logic [COL_W-1:0]      b_prot_sc, b_prot_ec;
  logic [ROW_W-1:0]      b_prot_sp, b_prot_ep;
  logic                  prio;
  logic [1:0]            guard;

  window_gen u_win_a (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (a_cmd_valid),
    .in_kind        (a_cmd_kind),
    .in_first       (a_cmd_first),
    .in_restart     (a_cmd_restart),
    .in_count       (a_cmd_count),
    .in_data        (a_cmd_data),
    .in_ready       (a_cmd_ready),
    .wr_valid       (a_wr_valid),
    .wr_bank        (a_wr_bank),
    .wr_row         (a_wr_row),
    .wr_cword       (a_wr_cword),
    .wr_mask        (a_wr_mask),
    .wr_data        (a_wr_data),
    .bank_full      (a_full),
    .win_sc         (a_win_sc),
    .win_ec         (a_win_ec),
    .win_sp         (a_win_sp),
    .win_ep         (a_win_ep),
    .prio           (prio),
    .prot_active    (prot_active),
    .prot_sc        (prot_sc),
    .prot_ec        (prot_ec),
    .prot_sp        (prot_sp),
    .prot_ep        (prot_ep),
    .ev_window_error(events[EV_WINDOW_ERROR])
  );

  // link B's protected window is not used
  window_gen u_win_b (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (b_cmd_valid),
    .in_kind        (b_cmd_kind),
    .in_first       (b_cmd_first),
    .in_restart     (b_cmd_restart),
    .in_count       (b_cmd_count),
    .in_data        (b_cmd_data),
    .in_ready       (b_cmd_ready),
    .wr_valid       (b_wr_valid),
    .wr_bank        (b_wr_bank),
    .wr_row         (b_wr_row),
    .wr_cword       (b_wr_cword),
    .wr_mask        (b_wr_mask),
    .wr_data        (b_wr_data),
    .bank_full      (b_full),
    .win_sc         (b_win_sc),
    .win_ec         (b_win_ec),
    .win_sp         (b_win_sp),
    .win_ep         (b_win_ep),
    .prio           (1'b0),
    .prot_active    (b_prot_active),
    .prot_sc        (b_prot_sc),
    .prot_ec        (b_prot_ec),
    .prot_sp        (b_prot_sp),
    .prot_ep        (b_prot_ep),
    .ev_window_error(events[4 + EV_WINDOW_ERROR])
  );

  // SCAN-OUT
  logic                          scan_rd_valid;
  logic [BANK_W-1:0]             scan_rd_bank;
  logic [ADDR_W-1:0]             scan_rd_addr;
  logic                          scan_active;
  logic [ROW_W-1:0]              scan_row;
  logic [NUM_BANKS-1:0]          rd_valid;
  logic [NUM_BANKS*DATA_W-1:0]   rd_data;
  logic                          cfg_prio;
  logic [1:0]                    cfg_guard;
  logic                          blank;

  scan_out u_scan (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .pix_ready    (pix_ready),
    .pix_line_req (pix_line_req),
    .te           (te),
    .scan_rd_valid(scan_rd_valid),
    .scan_rd_bank (scan_rd_bank),
    .scan_rd_addr (scan_rd_addr),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .scan_active  (scan_active),
    .scan_row     (scan_row),
    .blank        (blank),
    .cfg_prio     (cfg_prio),
    .prio         (prio),
    .cfg_guard    (cfg_guard),
    .guard        (guard)
  );

  // BANKS
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    bank_ctrl #(
      .BANK_INDEX(bank)
    ) u_bank (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .a_valid      (a_wr_valid),
      .a_bank       (a_wr_bank),
      .a_row        (a_wr_row),
      .a_cword      (a_wr_cword),
      .a_mask       (a_wr_mask),
      .a_data       (a_wr_data),
      .a_full       (a_full[bank]),
      .b_valid      (b_wr_valid),
      .b_bank       (b_wr_bank),
      .b_row        (b_wr_row),
      .b_cword      (b_wr_cword),
      .b_mask       (b_wr_mask),
      .b_data       (b_wr_data),
      .b_full       (b_full[bank]),
      .prot_active  (prot_active),
      .prot_sc      (prot_sc),
      .prot_ec      (prot_ec),
      .prot_sp      (prot_sp),
      .prot_ep      (prot_ep),
      .scan_active  (scan_active),
      .scan_row     (scan_row),
      .guard        (guard),
      .scan_rd_valid(scan_rd_valid),
      .scan_rd_bank (scan_rd_bank),
      .scan_rd_addr (scan_rd_addr),
      .rd_valid     (rd_valid[bank]),
      .rd_data      (rd_data[bank*DATA_W +: DATA_W])
    );
  end

  // EVENT COUNTERS
  logic [NUM_COUNTERS*16-1:0] counts;
  logic [NUM_COUNTERS-1:0]    count_clear;

  event_counters u_counters (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .events (events),
    .clear  (count_clear),
    .counts (counts)
  );

  // REGISTERS
  axi_regs u_regs (
    .axi_clk       (axi_clk),
    .rst_n         (regs_rst_n),
    .scan_en       (scan_en),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .cfg_prio      (cfg_prio),
    .cfg_guard     (cfg_guard),
    .st_te         (te),
    .st_blank      (blank),
    .st_scan_row   (scan_row),
    .st_prio       (prio),
    .st_guard      (guard),
    .st_prot_active(prot_active),
    .win_a_sc      (a_win_sc),
    .win_a_ec      (a_win_ec),
    .win_a_sp      (a_win_sp),
    .win_a_ep      (a_win_ep),
    .win_b_sc      (b_win_sc),
    .win_b_ec      (b_win_ec),
    .win_b_sp      (b_win_sp),
    .win_b_ep      (b_win_ep),
    .counts        (counts),
    .count_clear   (count_clear)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
