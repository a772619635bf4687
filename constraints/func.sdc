# CLOCKS
create_clock -name clk -period 10.000 [get_ports clk]

# axi_clk is clk divided by two outside the block, so every crossing between them is timed as synchronous
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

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
# Functional mode keeps the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival axi_clk]

# LINKS
set link_inputs [get_ports {lnka_data* lnka_keep* lnka_first lnka_last lnka_valid lnkb_data* lnkb_keep* lnkb_first lnkb_last lnkb_valid}]
set_input_delay {*}$core_edge -max 4.4 $link_inputs
set_input_delay {*}$core_edge -min 0.0 $link_inputs
set_output_delay {*}$core_edge -max 4.4 [get_ports {lnka_ready lnkb_ready}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {lnka_ready lnkb_ready}]

# PIXEL STREAM AND TEARING EFFECT
set pixel_inputs [get_ports {pix_ready pix_line_req}]
set pixel_outputs [get_ports {pix_data* pix_valid pix_sof pix_eol te}]
set_input_delay {*}$core_edge -max 5.0 $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max 5.0 $pixel_outputs
set_output_delay {*}$core_edge -min 0.0 $pixel_outputs

# AXI4-LITE
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$register_edge -max 11.0 $axi_inputs
set_input_delay {*}$register_edge -min 0.0 $axi_inputs
set_output_delay {*}$register_edge -max 11.0 $axi_outputs
set_output_delay {*}$register_edge -min 0.0 $axi_outputs

# TEST
# scan_en stays free here, so that the flow repairs the shift paths and the test enables of the clock gates
set scan_inputs [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 5.0 $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max 5.0 $scan_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_outputs

# Chain 0 holds the axi_clk flops, so its ports count from that clock
set_input_delay {*}$register_edge -max 5.0 [get_ports {scan_in[0]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$register_edge -max 5.0 [get_ports {scan_out[0]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[0]}]

# RESETS
# The reset pins are asynchronous. Each one reaches only the first stage of its synchronizer, and its
# input delay is there only to anchor that path, which the bounds below replace.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_n]
# The minimum reset lengths count a pin change as taken by the first stage at the next edge of its clock,
# or one edge later if it resolves late. A pin path of nearly a period would move a change made just before
# an edge into the window of the edge after, one edge later still. Each pin therefore gets 2 ns, well under
# a clk period less the first stage's setup and resolution time.
set_max_delay 2.000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2.000 -ignore_clock_latency -from [get_ports axi_rst_n]
# The synchronizers resolve any arrival of the raw resets, so they have no hold check
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
