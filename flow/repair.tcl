set ::clock_tree_built 1
set input_db $::env(RESULTS_DIR)/4_route.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_gates.tcl

estimate_parasitics -placement
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode shift [file join [file dirname $::env(SDC_FILE)] shift.sdc]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# ANTENNA DIODES
# Each pin on the list of the routed layout's antenna misses gets a diode
# beside it. Every other cell is held while the diodes are legalised, and
# only the nets that gained one are routed again.
set entries {}
set handle [open $::env(REPAIR_ANTENNA_NETS)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "Repair: not a net, instance and pin: $line"
  }
  lappend entries $line
}
close $handle

set diodes {}
set nets {}
if {[llength $entries]} {
  remove_fillers
  foreach entry $entries {
    lassign $entry net_name inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "Repair: no net $net_name or pin $inst_name/$pin_name"
    }
    set box [[$inst findITerm $pin_name] getBBox]
    set diode [odb::dbInst_create $block $diode_master antenna_repair_[llength $diodes]]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  global_connect

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach diode $diodes {
    lassign [$diode getLocation] x y
    utl::report [format "Repair: %s on %s at (%.2f %.2f)" [$diode getName] [[[$diode findITerm A] getNet] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $::env(RESULTS_DIR)/repair_drc.rpt
  if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/route.tcl]} {
    source $::env(HOOK_DIR)/route.tcl
  }
}
utl::report "Repair: [llength $diodes] diodes on [llength $nets] nets"
check_antennas -report_file $::env(RESULTS_DIR)/repair_antenna.rpt

write_db $::env(RESULTS_DIR)/5_repair.odb
write_def $::env(RESULTS_DIR)/5_repair.def

# REPORTS
estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
