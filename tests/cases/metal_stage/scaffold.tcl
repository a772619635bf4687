# Test scaffold of the metal stage, for a routed database that holds no
# spare cells. It is not part of the layout flow: the real islands come from
# the placement stage. It adds one island beside the register file's flop
# cfg_guard[0] (a tie-low cell, two inverters and two 2-input NANDs, every
# input on the tie, outputs open, fixed and dont-touch), in place of fill
# cells next to the flop, routes the tie net, and writes the result as the
# start of a metal stage: 4_route.odb in RESULTS_DIR.
#
# Inputs: SCAFFOLD_DB (a routed database) and RESULTS_DIR. SCAFFOLD_NEAR
# names another instance to put the island beside, so that the stage's nets
# run far through routed wiring, as a harder test of the stage's hold.
set ::clock_tree_built 1
set input_db $::env(SCAFFOLD_DB)
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set flop_name {u_regs.cfg_guard\[0\]$_DFFE_PP_}
set island {
  spare_regs_test_tie  sg13g2_tielo
  spare_regs_test_inv0 sg13g2_inv_1
  spare_regs_test_inv1 sg13g2_inv_1
  spare_regs_test_nand0 sg13g2_nand2_1
  spare_regs_test_nand1 sg13g2_nand2_1
}

foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    error "Scaffold: the database already holds spare cell [$inst getName]"
  }
}
set flop [$block findInst $flop_name]
if {$flop eq "NULL"} {
  error "Scaffold: no flop $flop_name"
}
set near $flop
if {[info exists ::env(SCAFFOLD_NEAR)] && $::env(SCAFFOLD_NEAR) ne ""} {
  set near [$block findInst $::env(SCAFFOLD_NEAR)]
  if {$near eq "NULL"} {
    error "Scaffold: no instance $::env(SCAFFOLD_NEAR)"
  }
}
set flop_box [$near getBBox]
set fx [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
set fy [expr {([$flop_box yMin] + [$flop_box yMax]) / 2}]

set width 0
foreach {name master_name} $island {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "Scaffold: no master $master_name"
  }
  incr width [$master getWidth]
}

# Fill cells by row, each row's sorted along x
set fills [dict create]
foreach inst [$block getInsts] {
  if {[string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fills $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}

# The run of abutting fill cells, wide enough for the island, nearest the flop
set best ""
set best_distance 1e18
dict for {y cells} $fills {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set first 0} {$first < $count} {incr first} {
    set run_start [lindex $cells $first 0]
    set run_end [lindex $cells $first 1]
    set members [list [lindex $cells $first 2]]
    set next [expr {$first + 1}]
    while {$run_end - $run_start < $width && $next < $count && [lindex $cells $next 0] == $run_end} {
      set run_end [lindex $cells $next 1]
      lappend members [lindex $cells $next 2]
      incr next
    }
    if {$run_end - $run_start < $width} {
      continue
    }
    set distance [expr {abs($run_start + $width / 2 - $fx) + abs($y - $fy)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $run_start $y $members]
    }
  }
}
if {$best eq ""} {
  error "Scaffold: no run of fill cells wide enough for the island"
}
lassign $best x y members
set orient [[lindex $members 0] getOrient]
foreach inst $members {
  odb::dbInst_destroy $inst
}

set tie_net [odb::dbNet_create $block spare_regs_test_tie_net]
set tie ""
foreach {name master_name} $island {
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal] && $master_name eq "sg13g2_tielo"} {
      $iterm connect $tie_net
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
  $inst setDoNotTouch 1
  utl::report "Scaffold: $name ($master_name) at [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {$y / 1000.0}]"
}
utl::report "Scaffold: island [expr {$best_distance / 1000.0}] um from [$near getName]"
global_connect
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

# The tie net is routed alone; the stage under test starts from this.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $::env(RESULTS_DIR)/route_drc.rpt
check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt
write_db $::env(RESULTS_DIR)/4_route.odb
