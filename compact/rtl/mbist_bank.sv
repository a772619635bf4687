// Self-test port of one bank: the macro's BIST pins, the compare and the bank's result.
module mbist_bank
  import dsib_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // BROADCAST
  input  logic              bc_run,
  input  logic              bc_take,
  input  logic              bc_bist_en,
  input  logic              bc_men,
  input  logic              bc_wen,
  input  logic              bc_ren,
  input  logic [ADDR_W-1:0] bc_addr,
  input  logic              bc_lo,
  input  logic              bc_hi,
  input  logic              bc_flip,

  // MACRO SIDE
  output logic              take,               // the arbiter grants nothing
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [ADDR_W-1:0] bist_addr,
  output logic              bist_lo,            // A_BIST_DIN[31:0]
  output logic              bist_hi,            // A_BIST_DIN[63:32]
  output logic              bist_read,          // a self-test read at this edge
  input  logic [DATA_W-1:0] rd_data,

  // RESULT
  output logic              fail,
  output logic [14:0]       fails
);

  localparam int HALF_W = DATA_W / 2;

  // GATED CLOCK
  // The broadcast's run flag is taken on the free clock, so that the gate's
  // enable comes from the bank's own registers and the gate stands beside
  // them. The gate opens the cycle after the flag rises and stays open one
  // cycle after it falls, when every register below has settled to its
  // idle value.
  logic run_seen;
  logic run;
  logic bank_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
    end else begin
      run_seen <= bc_run;
    end
  end

  clock_gate u_bank_gate (
    .clk        (clk),
    .enable     (run_seen || run || !rst_n),
    .test_enable(scan_en),
    .gclk       (bank_clk)
  );

  // PORT REGISTERS
  logic              en_q;
  logic              men_q;
  logic              wen_q;
  logic              ren_q;
  logic              flip;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      run       <= 1'b0;
      take      <= 1'b0;
      en_q      <= 1'b0;
      men_q     <= 1'b0;
      wen_q     <= 1'b0;
      ren_q     <= 1'b0;
      bist_addr <= '0;
      bist_lo   <= 1'b0;
      bist_hi   <= 1'b0;
      flip      <= 1'b0;
    end else begin
      run       <= bc_run;
      take      <= bc_take;
      en_q      <= bc_bist_en;
      men_q     <= bc_men;
      wen_q     <= bc_wen;
      ren_q     <= bc_ren;
      bist_addr <= bc_addr;
      bist_lo   <= bc_lo;
      bist_hi   <= bc_hi;
      flip      <= bc_flip;
    end
  end

  // The enables fall in the reset, as the functional ones do. A_BIST_EN, to
  // which the kit's Liberty gives no timing arc, comes from its register
  // alone and falls at the reset's first edge: with a reset gate in front of
  // it, synthesis built the reset bypass as a hazard-free network through
  // which the crossing check traced rst_n to every register.
  assign bist_en   = en_q;
  assign bist_men  = rst_n && men_q;
  assign bist_wen  = rst_n && wen_q;
  assign bist_ren  = rst_n && ren_q;
  assign bist_read = bist_en && bist_men && bist_ren && !bist_wen;

  // COMPARE PIPELINE
  // The read register loads the word one edge after the read, and the
  // compare runs from it one edge later against the expected word.
  logic              read_1, read_2;
  logic              lo_1, lo_2;
  logic              hi_1, hi_2;
  logic              flip_1, flip_2;
  logic [5:0]        bit_1, bit_2;
  logic [DATA_W-1:0] expected;
  logic              miss;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      lo_1   <= 1'b0;
      lo_2   <= 1'b0;
      hi_1   <= 1'b0;
      hi_2   <= 1'b0;
      flip_1 <= 1'b0;
      flip_2 <= 1'b0;
      bit_1  <= '0;
      bit_2  <= '0;
      miss   <= 1'b0;
    end else begin
      read_1 <= bist_read;
      read_2 <= read_1;
      lo_1   <= bist_read && bist_lo;
      lo_2   <= lo_1;
      hi_1   <= bist_read && bist_hi;
      hi_2   <= hi_1;
      flip_1 <= bist_read && flip;
      flip_2 <= flip_1;
      bit_1  <= bist_read ? bist_addr[5:0] : '0;
      bit_2  <= bit_1;
      miss   <= read_2 && (rd_data != expected);
    end
  end

  // FLIP inverts bit (a mod 64) of the expected word
  assign expected = {{HALF_W{hi_2}}, {HALF_W{lo_2}}} ^ (DATA_W'(flip_2) << bit_2);

  // RESULT
  // Cleared as a test starts; the count saturates.
  always_ff @(posedge bank_clk) begin
    if (!rst_n || (bc_run && !run)) begin
      fail  <= 1'b0;
      fails <= '0;
    end else if (miss) begin
      fail <= 1'b1;
      if (fails != '1) begin
        fails <= fails + 1'b1;
      end
    end
  end

endmodule
