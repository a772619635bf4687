# LIBRARIES AND LAYOUT
# GUARD_LAYOUT is a finished DEF or database, GUARD_SPEF the parasitics of
# the same layout at the corner of GUARD_LIB_FILES (the slow corner's
# SLOW_LIB_FILES unless given). GUARD_CHECK is max for setup (the default)
# or min for hold.
foreach name {GUARD_LAYOUT GUARD_SPEF SDC_FILE SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "guard_paths: $name is not set"
  }
}
set layout $::env(GUARD_LAYOUT)
set spef $::env(GUARD_SPEF)
set libs $::env(SLOW_LIB_FILES)
if {[info exists ::env(GUARD_LIB_FILES)] && $::env(GUARD_LIB_FILES) ne ""} {
  set libs $::env(GUARD_LIB_FILES)
}
set check max
if {[info exists ::env(GUARD_CHECK)] && $::env(GUARD_CHECK) ne ""} {
  set check $::env(GUARD_CHECK)
}
if {$check ni {max min}} {
  error "guard_paths: GUARD_CHECK is $check, not max or min"
}
foreach file [list $layout $spef $::env(SDC_FILE) {*}$libs] {
  if {![file readable $file]} {
    error "guard_paths: cannot read $file"
  }
}

foreach lib $libs {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
read_spef $spef

# CONSTRAINTS
# The port delays of the SDC are taken against the mean clock arrival,
# which needs the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

report_worst_slack -$check -digits 3

# WORST PATH THROUGH EACH GUARD
# A path end is freed by the next search, so its figures are read at once.
proc worst_path {args} {
  set path [lindex [find_timing_paths -path_delay $::check {*}$args] 0]
  if {$path eq ""} {
    return {}
  }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set block [ord::get_db_block]
set guard_instances 0
foreach inst [$block getInsts] {
  if {[string first u_guard [$inst getName]] >= 0} {
    incr guard_instances
  }
}

set scan_registers [get_cells -quiet {u_scan.scan_row* u_scan.blank*}]
set rows {}
for {set bank 0} {$bank < 10} {incr bank} {
  set prefix "g_bank?$bank?.u_bank"
  set bank_cells [get_cells -quiet "$prefix.*"]

  # A kept guard module gives its hold outputs, a flat database with the
  # module's names gives its cells or nets. A netlist with the guard
  # flattened away leaves only the scan row, which inside a bank feeds the
  # guard alone.
  set holds [get_pins -quiet "$prefix.u_guard/?_*_hold"]
  set guard_cells [concat [get_cells -quiet "$prefix.u_guard/*"] [get_cells -quiet "$prefix.u_guard_eco_*"]]
  set guard_nets [get_nets -quiet "$prefix.u_guard/*"]
  if {[llength $holds]} {
    set method "guard outputs"
    set found [worst_path -through $holds]
  } elseif {[llength $guard_cells]} {
    # In a flat database the hold outputs are the outputs of compare cells
    # (those that read the row differences) that leave the guard. Scan-row
    # inverters that the layout shares between banks are left out.
    set method "guard outputs"
    set outputs {}
    foreach inst [$block getInsts] {
      if {![regexp "^g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank\\.u_guard(/|_eco_)" [$inst getName]]} {
        continue
      }
      set compares 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match "*_ahead*" [[$iterm getNet] getName]]} {
          set compares 1
        }
      }
      foreach iterm [$inst getITerms] {
        if {!$compares || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set name [[$load getInst] getName]
          if {[$load isInputSignal] && ![regexp {u_guard(/|_eco_)} $name]} {
            lappend outputs [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            break
          }
        }
      }
    }
    if {![llength $outputs]} {
      error "guard_paths: no output of bank $bank's guard reaches the bank"
    }
    set found [worst_path -through $outputs]
  } elseif {[llength $guard_nets]} {
    set method "guard nets"
    set found [worst_path -through $guard_nets]
  } elseif {$guard_instances > 0} {
    error "guard_paths: the layout holds $guard_instances guard instances, but none matched for bank $bank"
  } elseif {[llength $scan_registers] && [llength $bank_cells]} {
    set method "scan row"
    set found [worst_path -from $scan_registers -to $bank_cells]
  } else {
    error "guard_paths: bank $bank has no guard pins, cells or nets and no scan row registers"
  }
  if {![llength $found]} {
    error "guard_paths: no timed path through the guard of bank $bank ($method)"
  }
  lassign $found slack start end

  # A bank's own copy of GUARD, where the layout has one: the worst path from it, through the compare,
  # and the worst into its data pins, from the register file's cfg_guard or the scan-out's blanking flag
  set from_copy "-"
  set into_copy "-"
  set copies [get_cells -quiet "g_bank?$bank?.guard_copy*"]
  if {[llength $copies]} {
    set from [worst_path -from $copies]
    set into [worst_path -to [get_pins -of_objects $copies -filter "name == D"]]
    if {![llength $from] || ![llength $into]} {
      error "guard_paths: no timed path from or into the copy of GUARD in bank $bank"
    }
    set from_copy [format %.3f [lindex $from 0]]
    set into_copy [format %.3f [lindex $into 0]]
    set copy_paths($bank) "[lindex $from 2]; into it from [lindex $into 1]"
  }
  lappend rows [list $bank $method [format %.3f $slack] $start $end $from_copy $into_copy]
}

# The scan-out's copy, which STATUS shows, loads at the row 0 request
set scan_copy [get_cells -quiet u_scan.guard*]
if {[llength $scan_copy]} {
  lassign [worst_path -to [get_pins -of_objects $scan_copy -filter "name == D"]] slack start end
  utl::report [format "Guard: scan-out copy %.3f from %s" $slack $start]
}

# BANK STRIPS
# A strip spans its macro's width from the macro's pin edge to the spine's
# centre line. Cells count where their origin lies, fill and decap aside.
set macros {}
for {set bank 0} {$bank < 10} {incr bank} {
  set macro [$block findInst "g_bank\\\[$bank\\\].u_bank.u_sram.u_macro"]
  if {$macro eq "NULL"} {
    error "guard_paths: the macro of bank $bank is missing"
  }
  lappend macros [$macro getBBox]
}
set middle [expr {([[lindex $macros 0] yMax] + [[lindex $macros 5] yMin]) / 2}]

set strips {}
foreach box $macros {
  if {[llength $strips] < 5} {
    lappend strips [list [$box xMin] [$box yMax] [$box xMax] $middle]
  } else {
    lappend strips [list [$box xMin] $middle [$box xMax] [$box yMin]]
  }
}

proc overlap {box strip} {
  lassign $box x0 y0 x1 y1
  lassign $strip sx0 sy0 sx1 sy1
  set width [expr {min($x1, $sx1) - max($x0, $sx0)}]
  set height [expr {min($y1, $sy1) - max($y0, $sy0)}]
  expr {($width > 0 && $height > 0) ? double($width) * $height : 0.0}
}

set row_area [lrepeat 10 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set bank 0} {$bank < 10} {incr bank} {
    lset row_area $bank [expr {[lindex $row_area $bank] + [overlap $row_box [lindex $strips $bank]]}]
  }
}

set cell_area [lrepeat 10 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_\d+$} [$master getName]]} {
    continue
  }
  lassign [$inst getOrigin] x y
  for {set bank 0} {$bank < 10} {incr bank} {
    lassign [lindex $strips $bank] sx0 sy0 sx1 sy1
    if {$x >= $sx0 && $x < $sx1 && $y >= $sy0 && $y < $sy1} {
      lset cell_area $bank [expr {[lindex $cell_area $bank] + double([$master getWidth]) * [$master getHeight]}]
      break
    }
  }
}

# TABLE
# Propagated clocks carry the memory clock advance, so a path into a macro
# pin already pays for it here.
set micron [$block getDefUnits]
utl::report "Guard: [expr {$check eq "max" ? "setup" : "hold"}] slacks in ns"
utl::report [format "%-4s  %-13s  %8s  %9s  %9s  %8s  %s" Bank Method Slack "From copy" "Into copy" Strip \
  "Startpoint -> endpoint"]
foreach row $rows {
  lassign $row bank method slack start end from_copy into_copy
  set area [lindex $row_area $bank]
  if {$area <= 0} {
    error "guard_paths: the strip of bank $bank holds no rows"
  }
  set density [expr {100.0 * [lindex $cell_area $bank] / $area}]
  utl::report [format "%-4d  %-13s  %8s  %9s  %9s  %7.1f%%  %s -> %s" $bank $method $slack $from_copy $into_copy \
    $density $start $end]
}
foreach bank [lsort -integer [array names copy_paths]] {
  utl::report "Guard: bank $bank's copy reaches $copy_paths($bank)"
}
utl::report [format "Guard: strips from y %.2f to the spine's centre line at %.2f um" \
  [expr {double([[lindex $macros 0] yMax]) / $micron}] [expr {double($middle) / $micron}]]
