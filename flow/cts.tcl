set input_db $::env(RESULTS_DIR)/2_place.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_gates.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set clock_buffer sg13g2_buf_16
set sram_advance 0.80     ;# ns ahead of the bank's registers, within 0.6 to 0.9
set advance_window 0.05   ;# ns either side of sram_advance that the trim accepts
set latency_match 0.1     ;# ns left between the two trees' means, against 0.2 allowed
set delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_2 0.12}

# Mean of the early and late arrival of a rising clk edge at a pin, at the slow corner.
proc slow_arrival {pin {clock clk}} {
  with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "CTS: no $clock arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2}]
}

proc slow_slew {pin} {
  return [get_property $pin slew_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc bank_of {inst} {
  if {![regexp {^g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "CTS: no bank index in [$inst getName]"
  }
  return $bank
}

# Mean slow-corner arrival at the registers of one bank, its memory left out.
proc bank_mean {bank} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match "g_bank\\\[$bank\\\].*" [get_full_name $pin]]
        && [get_property [get_property $pin instance] ref_name] ne $::sram_master} {
      lappend pins $pin
    }
  }
  return [mean [lmap pin $pins {slow_arrival $pin}]]
}

proc memory_advance {inst} {
  return [expr {[bank_mean [bank_of $inst]] - [slow_arrival [get_pins [$inst getName]/A_CLK]]}]
}

# Puts a new cell between a net and some of its loads, beside the first
# load or else the net's driver, and returns it.
proc insert_cell {master net loads name} {
  set block [ord::get_db_block]
  set index [llength [$block getInsts]]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
  set output [odb::dbNet_create $block ${name}_net_$index]
  $output setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  set beside [expr {[llength $loads] ? [[lindex $loads 0] getInst] : [[$net getFirstOutput] getInst]}]
  $cell setLocation {*}[$beside getLocation]
  $cell setPlacementStatus PLACED
  return $cell
}

# The largest delay cell that overshoots by less than the trim window.
proc delay_cell_for {shortfall} {
  foreach {cell delay} $::delay_cells {
    if {$delay < $shortfall + $::advance_window} {
      return $cell
    }
  }
  return ""
}

# FLOORPLAN LANDMARKS
# The north row is the one with the higher macros. Its widest gap between
# neighbours is the north gap, and the spine lies between the two rows.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 10} {
  error "CTS: found [llength $srams] of the ten memories"
}
set row_split [mean [lmap inst $srams {microns [[$inst getBBox] yMin]}]]
set north_row {}
set south_top 0
foreach inst $srams {
  set box [$inst getBBox]
  if {[microns [$box yMin]] > $row_split} {
    lappend north_row [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
  } else {
    set south_top [expr {max($south_top, [microns [$box yMax]])}]
  }
}
set north_row [lsort -real -index 0 $north_row]
set north_bottom [tcl::mathfunc::min {*}[lmap item $north_row {lindex $item 2}]]
set north_top [tcl::mathfunc::max {*}[lmap item $north_row {lindex $item 3}]]
set gap_width 0
for {set i 1} {$i < [llength $north_row]} {incr i} {
  set left [lindex $north_row [expr {$i - 1}] 1]
  set right [lindex $north_row $i 0]
  if {$right - $left > $gap_width} {
    set gap_width [expr {$right - $left}]
    set gap_x [expr {($left + $right) / 2}]
  }
}
set spine_y [expr {($south_top + $north_bottom) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core_top [microns [[$block getCoreArea] yMax]]
utl::report [format "CTS: north gap %.1f um wide at x %.1f, spine centre at y %.1f" $gap_width $gap_x $spine_y]

# SRAM CLOCK PINS
# The memories leave clk while the register tree is built. They get a
# small tree of their own from the spine's centre afterwards, and the
# register tree is padded at its root until the memories run ahead of
# their banks. Delaying the register leaves instead would take a delay
# cell on each of over a thousand leaf nets; this takes a few cells.
foreach inst $srams {
  [$inst findITerm A_CLK] disconnect
}

# CLOCK GATES
place_clock_gates
detailed_placement

# DROP
# clk enters at the north edge beside the keep-out. Fixed buffers take it
# across the north band, down the north gap and into the spine's centre,
# where both trees start, so the trunk never crosses a macro.
set waypoints [list \
  [list $port_x [expr {$core_top - 15}]] \
  [list $gap_x [expr {$core_top - 15}]] \
  [list $gap_x [expr {$north_top + 15}]] \
  [list $gap_x [expr {$north_bottom - 15}]] \
  [list $gap_x $spine_y]]
# Without a north band the north row ends at the core's edge: the points
# above its top then fall outside the core, and the gap's own point
# repeats the port's.
set kept [list [lindex $waypoints 0]]
foreach point [lrange $waypoints 1 end] {
  lassign [lindex $kept end] last_x last_y
  lassign $point x y
  if {$y <= $core_top - 15 && abs($x - $last_x) + abs($y - $last_y) >= 1.0} {
    lappend kept $point
  }
}
set waypoints $kept
set longest_span 400.0
set drop_points [list [lindex $waypoints 0]]
foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $longest_span)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend drop_points [list [expr {$x0 + ($x1 - $x0) * $step / double($steps)}] \
                              [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]]
  }
}
set drop_net [[$block findBTerm clk] getNet]
set drop_cells {}
foreach point $drop_points {
  set cell [insert_buffer -buffer_cell $clock_buffer -net [$drop_net getName] -location $point \
              -buffer_name clk_drop -net_name clk_drop]
  lappend drop_cells $cell
  set drop_net [[$cell findITerm X] getNet]
}
detailed_placement
set_dont_touch [lmap cell $drop_cells {$cell getName}]
utl::report "CTS: clk drop of [llength $drop_cells] buffers, trees from [$drop_net getName]"

# REGISTER TREES
# The kit's Liberty allows a fanout of 8, clock nets included. Clusters
# of 7 leave each leaf room for one more flop, so that a later change
# can join new flops to existing leaves.
set tree_options [list -sink_clustering_size 7 -root_buf $clock_buffer \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/cts.tcl]} {
  source $::env(HOOK_DIR)/cts.tcl
}
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# MEMORY TREE
# The ten memory clock pins hang on a tree of their own from the drop's
# end. Each then takes a buffer beside its pin, so that the edge there is
# sharp whatever the wire behind it.
set register_loads [lmap load [$drop_net getITerms] {
  expr {[$load isInputSignal] ? $load : [continue]}
}]
set memory_root [insert_cell $clock_buffer $drop_net {} memory_clk_root]
set memory_net [[$memory_root findITerm X] getNet]
foreach inst $srams {
  [$inst findITerm A_CLK] connect $memory_net
}
set_dont_touch [$memory_root getName]
clock_tree_synthesis -clk_nets [list [$memory_net getName]] {*}$tree_options
foreach inst $srams {
  set pin [$inst findITerm A_CLK]
  set cell [insert_cell sg13g2_buf_8 [$pin getNet] [list $pin] memory_clk]
  set box [$pin getBBox]
  set pin_y [microns [$box yMin]]
  set toward_spine [expr {$pin_y > $spine_y ? -20.0 : 20.0}]
  $cell setLocation [$box xMin] [expr {round(($pin_y + $toward_spine) * $dbu)}]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER PADDING
# Clock buffers between the drop's end and the register tree bring the
# earliest-led bank up to sram_advance. They drive the tree's root, which
# a delay cell would do slowly and with a blunt edge. Banks led by more get
# delay cells at their memory's pin below.
set pad_count 0
while {[set shortfall [expr {$sram_advance - [tcl::mathfunc::min {*}[lmap inst $srams {memory_advance $inst}]]}]]
       > $advance_window / 2 && [incr pad_count] <= 12} {
  set pad [insert_cell $clock_buffer $drop_net $register_loads register_clk_pad]
  set register_loads [list [$pad findITerm A]]
  estimate_parasitics -placement
}
utl::report [format "CTS: register tree padded by %d buffers" [expr {min($pad_count, 12)}]]

# MEMORY TRIM
# Trim cells go ahead of the buffer at the pin, which keeps the edge sharp.
foreach inst $srams {
  set pin [$inst findITerm A_CLK]
  set pin_buffer [[[$pin getNet] getFirstOutput] getInst]
  set trims 0
  while {[set excess [expr {[memory_advance $inst] - $sram_advance}]] > $advance_window} {
    set cell [delay_cell_for $excess]
    if {$cell eq "" || [incr trims] > 6} {
      break
    }
    set input [$pin_buffer findITerm A]
    insert_cell $cell [$input getNet] [list $input] memory_clk_trim
    estimate_parasitics -placement
  }
  set advance [memory_advance $inst]
  set slew [slow_slew [get_pins [$inst getName]/A_CLK]]
  utl::report [format "CTS: %s clocked %.3f ns ahead of its bank, %d trim cells, slew %.3f ns" \
    [$inst getName] $advance $trims $slew]
  if {$advance < 0.6 || $advance > 0.9 || $slew > 0.2} {
    error "CTS: [$inst getName] is clocked outside 0.6 to 0.9 ns ahead of its bank, or its slew is over 0.2 ns"
  }
}
detailed_placement

# AXI_CLK PADDING
# The axi_clk tree is far shorter than clk's. Delay cells at its root bring
# its mean latency up to clk's, so that the crossings see only the skew
# that the two unshared trees have.
set pad_count 0
while {[set shortfall [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]] > $latency_match} {
  set cell [delay_cell_for $shortfall]
  if {$cell eq "" || [incr pad_count] > 12} {
    break
  }
  set root [[$block findBTerm axi_clk] getNet]
  insert_buffer -buffer_cell $cell -net [$root getName] -buffer_name axi_clk_pad -net_name axi_clk_pad
  estimate_parasitics -placement
}
detailed_placement
utl::report [format "CTS: axi_clk padded by %d cells, mean latency %.3f ns against clk's %.3f ns" \
  $pad_count [mean_clock_arrival axi_clk slow] [mean_clock_arrival clk slow]]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which the
# constraints read again now that the tree stands. The shift constraints
# stand beside the functional ones and are timed as a second mode, so that
# hold repair also covers what only shift has, such as the reset pins
# taken as plain inputs.
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode shift [file join [file dirname $::env(SDC_FILE)] shift.sdc]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Hold keeps 0.05 ns in hand, and 0.1 ns into the memories, whose hold
# times are large and steep in the input slew.
repair_timing -setup -skip_pin_swap
set sram_clock_pins [lmap inst $srams {get_pins [$inst getName]/A_CLK}]
set_clock_uncertainty -hold 0.1 $sram_clock_pins
repair_timing -hold -hold_margin 0.05
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_gates {slow fast shift_slow shift_fast}
foreach corner {slow fast} {
  foreach clock {clk axi_clk} {
    utl::report [format "CTS: %s mean latency at %s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
foreach inst $srams {
  set pin [get_pins [$inst getName]/A_CLK]
  set bank [bank_of $inst]
  utl::report [format "CTS: bank %d memory clock %.3f ns, registers %.3f ns, ahead by %.3f ns, slew %.3f ns" \
    $bank [slow_arrival $pin] [bank_mean $bank] [memory_advance $inst] [slow_slew $pin]]
}

write_db $::env(RESULTS_DIR)/3_cts.odb
