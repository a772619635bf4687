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
set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
dict for {layer share} $adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $::env(STUDY_DIR)/congestion.rpt -verbose -allow_congestion
set guide_file $::env(STUDY_DIR)/route.guide
write_guides $guide_file
estimate_parasitics -global_routing

# GCELL GRID
# The pin-edge count reads the guides on this grid. The guides' size is
# kept beside it, so that a guide file cut short is found.
set gcells [[ord::get_db_block] getGCellGrid]
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
set grid_file [open $::env(STUDY_DIR)/gcell_grid.txt w]
puts $grid_file "x $grid_x"
puts $grid_file "y $grid_y"
dict for {layer share} $adjustments {
  puts $grid_file "adjustment $layer $share"
}
puts $grid_file "guide_bytes [file size $guide_file]"
close $grid_file
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
utl::report [format "Study: gcell grid of %d x %d, pitch %.2f x %.2f um" [llength $grid_x] [llength $grid_y] \
  [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}] \
  [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) / double($dbu)}]]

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
