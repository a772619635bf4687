// Event counters, gated against release 1.0.1, with the reset free in every cycle.
module event_counters_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic [7:0] events,
  input logic [7:0] clear
);

  logic [127:0] counts_ref;
  logic [127:0] counts_new;

  event_counters_ref u_ref (.clk(clk), .rst_n(rst_n), .events(events), .clear(clear), .counts(counts_ref));
  event_counters_new u_new (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .events(events), .clear(clear),
                            .counts(counts_new));

  // CLOCK AND MODE
  // clk toggles at every solver step. Scan shift is out of the proof: it opens every gate.
  reg past_clk = 1'b0;

  always @($global_clock)
    past_clk <= clk;

  always @* assume (clk != past_clk);
  always @* assume (!scan_en);

  always @* assert (counts_ref == counts_new);

endmodule
