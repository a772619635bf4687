// Frame buffer macro for the bank miter, with the kit model's output register and a free word at every read.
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

  logic [63:0] read_value;                      // word at A_ADDR before the access, the same for both copies
  logic [63:0] dr_r;

  assign read_value = bank_miter.read_value;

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

  always_comb assume (!A_BIST_EN);

endmodule
