# Metal-only change on the change revision's routed database: CTRL.GUARD
# resets to 1. The register file's synchronous reset sits in the load
# multiplexer ahead of cfg_guard[0]'s D input, so the change is at that
# input alone: D becomes D OR (register reset asserted), that is
# NAND2(INV(D), rst_n), built from an inverter and a 2-input NAND of the
# register file's spare-cell island. No cell is added, removed, moved or
# resized; only the nets whose pins change are routed, and every other net
# keeps its wiring.
#
# Inputs: METAL_START_DB (the routed database to change) and RESULTS_DIR.
set stage_start [clock milliseconds]
set ::clock_tree_built 1
set input_db $::env(METAL_START_DB)
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# THE CHANGE
# The flop of CTRL.GUARD bit 0, by its register name, and the last stage
# of the AXI reset synchronizer, from which the register file's reset is
# found below. Fanout limit of the kit's Liberty.
set flop_name {u_regs.cfg_guard\[0\]$_DFFE_PP_}
set sync_pattern {u_rst_axi.stage_second*}
set select_port test_mode
set reset_port axi_rst_n
set spare_prefix spare_
set inverter_pattern {sg13g2_inv_[0-9]*}
set nand_pattern {sg13g2_nand2_[0-9]*}
set tie_pattern {sg13g2_tielo*}
set fanout_limit 8

proc fail {message} {
  error "Metal: $message"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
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

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $name with a net"
  }
  return [$bterm getNet]
}

# The Boolean function of a cell's output pin, from the Liberty
proc pin_function {iterm} {
  set master [[$iterm getInst] getMaster]
  set pins [get_lib_pins -quiet "*/[$master getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pins] == 0} {
    return ""
  }
  return [get_property [lindex $pins 0] function]
}

# The value of a net for given values of some source nets, through the
# combinational cells between them; an error where the net depends on
# anything else
proc net_value {net values depth} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  if {$depth == 0} {
    error "too deep"
  }
  set output [driver $net]
  if {$output eq "NULL"} {
    error "no driver"
  }
  set function [pin_function $output]
  if {$function eq "" || [[[$output getInst] getMaster] isSequential]} {
    error "not combinational"
  }
  set inst [$output getInst]
  set expression $function
  foreach pin [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]] {
    set input [$inst findITerm $pin]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "open input"
    }
    set value [net_value [$input getNet] $values [expr {$depth - 1}]]
    set expression [regsub -all "\\m${pin}\\M" $expression $value]
  }
  set expression [string map {* && + || ^ ^} $expression]
  return [expr "($expression) ? 1 : 0"]
}

# FLOP AND NETS
set flop [$block findInst $flop_name]
if {$flop eq "NULL"} {
  fail "no flop $flop_name"
}
set flop_d [$flop findITerm D]
if {$flop_d eq "NULL" || [$flop_d getNet] eq "NULL"} {
  fail "flop [$flop getName] has no connected D pin"
}
set old_d [$flop_d getNet]

# The register file's reset is the reset synchronizer's output after the
# test-mode select: the net that equals the synchronizer's last stage with
# test_mode at 0 and the reset port with test_mode at 1. Of the nets after
# that stage which do, through buffers, the one with room under the fanout
# limit nearest the flop serves.
set syncs [lmap inst [$block getInsts] {expr {[string match $sync_pattern [$inst getName]] ? $inst : [continue]}}]
if {[llength $syncs] != 1} {
  fail "[llength $syncs] instances match $sync_pattern, not one"
}
set sync_net [[lindex $syncs 0] findITerm Q]
if {$sync_net eq "NULL" || [$sync_net getNet] eq "NULL"} {
  fail "the reset synchronizer [[lindex $syncs 0] getName] drives no net"
}
set sync_net [$sync_net getNet]
set select_net [port_net $select_port]
set reset_port_net [port_net $reset_port]

set candidates {}
set frontier [list $sync_net]
set seen [dict create]
for {set depth 0} {$depth < 6} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
          dict set seen [[$output getNet] getName] 1
          lappend next [$output getNet]
          lappend candidates [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
set reset_nets {}
foreach net $candidates {
  set matches 1
  foreach s {0 1} {
    foreach t {0 1} {
      foreach a {0 1} {
        set values [dict create [$sync_net getName] $s [$select_net getName] $t [$reset_port_net getName] $a]
        if {[catch {net_value $net $values 8} value] || $value != ($t ? $a : $s)} {
          set matches 0
        }
      }
    }
  }
  if {$matches} {
    lappend reset_nets $net
  }
}
if {[llength $reset_nets] == 0} {
  fail "no net after [[lindex $syncs 0] getName] carries the register file's reset"
}
set reset_net ""
set best 1e18
foreach net $reset_nets {
  if {[loads $net] >= $fanout_limit} {
    continue
  }
  foreach iterm [$net getITerms] {
    set d [distance [$iterm getInst] $flop]
    if {$d < $best} {
      set best $d
      set reset_net $net
    }
  }
}
if {$reset_net eq ""} {
  fail "every net of the register file's reset has [expr {$fanout_limit}] loads already"
}
utl::report "Metal: register reset nets [lmap net $reset_nets {$net getName}]; [$reset_net getName] is used"

# SPARE CELLS
# An unused spare has every input on a tie-low cell's net and its output
# open. The inverter and the NAND nearest the flop serve.
proc tie_nets {inst} {
  set ties {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return {}
      }
      continue
    }
    if {$net eq "NULL"} {
      return {}
    }
    set source [driver $net]
    if {$source eq "NULL" || ![string match $::tie_pattern [[[$source getInst] getMaster] getName]]} {
      return {}
    }
    if {[lsearch -exact $ties $net] < 0} {
      lappend ties $net
    }
  }
  return $ties
}

proc nearest_spare {pattern} {
  set best ""
  set best_distance 1e18
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match "${::spare_prefix}*" [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    if {[tie_nets $inst] eq {}} {
      continue
    }
    set d [distance $inst $::flop]
    if {$d < $best_distance} {
      set best_distance $d
      set best $inst
    }
  }
  if {$best eq ""} {
    fail "none of the $count cells named ${::spare_prefix}* of master $pattern is an unused spare (inputs on a tie-low cell, output open)"
  }
  return $best
}

set inverter [nearest_spare $inverter_pattern]
set nand [nearest_spare $nand_pattern]
set tie_nets [lsort -unique [concat [tie_nets $inverter] [tie_nets $nand]]]
foreach inst [list $inverter $nand] {
  utl::report "Metal: spare [$inst getName] ([[$inst getMaster] getName]), [microns [distance $inst $flop]] um from the flop"
}

# SNAPSHOT
# Every cell as it is, to show afterwards that none changed, and the
# design as a DEF, which the routed result is compared with
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
write_def $::env(RESULTS_DIR)/metal_start.def

# Options of the detailed route and a check of the wiring for opens, which
# the layout tool's hook may add
set route_options [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $::env(RESULTS_DIR)/route_drc.rpt]
set wiring_check {}
if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/metal.tcl]} {
  source $::env(HOOK_DIR)/metal.tcl
}
if {$wiring_check ne {}} {
  set wiring_faults_before [{*}$wiring_check]
}

# RECONNECTION
# The spares and their tie nets are dont-touch. That is lifted from the
# cells and nets of the change while their pins are reconnected and routed,
# and set again afterwards.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental

set untouched {}
foreach object [concat [list $inverter $nand $flop $old_d $reset_net] $tie_nets] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend untouched $object
  }
}
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set old [expr {[$iterm getNet] eq "NULL" ? "open" : [[$iterm getNet] getName]}]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  utl::report "Metal: cell [$inst getName] pin $pin: $old -> [$net getName]"
}
set inverted_net [odb::dbNet_create $block metal_guard_d_n]
set new_d [odb::dbNet_create $block metal_guard_d]
if {$inverted_net eq "NULL" || $new_d eq "NULL"} {
  fail "cannot make the nets metal_guard_d_n and metal_guard_d"
}
reconnect $flop D $new_d
reconnect $inverter A $old_d
reconnect $inverter Y $inverted_net
reconnect $nand A $inverted_net
reconnect $nand B $reset_net
reconnect $nand Y $new_d
set changed_nets [concat [list $old_d $reset_net] $tie_nets [list $inverted_net $new_d]]

# ROUTING
# The nets that lost a pin lose their wiring, so that no wire stays on a
# pin of another net; the reset net gains a pin and keeps its wiring, which
# the router extends. Every other net's wiring is held as FIXED, which the
# detailed router neither rips up nor moves (plain routed wires and
# dont-touch nets were seen moved to make way), and gets its own type back
# afterwards. Antennas on the changed nets are cured by bridges to other
# layers alone, which the layout tool's hook asks of the detailed route: a
# diode would change the base layers. A violation left fails the stage, as
# does any cell that the route added.
foreach net [concat [list $old_d] $tie_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_metal.rpt

set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $changed_nets $net] < 0 && ![$net isSpecial]} {
    lappend held_nets [list $net [$net getWireType]]
    $net setWireType FIXED
  }
}
utl::report "Metal: [llength $held_nets] nets held as they are"
if {[catch {detailed_route {*}$route_options} message]} {
  fail "the detailed route of the changed nets failed with every other net held: $message"
}
foreach entry $held_nets {
  lassign $entry net type
  $net setWireType $type
}
foreach object $untouched {
  $object setDoNotTouch 1
}

# CHECKS
# No cell may differ, the router must leave no violation, the changed nets
# no antenna violation and the design no more wiring faults than before.
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    utl::report "Metal: FAIL cell $name was added"
    incr faults
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    utl::report "Metal: FAIL cell $name changed: [dict get $cells_before $name] -> [cell_state $inst]"
    incr faults
  }
}
set removed [expr {[dict size $cells_before] - [llength [$block getInsts]]}]
if {$removed != 0} {
  utl::report "Metal: FAIL the cell count changed by [expr {-$removed}]"
  incr faults
}
if {[file size $::env(RESULTS_DIR)/route_drc.rpt] > 0} {
  utl::report "Metal: FAIL the router left violations in $::env(RESULTS_DIR)/route_drc.rpt"
  incr faults
}
set antenna_report [open $::env(RESULTS_DIR)/antenna.rpt w]
foreach net $changed_nets {
  set count [check_antennas -net [$net getName]]
  puts $antenna_report "[$net getName] $count"
  if {$count != 0} {
    utl::report "Metal: FAIL net [$net getName] breaks the antenna rule ($count)"
    incr faults
  }
}
close $antenna_report
utl::report "Metal: antenna violations in the design [check_antennas]"
if {$wiring_check ne {}} {
  set wiring_faults [{*}$wiring_check]
  utl::report "Metal: wiring faults $wiring_faults_before before, $wiring_faults after"
  if {$wiring_faults > $wiring_faults_before} {
    utl::report "Metal: FAIL the change added wiring faults"
    incr faults
  }
} else {
  utl::report "Metal: no wiring check in this layout tool; opens are left to the sign-off's layout-versus-schematic"
}

set changed_list [open $::env(RESULTS_DIR)/changed_nets.txt w]
foreach net $changed_nets {
  puts $changed_list [$net getName]
  utl::report "Metal: changed net [$net getName]"
}
close $changed_list

# The spare cells that the change put to use, which the floorplan check then
# holds to their new connections in place of their tie
set used_list [open $::env(RESULTS_DIR)/used_spares.txt w]
foreach inst [list $inverter $nand] {
  puts $used_list [$inst getName]
}
close $used_list

# Every other net's wiring, compared with the start
write_def $::env(RESULTS_DIR)/4_route.def
set compare_failed [catch {exec python3 scripts/compare_nets.py $::env(RESULTS_DIR)/metal_start.def \
  $::env(RESULTS_DIR)/4_route.def --changed $::env(RESULTS_DIR)/changed_nets.txt} result]
foreach line [split $result "\n"] {
  utl::report "Metal: $line"
}
if {$compare_failed} {
  incr faults
}

# TIMING
# The changed input of the flop with global-route parasitics
estimate_parasitics -global_routing
report_checks -through [get_pins [$flop getName]/D] -path_delay max -format end
report_checks -through [get_pins [$flop getName]/D] -path_delay min -format end

utl::report "Metal: stage took [expr {([clock milliseconds] - $stage_start) / 1000.0}] s"
if {$faults > 0} {
  fail "$faults faults; the routed database is not written"
}
write_db $::env(RESULTS_DIR)/4_route.odb
