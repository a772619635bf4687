set ::clock_tree_built 1
set input_db $::env(RESULTS_DIR)/3_cts.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_gates.tcl

# MODES
# As in the route stage: wire parasitics first, then both modes' constraints
estimate_parasitics -placement
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode shift [file join [file dirname $::env(SDC_FILE)] shift.sdc]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The route stage's layers and adjustments
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $::env(STUDY_DIR)/congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing

# REPORTS
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end
}
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(STUDY_DIR)/global_route.odb
