set ::clock_tree_built 1
set input_db $::env(RESULTS_DIR)/3_cts.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_gates.tcl

# MODES
# Shift is timed beside the functional mode, as in the tree stage. The
# constraints take each port budget from the register nearest the mean
# clock arrival, which they pick when they are read, so the clock nets get
# their wire parasitics first. Picked from arrivals without wires, the
# reference ran 0.1 ns later than the mean at the fast corner, and hold
# repair left two scan inputs 0.03 ns short of the sign-off's hold.
estimate_parasitics -placement
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode shift [file join [file dirname $::env(SDC_FILE)] shift.sdc]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set_propagated_clock [all_clocks]

set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master" *] \
  -filter "name == A_CLK"]

# LAYERS
# Signals and clocks stay on Metal2 to Metal5, and Metal1 only reaches pins.
# Metal2 carries most of the pin access and Metal3 the short hops along the
# macro pin edges, so global routing leaves more of them to detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_clock_gates {slow fast shift_slow shift_fast}

# TIMING REPAIR
# Hold keeps 0.05 ns in hand, and 0.1 ns into the memories, as in the tree
# stage.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
set_clock_uncertainty -hold 0.1 $sram_clock_pins
repair_timing -hold -hold_margin 0.05
unset_clock_uncertainty -hold $sram_clock_pins

# test_mode is held by case analysis in both modes, so its slew is never
# timed and repair leaves its net alone, though the net runs from its pin
# to both reset synchronizers. It is repaired once with the case analysis
# lifted in the functional mode.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $::env(RESULTS_DIR)/antenna_global.rpt

# FILL
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b).
# They go in before detailed routing, which then routes around them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $::env(RESULTS_DIR)/route_drc.rpt
if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/route.tcl]} {
  source $::env(HOOK_DIR)/route.tcl
}
check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt

write_db $::env(RESULTS_DIR)/4_route.odb
write_def $::env(RESULTS_DIR)/4_route.def

# REPORTS
# Global-route estimates came within 0.05 ns of the sign-off's extracted
# clock arrivals, so they stand in for extraction here.
estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_gates {slow fast shift_slow shift_fast}
