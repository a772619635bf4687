// Link receiver, against release 1.1.1, with the reset free in every cycle.
module link_rx_miter (
  input logic        rst_n,
  input logic [31:0] lnk_data,
  input logic [3:0]  lnk_keep,
  input logic        lnk_first,
  input logic        lnk_last,
  input logic        lnk_valid,
  input logic        out_ready
);

  // CLOCK AND MODE
  // clk is made here and toggles at every solver step, so the model carries no assumption.
  // Scan shift is out of the proof: it opens every gate.
  logic clk = 1'b0;
  logic scan_en;

  always @($global_clock)
    clk <= !clk;

  assign scan_en = 1'b0;

  logic        lnk_ready_ref, lnk_ready_new;
  logic        out_valid_ref, out_valid_new;
  logic [1:0]  out_kind_ref, out_kind_new;
  logic        out_first_ref, out_first_new;
  logic        out_restart_ref, out_restart_new;
  logic [1:0]  out_count_ref, out_count_new;
  logic [31:0] out_data_ref, out_data_new;
  logic [2:0]  events_ref, events_new;

  link_rx_ref u_ref (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .lnk_data(lnk_data), .lnk_keep(lnk_keep), .lnk_first(lnk_first), .lnk_last(lnk_last),
    .lnk_valid(lnk_valid), .lnk_ready(lnk_ready_ref),
    .out_valid(out_valid_ref), .out_kind(out_kind_ref), .out_first(out_first_ref),
    .out_restart(out_restart_ref), .out_count(out_count_ref), .out_data(out_data_ref),
    .out_ready(out_ready),
    .ev_ecc_corrected(events_ref[0]), .ev_header_dropped(events_ref[1]), .ev_crc_error(events_ref[2])
  );

  link_rx_new u_new (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .lnk_data(lnk_data), .lnk_keep(lnk_keep), .lnk_first(lnk_first), .lnk_last(lnk_last),
    .lnk_valid(lnk_valid), .lnk_ready(lnk_ready_new),
    .out_valid(out_valid_new), .out_kind(out_kind_new), .out_first(out_first_new),
    .out_restart(out_restart_new), .out_count(out_count_new), .out_data(out_data_new),
    .out_ready(out_ready),
    .ev_ecc_corrected(events_new[0]), .ev_header_dropped(events_new[1]), .ev_crc_error(events_new[2])
  );

  // PORTS IN EVERY CYCLE
  always @* begin
    // lnk_ready is the 1.1.1 register gated by the reset
    assert (lnk_ready_new == (rst_n && lnk_ready_ref));
    assert (out_valid_ref == out_valid_new);
    assert (out_kind_ref == out_kind_new);
    assert (out_first_ref == out_first_new);
    assert (out_restart_ref == out_restart_new);
    assert (out_count_ref == out_count_new);
    assert (out_data_ref == out_data_new);
    assert (events_ref == events_new);
  end

endmodule
