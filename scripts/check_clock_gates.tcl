# LAYOUT AND PARASITICS
# GATES_LAYOUT is a final DEF and GATES_SPEF_DIR the sign-off's parasitics
# folder of the same layout. GATES_MODES pairs each mode with its SDC
# (mode:file), and GATES_HELD names the modes whose SDC holds scan_en.
foreach name {GATES_LAYOUT GATES_SPEF_DIR GATES_MODES GATES_SLEW_LIMIT SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_clock_gates: $name is not set"
  }
}
set held [expr {[info exists ::env(GATES_HELD)] ? $::env(GATES_HELD) : {}}]
set slew_limit $::env(GATES_SLEW_LIMIT)
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

set modes {}
foreach pair $::env(GATES_MODES) {
  if {![regexp {^(\w+):(.+)$} $pair -> mode sdc]} {
    error "check_clock_gates: $pair is not mode:file"
  }
  lappend modes $mode $sdc
}
set files [list $::env(GATES_LAYOUT) {*}[dict values $modes] {*}$::env(SLOW_LIB_FILES) {*}$::env(FAST_LIB_FILES)]
foreach {corner extracted} $corners {
  lappend files $::env(GATES_SPEF_DIR)/$extracted.spef
}
foreach file $files {
  if {![file readable $file]} {
    error "check_clock_gates: cannot read $file"
  }
}

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(GATES_LAYOUT)
foreach {corner extracted} $corners {
  read_spef -name $corner $::env(GATES_SPEF_DIR)/$extracted.spef
}
source $::env(FLOW_DIR)/clock_gates.tcl

set failures 0
proc fail {text} {
  incr ::failures
  utl::report "FAIL  $text"
}

# MODES
# Port delays count from the mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
foreach {mode sdc} $modes {
  set_mode $mode
  foreach {corner extracted} $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef $corner
  }
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}

# Every driver of a loaded net has parasitics from the SPEF, or the files
# are not of this layout
set block [ord::get_db_block]
foreach {corner extracted} $corners {
  set_scene [lindex [dict keys $modes] 0]_$corner
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $text -> bare partial]} {
    error "check_clock_gates: no annotation report at $corner: $text"
  }
  set loaded {}
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      # a spare cell's open output drives no net, so it has no parasitics
      lassign [split $name /] inst_name pin_name
      set inst [$block findInst $inst_name]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
      if {[string match spare_* $inst_name] && $iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend loaded $name
    } elseif {[$bterm getNet] ne "NULL" && [llength [net_loads [$bterm getNet]]]} {
      lappend loaded $name
    }
  }
  if {$partial > 0 || [llength $loaded]} {
    fail "$corner: $partial drivers partly without parasitics, and [llength $loaded] loaded ones without, first [lrange $loaded 0 4]"
  } else {
    utl::report "Gates: $corner parasitics on every loaded net, $bare unloaded drivers without"
  }
}

# CLOCK PINS
# Register, memory and gate clock inputs, by the LEF's pin use. The
# memories' BIST clocks are tied low and left out.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set clock_pins {}
set tied_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[tied [$iterm getNet]]} {
      incr tied_pins
      continue
    }
    lappend clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
set gates [lmap gate [clock_gates] {string map {\\ {}} [$gate getName]}]
if {[llength $gates] == 0} {
  fail "no clock gate in $::env(GATES_LAYOUT)"
}
utl::report "Gates: [llength $gates] clock gates, [llength $clock_pins] clock pins, $tied_pins tied ones left out"

# Worst of the rising and falling slew at a pin in one scene
proc scene_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 6 $pin}
  if {![regexp {\^ ([-0-9.e]+):([-0-9.e]+) v ([-0-9.e]+):([-0-9.e]+)} $text -> rise_early rise_late fall_early fall_late]} {
    error "check_clock_gates: no slew at [get_full_name $pin] in $scene: $text"
  }
  return [expr {max($rise_early, $rise_late, $fall_early, $fall_late)}]
}

if {[info exists ::env(GATES_REPORT)]} {
  set report [open $::env(GATES_REPORT) w]
  puts $report "scene\tgate\tclock slew (ns)\tGATE setup\tGATE hold\tSCE setup\tSCE hold"
}

foreach {mode sdc} $modes {
  foreach {corner extracted} $corners {
    set scene ${mode}_$corner
    set_scene $scene

    # Every clock pin takes a clock of the mode, within the slew limit
    set unclocked {}
    set worst_slew 0.0
    set worst_pin ""
    set over {}
    foreach pin $clock_pins {
      if {[llength [get_property $pin clocks]] == 0} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      set slew [scene_slew $pin $scene]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        lappend over [format "%s %.3f" [get_full_name $pin] $slew]
      }
    }
    if {[llength $unclocked]} {
      fail "$scene: [llength $unclocked] clock pins take no clock, first [lrange $unclocked 0 4]"
    }
    if {[llength $over]} {
      fail "$scene: [llength $over] clock pins over $slew_limit ns of slew, first [lrange $over 0 4]"
    }

    # Enable and test enable of every gate. Where scan_en is held, the test
    # enables are constant and must not be timed.
    set worst {}
    set untimed {}
    set unheld {}
    set negative {}
    set timed_tests 0
    foreach name $gates {
      set figures {}
      foreach {pin delay check} {GATE max setup GATE min hold SCE max setup SCE min hold} {
        set slack [worst_slack_at [get_pins $name/$pin] $scene $delay]
        lappend figures $slack
        if {$slack eq "none"} {
          if {$pin eq "GATE" || $mode ni $held} {
            lappend untimed "$name/$pin $check"
          }
          continue
        }
        if {$pin eq "SCE" && $mode in $held} {
          lappend unheld "$name/SCE $check"
        }
        if {$slack < 0} {
          lappend negative "$name/$pin $check $slack"
        }
        if {![dict exists $worst "$pin $check"] || $slack < [lindex [dict get $worst "$pin $check"] 0]} {
          dict set worst "$pin $check" [list $slack $name]
        }
      }
      if {[lindex $figures 2] ne "none" && [lindex $figures 3] ne "none"} {
        incr timed_tests
      }
      if {[info exists report]} {
        puts $report [join [list $scene $name [format %.4f [scene_slew [get_pins $name/CLK] $scene]] {*}$figures] \t]
      }
    }
    if {[llength $untimed]} {
      fail "$scene: [llength $untimed] gate checks are not timed, first [lrange $untimed 0 4]"
    }
    if {[llength $unheld]} {
      fail "$scene: [llength $unheld] test enable checks are timed though the mode holds scan_en, first [lrange $unheld 0 4]"
    }
    if {[llength $negative]} {
      fail "$scene: [llength $negative] gate checks have negative slack, first [lrange $negative 0 4]"
    }

    set summary [lmap key {{GATE setup} {GATE hold} {SCE setup} {SCE hold}} {
      expr {[dict exists $worst $key] ? [format "%s %.3f (%s)" $key {*}[dict get $worst $key]] : "$key none"}
    }]
    utl::report [format "Gates: %s, %d clock pins clocked, worst clock slew %.3f ns at %s; %s; %d test enables timed" \
      $scene [expr {[llength $clock_pins] - [llength $unclocked]}] $worst_slew $worst_pin [join $summary ", "] \
      $timed_tests]
  }
}

if {[info exists report]} {
  close $report
}
if {$failures > 0} {
  utl::report "Gates: $failures failures"
  exit 1
}
utl::report "Gates: every clock pin clocked within $slew_limit ns of slew, and every gate check met, in [dict keys $modes]"
