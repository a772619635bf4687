// AXI4-Lite slave holding the configuration and reading the core's status and counts.
module axi_regs
  import dsib_pkg::*;
(
  input  logic                       axi_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // AXI4-LITE
  input  logic [11:0]                axi_awaddr,
  input  logic                       axi_awvalid,
  output logic                       axi_awready,
  input  logic [31:0]                axi_wdata,
  input  logic [3:0]                 axi_wstrb,
  input  logic                       axi_wvalid,
  output logic                       axi_wready,
  output logic [1:0]                 axi_bresp,
  output logic                       axi_bvalid,
  input  logic                       axi_bready,
  input  logic [11:0]                axi_araddr,
  input  logic                       axi_arvalid,
  output logic                       axi_arready,
  output logic [31:0]                axi_rdata,
  output logic [1:0]                 axi_rresp,
  output logic                       axi_rvalid,
  input  logic                       axi_rready,

  // CONFIGURATION
  output logic                       cfg_prio,
  output logic [1:0]                 cfg_guard,

  // CORE STATUS (clk domain)
  input  logic                       st_te,
  input  logic                       st_blank,
  input  logic [ROW_W-1:0]           st_scan_row,
  input  logic                       st_prio,
  input  logic [1:0]                 st_guard,
  input  logic                       st_prot_active,
  input  logic [COL_W-1:0]           win_a_sc,
  input  logic [COL_W-1:0]           win_a_ec,
  input  logic [ROW_W-1:0]           win_a_sp,
  input  logic [ROW_W-1:0]           win_a_ep,
  input  logic [COL_W-1:0]           win_b_sc,
  input  logic [COL_W-1:0]           win_b_ec,
  input  logic [ROW_W-1:0]           win_b_sp,
  input  logic [ROW_W-1:0]           win_b_ep,
  input  logic [NUM_COUNTERS*16-1:0] counts,
  output logic [NUM_COUNTERS-1:0]    count_clear
);

  localparam int          WORD_W     = 4;       // register index, address bits 5:2
  localparam logic [1:0]  RESP_OKAY  = 2'b00;
  localparam logic [1:0]  RESP_ERROR = 2'b10;

  logic              aw_take;
  logic              w_take;
  logic              ar_take;
  logic              aw_full;                   // address held, data not yet seen
  logic [WORD_W-1:0] aw_word;
  logic              aw_error;
  logic              w_full;                    // data held, address not yet seen
  logic              w_prio;
  logic [1:0]        w_guard;
  logic              w_strobe;
  logic              write_fire;
  logic [WORD_W-1:0] write_word;
  logic              write_error;
  logic              write_prio;
  logic [1:0]        write_guard;
  logic              write_strobe;
  logic              ar_error;
  logic [31:0]       read_value;
  logic              read_clk;
  logic              b_pending;                 // write response not yet taken
  logic              bresp_error;
  logic              r_pending;                 // read response not yet taken
  logic              rresp_error;

  // Word 3 and every address above word 15 are unmapped.
  function automatic logic unmapped(input logic [11:0] address);
    return address[11:6] != '0 || address[5:2] == WORD_W'(3);
  endfunction

  // HANDSHAKES
  // Readies and valids are gated by the reset itself, so no transfer is
  // taken at the edge at which the reset clears the slave.
  assign axi_awready = rst_n && !aw_full && !b_pending;
  assign axi_wready = rst_n && !w_full && !b_pending;
  assign axi_arready = rst_n && !r_pending;
  assign axi_bvalid = rst_n && b_pending;
  assign axi_rvalid = rst_n && r_pending;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign ar_take = axi_arvalid && axi_arready;

  // WRITE CHANNELS
  // Address and data are each taken when they arrive. The write is done at
  // the edge that takes the later of the two.
  assign write_fire = (aw_full || aw_take) && (w_full || w_take);
  assign write_word = aw_full ? aw_word : axi_awaddr[5:2];
  assign write_error = aw_full ? aw_error : unmapped(axi_awaddr);
  assign write_prio = w_full ? w_prio : axi_wdata[0];
  assign write_guard = w_full ? w_guard : axi_wdata[5:4];
  assign write_strobe = w_full ? w_strobe : axi_wstrb[0];

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      aw_full <= (aw_full || aw_take) && !write_fire;
      w_full <= (w_full || w_take) && !write_fire;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_word <= axi_awaddr[5:2];
      aw_error <= unmapped(axi_awaddr);
    end
    if (w_take) begin
      w_prio <= axi_wdata[0];
      w_guard <= axi_wdata[5:4];
      w_strobe <= axi_wstrb[0];
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      b_pending <= 1'b0;
      bresp_error <= 1'b0;
    end else if (write_fire) begin
      b_pending <= 1'b1;
      bresp_error <= write_error;
    end else if (axi_bready) begin
      b_pending <= 1'b0;
    end
  end

  assign axi_bresp = bresp_error ? RESP_ERROR : RESP_OKAY;

  // CONTROL AND COUNTER CLEARS
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      cfg_prio <= 1'b1;
      cfg_guard <= '0;
    end else if (write_fire && !write_error && write_word == WORD_W'(REG_CTRL[5:2]) && write_strobe) begin
      cfg_prio <= write_prio;
      cfg_guard <= write_guard;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      count_clear <= '0;
    end else begin
      for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
        count_clear[counter] <= write_fire && !write_error && write_word == WORD_W'(REG_COUNT_BASE[5:2] + counter);
      end
    end
  end

  // READ DATA
  always_comb begin
    case (axi_araddr[5:2])
      WORD_W'(REG_ID[5:2]):         read_value = ID_VALUE;
      WORD_W'(REG_CTRL[5:2]):       read_value = {26'b0, cfg_guard, 3'b0, cfg_prio};
      WORD_W'(REG_STATUS[5:2]):     read_value = {12'b0, st_guard, st_prot_active, st_prio, st_scan_row, 6'b0, st_blank, st_te};
      WORD_W'(REG_WIN_A_COL[5:2]):  read_value = {7'b0, win_a_ec, 7'b0, win_a_sc};
      WORD_W'(REG_WIN_A_PAGE[5:2]): read_value = {8'b0, win_a_ep, 8'b0, win_a_sp};
      WORD_W'(REG_WIN_B_COL[5:2]):  read_value = {7'b0, win_b_ec, 7'b0, win_b_sc};
      WORD_W'(REG_WIN_B_PAGE[5:2]): read_value = {8'b0, win_b_ep, 8'b0, win_b_sp};
      default:                      read_value = {16'b0, counts[axi_araddr[4:2]*16 +: 16]};
    endcase
  end

  assign ar_error = unmapped(axi_araddr);

  // The read data register has no reset and its value shows at the port in
  // every cycle, so its gate opens on a taken read only, never on a reset.
  clock_gate u_read_gate (
    .clk        (axi_clk),
    .enable     (ar_take),
    .test_enable(scan_en),
    .gclk       (read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata <= ar_error ? '0 : read_value;
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      r_pending <= 1'b0;
      rresp_error <= 1'b0;
    end else if (ar_take) begin
      r_pending <= 1'b1;
      rresp_error <= ar_error;
    end else if (axi_rready) begin
      r_pending <= 1'b0;
    end
  end

  assign axi_rresp = rresp_error ? RESP_ERROR : RESP_OKAY;

endmodule
