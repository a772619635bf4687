// Reset synchronizer that asserts and releases its output on the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_second;

  // Plain flops without a clear, so that assertion is synchronous as well
  // and an SRAM never sees its enables fall inside a setup window.
  always_ff @(posedge clk) begin
    stage_first <= rst_n_in;
    stage_second <= stage_first;
  end

  // the tester drives reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage_second;

endmodule
