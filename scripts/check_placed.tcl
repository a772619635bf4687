set input_db $::env(RESULTS_DIR)/2_place.odb
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set failures 0

proc fail {text} {
  incr ::failures
  utl::report "FAIL  $text"
}

# CONSTRAINTS
# check_setup prints nothing when every register has a clock, every endpoint
# and port has a constraint, and no loop or generated clock is left open.
with_output_to_variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
  fail "check_setup:\n$setup_report"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros placed, not 10"
}

# CELLS
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_pins > 5} {
  fail "$open_pins supply pins are not connected in all"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures > 0} {
  utl::report "Check: $failures failures in the placed design"
  exit 1
}
utl::report "Check: placed design constrained, macros legal, supplies connected"
