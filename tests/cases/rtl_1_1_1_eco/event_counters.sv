// Saturating event counters of the two links, cleared from the register file.
module event_counters
  import dsib_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [NUM_COUNTERS-1:0]    events,
  input  logic [NUM_COUNTERS-1:0]    clear,
  output logic [NUM_COUNTERS*16-1:0] counts
);

  localparam int COUNT_W = 16;

  logic [NUM_COUNTERS-1:0] clear_seen;          // clear as sampled at the last clk edge
  logic [NUM_COUNTERS-1:0] clear_start;

  // CLEAR EDGE
  // A clear lasts one axi_clk cycle, which is two clk cycles, so only its
  // first clk cycle clears.
  always_ff @(posedge clk) begin
    clear_seen <= clear;
  end

  assign clear_start = clear & ~clear_seen;

  // COUNTERS
  // Each counter runs on its own gated clock, which opens for a clear, for a
  // count below saturation and during the core reset.
  for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : g_counter
    logic [COUNT_W-1:0] count;
    logic               count_load;
    logic               count_clk;

    assign count_load = !rst_n || clear_start[counter] || (events[counter] && count != '1);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (count_load),
      .test_enable(scan_en),
      .gclk       (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || clear_start[counter]) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign counts[counter*COUNT_W +: COUNT_W] = count;
  end

endmodule
