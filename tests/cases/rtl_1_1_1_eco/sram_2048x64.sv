// Frame buffer macro wrapper with the mask and self-test ports tied off.
module sram_2048x64
  import dsib_pkg::*;
(
  input  logic              clk,
  input  logic              men,
  input  logic              wen,
  input  logic              ren,
  input  logic [ADDR_W-1:0] addr,
  input  logic [DATA_W-1:0] din,
  output logic [DATA_W-1:0] dout
);

  // The block writes whole words, so the bit mask is held at all ones.
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({DATA_W{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR({ADDR_W{1'b0}}),
    .A_BIST_DIN ({DATA_W{1'b0}}),
    .A_BIST_BM  ({DATA_W{1'b0}})
  );

endmodule
