kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

[[timing.port]]
name = ["lnka_*", "lnkb_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["pix_*", "te"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_frame_cycles"
max = 39168

[[goal]]
figure = "bench_line_latency"
max = 7

[[goal]]
figure = "die_area_um2"
max = 8750000
