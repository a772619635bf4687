# CLOCKS
# The tester pulses both clock pins at 25 MHz with aligned rising edges to capture, as in shift
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]

set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock pins may be up to 0.2 ns apart at the block's edge. This integration allowance is added to
# the uncertainty of every path between the clocks. It is not a source latency, which a generated clock refuses.
set_clock_uncertainty -setup 0.53 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.53 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.25 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.25 -from [get_clocks axi_clk] -to [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Test mode passes the raw reset pins around the synchronizers to every register
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free. It is timed as a port, within the tester's budget, to the scan select of every
# scan flop and the test enable of every clock gate.

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival axi_clk]

# AXI4-LITE, ITS RESET AND SCAN CHAIN 0
# Chain 0 holds the axi_clk flops, so its ports count from that clock
set register_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready axi_rst_n scan_in[0]}]
set register_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid scan_out[0]}]
set_input_delay {*}$register_edge -max 16.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 16.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# EVERY OTHER PORT
# With the synchronizers bypassed, rst_n is a plain input from the tester and is timed like the rest.
# scan_en counts from clk, whose edges the tester aligns with axi_clk's.
set core_inputs [get_ports {lnk*_data* lnk*_keep* lnk*_first lnk*_last lnk*_valid pix_ready pix_line_req
  scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] test_mode rst_n}]
set core_outputs [get_ports {lnka_ready lnkb_ready pix_data* pix_valid pix_sof pix_eol te
  scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 16.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
