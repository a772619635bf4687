set input_db $::env(RESULTS_DIR)/1_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# GLOBAL PLACEMENT
# The density target also bounds each bank strip, which must keep room for
# the cells that the tear-guard change adds beside the arbiters.
set density $::env(PLACE_DENSITY)
global_placement -timing_driven -density $density

# SCAN CHAINS
# Chains are cut from a serpentine walk over the placed flops, so each one
# stays within a band of the die. The flops then move to suit their new
# scan wires.
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_STRIPE_WIDTH)
global_placement -incremental -timing_driven -density $density

# PORT BUFFERS
# Every port that switches meets a buffer and nothing else. buffer_ports
# leaves out clock inputs, constant ports and inputs under case analysis
# (test_mode), so a port whose net holds anything but one buffer gets one
# by hand. Unread inputs and tied outputs are left as they are.
buffer_ports
set block [ord::get_db_block]
set port_buffer sg13g2_buf_4
set hand_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [get_clocks -quiet [$bterm getName]]]} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $masters] == 0 || [string match sg13g2_tie* [lindex $masters 0]]} {
    continue
  }
  if {[llength $masters] > 1 || ![string match sg13g2_buf_* [lindex $masters 0]]} {
    set label [string map {\[ _ \] {}} [$bterm getName]]
    lappend hand_buffers [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name ${label}_port -net_name ${label}_port]
  }
}
if {[llength $hand_buffers]} {
  set_dont_touch [lmap cell $hand_buffers {$cell getName}]
}
utl::report "Place: [llength $hand_buffers] ports buffered by hand: [lmap cell $hand_buffers {$cell getName}]"

# REPAIR
# Fanout repair also builds the buffer tree from scan_en to every SCE pin.
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# The setup repair of the later stages removes buffers, and took a port's
# buffer away once. Each port's buffer is held as repair left it here.
set held_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [get_clocks -quiet [$bterm getName]]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend held_buffers [$inst getName]
  }
}
set_dont_touch $held_buffers
utl::report "Place: [llength $held_buffers] port buffers held"

# SPARE CELLS
# Islands of fixed spare cells beside the units that a late change is most
# likely to touch, before the clock tree and timing repair (flow/spares.tcl).
source $::env(FLOW_DIR)/spares.tcl

# BANK STRIPS
# A strip is the half of the spine in front of a macro's pin edge.
set dbu [$block getDbUnitsPerMicron]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
  lappend strips [list $bank [$inst getBBox]]
}
set spine_y0 0
set spine_y1 0
foreach strip $strips {
  lassign $strip bank box
  if {$bank == 0} {
    set spine_y0 [$box yMax]
  } elseif {$bank == 5} {
    set spine_y1 [$box yMin]
  }
}
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
set worst_density 0.0
foreach strip [lsort -integer -index 0 $strips] {
  lassign $strip bank box
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {$bank < 5} {
    set y0 $spine_y0
    set y1 $spine_middle
  } else {
    set y0 $spine_middle
    set y1 $spine_y1
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
    if {$width > 0 && $height > 0} {
      set row_area [expr {$row_area + double($width) * $height}]
    }
  }
  set cell_area 0.0
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$cell getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set strip_density [expr {100 * $cell_area / $row_area}]
  set worst_density [expr {max($worst_density, $strip_density)}]
  utl::report [format "Place: bank %d strip density %.1f %%" $bank $strip_density]
}
utl::report [format "Place: densest bank strip %.1f %%" $worst_density]

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/2_place.odb
write_def $::env(RESULTS_DIR)/2_place.def
