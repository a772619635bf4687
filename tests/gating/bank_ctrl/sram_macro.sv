// Frame buffer macro for the bank miter with the kit model's output register and one tracked word.
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // STORED WORDS
  // Each copy of the bank is elaborated alone, so the macro takes its free
  // values from the bank's own inputs, which the miter drives alike in both
  // copies. One address, picked by the inputs in a cycle with scan_rd_bank
  // 15 (no bank), keeps its last written word, so a write or a read address
  // that differs between the copies shows at a later read. Every other read
  // returns a free word.
  logic        pick;
  logic        tracking;
  logic [10:0] tracked_address;
  logic [10:0] watched_address;
  logic        watched;
  logic        tracked_written;
  logic [63:0] tracked_word;
  logic [63:0] read_value;
  logic [63:0] dr_r;

  assign pick            = bank_ctrl.scan_rd_bank == 4'hf;
  assign watched_address = tracking ? tracked_address : bank_ctrl.scan_rd_addr;
  assign watched         = (tracking || pick) && A_ADDR == watched_address;
  assign read_value      = (watched && tracked_written) ? tracked_word : bank_ctrl.a_data ^ bank_ctrl.b_data;

  always_ff @(posedge A_CLK) begin
    if (!tracking) begin
      tracking        <= pick;
      tracked_address <= bank_ctrl.scan_rd_addr;
    end
    if (watched && A_MEN && A_WEN) begin
      tracked_written <= 1'b1;
      tracked_word    <= (read_value & ~A_BM) | (A_DIN & A_BM);
    end
  end

  // OUTPUT REGISTER
  // A write with A_REN high passes the written word through, as the kit model does.
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN)
        dr_r <= (read_value & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      dr_r <= read_value;
    end
  end

  assign A_DOUT = dr_r;

endmodule
