set ::clock_tree_built 1
set input_db $::env(ECO_BASE_DB)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

# MODES
# The port budgets' reference register is picked when the constraints are
# read, from clock arrivals with wire parasitics, as in the routing stage.
estimate_parasitics -placement
set_mode func
read_sdc $::env(SDC_FILE)
read_sdc -mode shift [file join [file dirname $::env(SDC_FILE)] shift.sdc]
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The base's cells, masters and places, to tell what the change added, resized or moved
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

global_route -start_incremental

# HELPERS
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the base"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "ECO: no net $name in the base"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      $bterm connect $net
    }
  }
  return [port_buffered $net]
}

# An input port meets a buffer and nothing else, as the placement stage
# leaves it, so a port that the base left unread gets its buffer here.
set port_buffers [dict create]
proc port_buffered {net} {
  set bterms [$net getBTerms]
  if {$bterms eq "" || [[lindex $bterms 0] getIoType] ne "INPUT"} {
    return $net
  }
  set port [[lindex $bterms 0] getName]
  if {![dict exists $::port_buffers $port]} {
    set label [string map {\[ _ \] {}} $port]
    set buffer [new_inst sg13g2_buf_4 "eco_${label}_port" [port_place [lindex $bterms 0]]]
    set output [odb::dbNet_create $::block "eco_${label}_port_net"]
    connect $buffer A $net
    connect $buffer X $output
    dict set ::port_buffers $port $output
    utl::report "ECO: port $port gets buffer [$buffer getName]"
  }
  return [dict get $::port_buffers $port]
}

proc port_place {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "ECO: port [$bterm getName] has no pin shape"
}

# Nets of the patch: db: names a net of the base, new: one that the patch makes
set new_nets [dict create]
proc patch_net {reference {scope "eco_"}} {
  if {[regexp {^db:(.*)$} $reference -> name]} {
    return [find_net $name]
  }
  if {![regexp {^new:(.*)$} $reference -> name]} {
    error "ECO: cannot read net reference $reference"
  }
  set key $scope$name
  if {![dict exists $::new_nets $key]} {
    dict set ::new_nets $key [odb::dbNet_create $::block "${scope}net_[dict size $::new_nets]"]
  }
  return [dict get $::new_nets $key]
}

set new_insts {}
proc new_inst {master_name name location} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot make instance $name"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  touch $net
}

# Mean place of the cells on a list of nets, new cells left out
proc mean_place {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isPlaced] || [lrange [$inst getLocation] 0 1] eq {0 0}} {
        continue
      }
      lassign [centre $inst] cx cy
      incr x $cx
      incr y $cy
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Whether every load of a net is a flip-flop's clock pin: a leaf of the register tree. A leaf that
# also feeds clock gates or buffers stands higher in the tree, since the tree is built through the
# gates, and its clock arrives early (0.8 ns at the slow corner on one such leaf), which would put
# a new flop far from the mean arrival of the registers on port paths.
proc register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![string match "*dfrbp*" [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# A net on a pin of nearby cells of one kind that still has room under the fanout limit, the
# reference's own first; for a clock pin, only a leaf of the register tree
proc net_with_room {reference pin pattern} {
  set net [[$reference findITerm $pin] getNet]
  if {[loads $net] < $::fanout_limit} {
    return $net
  }
  lassign [centre $reference] x y
  set best ""
  set best_distance 1e18
  foreach candidate [$::block getNets] {
    if {![string match $pattern [$candidate getName]] || [loads $candidate] >= $::fanout_limit} {
      continue
    }
    if {$pin eq "CLK" && ![register_leaf $candidate]} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin} {
        lassign [centre [$iterm getInst]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $candidate
        }
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no $pin net with room near [$reference getName]"
  }
  return $best
}

# Leaves of the same tree as a given leaf: the tree builder names them clknet_leaf_N and the root
proc leaf_pattern {leaf} {
  if {[regexp {^clknet_leaf_[0-9]+(_.*)$} [$leaf getName] -> root]} {
    return "clknet_leaf_*$root"
  }
  return [$leaf getName]
}

set scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# NEW REGISTERS
# Each new flop stands beside the base flop of the same register field, joins a clock leaf of that
# flop's clock with room for it, and takes its reset tie and scan enable the same way. A bank's copy of
# GUARD stands beside its arbiter's turn flop, which sees every clk edge as the copy does.
set register_neighbours {
  u_regs.cfg_guard u_regs.cfg_prio$_DFFE_PP_
  u_regs.w_guard   u_regs.w_prio$_DFFE_PP_
  u_scan.guard     u_scan.prio$_DFFE_PP_
}
set new_flops {}
foreach entry $eco_new_registers {
  lassign $entry name master q_net
  set neighbour ""
  foreach {prefix reference} $register_neighbours {
    if {[string first $prefix $name] == 0} {
      set neighbour [find_inst $reference]
    }
  }
  if {[regexp {^g_bank\[([0-9])\]\.guard_copy\[} $name -> bank]} {
    set neighbour [find_inst "g_bank\\\[$bank\\\].u_bank.u_arbiter.turn_b\$_DFFE_PP_"]
  }
  if {$neighbour eq ""} {
    error "ECO: no neighbour set for the new register $name"
  }
  set twin [scan_twin $master]
  # Brackets in a flat name are escaped in the database, as in the base's own names
  set flop [new_inst $twin [string map {[ \\[ ] \\]} $name] [$neighbour getLocation]]
  connect $flop Q [patch_net new:$q_net]
  connect $flop CLK [net_with_room $neighbour CLK [leaf_pattern [[$neighbour findITerm CLK] getNet]]]
  connect $flop RESET_B [net_with_room $neighbour RESET_B "*"]
  connect $flop SCE [net_with_room $neighbour SCE "*"]
  lappend new_flops $flop $neighbour
  utl::report "ECO: new flop $name ($twin) beside [$neighbour getName] on [[[$flop findITerm CLK] getNet] getName]"
}

# TOP-LEVEL CONES
set sweep_nets {}
foreach entry $eco_top_cells {
  lassign $entry name master connections
  set cell [new_inst $master "eco_[string trim $name _]" {0 0}]
  foreach {pin reference} $connections {
    connect $cell $pin [patch_net $reference]
  }
}
foreach entry $eco_register_pins {
  lassign $entry name pin reference
  set flop [find_inst $name]
  set iterm [$flop findITerm $pin]
  touch [$iterm getNet]
  lappend sweep_nets [$iterm getNet]
  $iterm disconnect
  connect $flop $pin [patch_net $reference]
}

# GUARD COMPARES
# Each bank's base compare is taken out and the changed one built in its place from the same row
# differences, scan flag and hold outputs, found on the base cells' pins.
set guard_inputs [dict create]
foreach entry $eco_guard_inputs {
  lassign $entry instance pin reference
  dict set guard_inputs $instance $pin $reference
}
for {set bank 0} {$bank < 10} {incr bank} {
  set prefix "g_bank\[$bank\].u_bank.u_guard/"
  # New cells and nets take flat names (the brackets escaped, as the base's
  # flat names have them), since a slash would read as a level of hierarchy
  set flat_prefix "g_bank\\\[$bank\\\].u_bank.u_guard_eco_"
  set ports [dict create]
  set places {}
  foreach entry $eco_guard_base_cells {
    lassign $entry name master connections
    set cell [find_inst $prefix$name]
    lappend places [centre $cell]
    foreach {pin reference} $connections {
      set net [[$cell findITerm $pin] getNet]
      if {[regexp {^(port|out):(.*)$} $reference -> kind port]} {
        # An input that the layout buffered reaches the base cells on several nets; any one serves.
        if {[dict exists $ports $port] && [dict get $ports $port] ne $net && $kind eq "out"} {
          error "ECO: bank $bank output $port on two nets"
        }
        if {![dict exists $ports $port]} {
          dict set ports $port $net
        }
      }
    }
  }
  foreach entry $eco_guard_base_cells {
    lassign $entry name
    set cell [find_inst $prefix$name]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        lappend sweep_nets $net
      }
      touch $net
      $iterm disconnect
    }
    odb::dbInst_destroy $cell
  }
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set locals [dict create]
  foreach entry $eco_guard_cells {
    lassign $entry name master connections
    set cell [new_inst $master "${flat_prefix}[string trim $name _]" [list $x $y]]
    foreach {pin reference} $connections {
      if {[regexp {^kept:(.*)$} $reference -> kept]} {
        set net [find_net $prefix$kept]
      } elseif {[regexp {^(port|out):(.*)$} $reference -> kind port]} {
        if {[dict exists $ports $port]} {
          set net [dict get $ports $port]
        } elseif {[dict exists $guard_inputs "g_bank\[$bank\].u_bank.u_guard" $port]} {
          set net [patch_net [dict get $guard_inputs "g_bank\[$bank\].u_bank.u_guard" $port]]
        } else {
          error "ECO: bank $bank has no net for the guard's $port"
        }
      } elseif {[regexp {^local:(.*)$} $reference -> local]} {
        set net [patch_net new:$local $flat_prefix]
      } else {
        error "ECO: cannot read $reference"
      }
      connect $cell $pin $net
    }
  }
}

# DEAD LOGIC
# Cells that fed only what the patch replaced are removed, back to the registers.
set swept 0
while {[llength $sweep_nets]} {
  set net [lindex $sweep_nets 0]
  set sweep_nets [lrange $sweep_nets 1 end]
  if {[catch {$net getName}] || [loads $net] > 0 || [$net getBTerms] ne "" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isBlock] || [$master getName] in $scan_flops || [$master getType] ne "CORE"} {
      continue
    }
    if {[lsearch -exact $new_insts $cell] >= 0} {
      continue
    }
    foreach iterm [$cell getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend sweep_nets $input
      }
      touch $input
      $iterm disconnect
    }
    odb::dbInst_destroy $cell
    incr swept
  }
  touch $net
  odb::dbNet_destroy $net
}
utl::report "ECO: $swept cells of dead logic removed"

# Cells of the top-level cones stand at the mean of what they connect to, placed ones first
set unplaced [lmap cell $new_insts {expr {[lrange [$cell getLocation] 0 1] eq {0 0} ? $cell : [continue]}}]
while {[llength $unplaced]} {
  set waiting {}
  foreach cell $unplaced {
    set nets {}
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    set place [mean_place $nets]
    if {$place eq {}} {
      lappend waiting $cell
    } else {
      $cell setLocation {*}$place
    }
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "ECO: no place found for [lmap cell $waiting {$cell getName}]"
  }
  set unplaced $waiting
}

# SCAN CHAINS
# A new flop goes into a chain of its clock just ahead of the nearest flop of that chain. Each one
# takes one of the chains of its clock that are shortest at that point, so that the chains of a clock
# stay within one flop of each other however many flops the change adds.
# The flop whose scan input a net reaches, through buffers and inverters of any branch
proc next_scan_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $cell
        }
        if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$cell getMaster] getName]]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return "NULL"
}

proc chain_lengths {} {
  set lengths [dict create]
  foreach bterm [$::block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set count 0
    for {set step 0} {$step < 5000 && $net ne "NULL"} {incr step} {
      set next [next_scan_flop $net]
      if {$next eq "NULL"} {
        break
      }
      if {$count == 0} {
        dict set ::chain_clocks [$bterm getName] [clock_port [$next findITerm CLK]]
      }
      incr count
      dict set ::chain_of_flop [$next getName] [$bterm getName]
      set net [[$next findITerm Q] getNet]
    }
    dict set lengths [$bterm getName] $count
  }
  return $lengths
}
set chain_clocks [dict create]
set chain_of_flop [dict create]
set lengths [chain_lengths]
utl::report "ECO: chain lengths before $lengths"
foreach {flop neighbour} $new_flops {
  set clock [[[$flop findITerm CLK] getNet] getName]
  set root [clock_port [$flop findITerm CLK]]
  if {$root eq ""} {
    error "ECO: no clock port found behind [$flop getName]"
  }
  lassign [centre $neighbour] x y
  set best ""
  set best_distance 1e18
  set shortest 1e9
  dict for {port length} $lengths {
    if {[dict get $chain_clocks $port] eq $root && $length < $shortest} {
      set shortest $length
    }
  }
  set allowed {}
  dict for {port length} $lengths {
    if {[dict get $chain_clocks $port] eq $root && $length == $shortest} {
      lappend allowed $port
    }
  }
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] ni $scan_flops || [lsearch -exact $new_insts $candidate] >= 0} {
      continue
    }
    if {![dict exists $chain_of_flop [$candidate getName]]} {
      continue
    }
    set chain [dict get $chain_of_flop [$candidate getName]]
    if {[dict get $chain_clocks $chain] ne $root} {
      continue
    }
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance && $chain in $allowed} {
      set best_distance $distance
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "ECO: no scan flop for [$flop getName] to join"
  }
  set chain [dict get $chain_of_flop [$best getName]]
  dict incr lengths $chain
  set scan_input [[$best findITerm SCD] getNet]
  [$best findITerm SCD] disconnect
  connect $flop SCD $scan_input
  connect $best SCD [[$flop findITerm Q] getNet]
  utl::report "ECO: [$flop getName] joins chain $chain ahead of [$best getName]"
}
utl::report "ECO: chain lengths after [chain_lengths]"

# PLACEMENT
# Fill is taken out only around cells that are new or resized, and every other cell is locked, so
# that legalisation moves only those.
proc changed_since {cells} {
  set result {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend result $inst
    }
  }
  return $result
}

proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc legalize {cells} {
  set bin [expr {round(25 * $::dbu)}]
  set near [dict create]
  foreach inst $cells {
    lassign [centre $inst] x y
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        dict set near [expr {$column + $dx}],[expr {$row + $dy}] 1
      }
    }
  }
  set removed 0
  set locked {}
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  foreach inst [$::block getInsts] {
    if {[string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
      lassign [centre $inst] x y
      if {[dict exists $near [expr {$x / $bin}],[expr {$y / $bin}]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    } elseif {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::report "ECO: [llength $cells] cells to legalize, $removed fill cells taken out around them"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

# Wires of every net whose pins changed go, and global routing routes them again
proc reroute {} {
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
  }
  set ::touched_nets [dict create]
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_eco.rpt
}
set rerouted [dict create]

legalize [changed_since $base_cells]
reroute
estimate_parasitics -global_routing
utl::report "ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Timed with global-route parasitics as in the routing stage, so that only the change's own nets,
# the guard bits to all ten banks above all, and its paths get buffers and repair.
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master" *] \
  -filter "name == A_CLK"]
set before_repair [snapshot]

# Repair may change only the change's own cells and the nets on their pins, which it may buffer,
# so that the base's cells keep their sizes and places.
set held_insts {}
set held_nets {}
set free_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set free_nets [$net getName] 1
      }
    }
  } elseif {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::report "ECO: repair may change [dict size $free_nets] nets; [llength $held_insts] cells and [llength $held_nets] nets are held"

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
set_clock_uncertainty -hold 0.1 $sram_clock_pins
# The new flops get 0.2 ns more hold margin: at 0.05 the new copy of GUARD
# missed hold by 0.09 ns at the fast corner once extracted.
set new_flop_clocks [lmap {flop neighbour} $new_flops {get_pins "[$flop getName]/CLK"}]
set_clock_uncertainty -hold 0.25 $new_flop_clocks
repair_timing -hold -hold_margin 0.05
unset_clock_uncertainty -hold $sram_clock_pins
unset_clock_uncertainty -hold $new_flop_clocks
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize [changed_since $before_repair]
reroute
estimate_parasitics -global_routing
utl::report "ECO: after repair"
report_worst_slack -max
report_worst_slack -min

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# CHANGE COUNT
set added 0
set resized 0
set moved 0
set moved_list [open $::env(RESULTS_DIR)/moved.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $base_cells $name]} {
    incr added
  } else {
    lassign [dict get $base_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
      puts $moved_list $name
    }
  }
}
close $moved_list

# The removed cells are listed for the sign-off's frozen table, which must name each one
set removed 0
set removed_list [open $::env(RESULTS_DIR)/removed.txt w]
dict for {name entry} $base_cells {
  if {[$block findInst $name] eq "NULL" && ![string match "sg13g2_fill_*" [lindex $entry 0]]} {
    incr removed
    puts $removed_list $name
  }
}
close $removed_list
utl::report "ECO: cells added $added, removed $removed, resized $resized, moved $moved"

# ROUTING
utl::report "ECO: [dict size $rerouted] nets routed again"
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $::env(RESULTS_DIR)/route_drc.rpt
if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/route.tcl]} {
  source $::env(HOOK_DIR)/route.tcl
}
check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt

write_db $::env(RESULTS_DIR)/4_route.odb
write_def $::env(RESULTS_DIR)/4_route.def

# REPORTS
estimate_parasitics -global_routing
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
