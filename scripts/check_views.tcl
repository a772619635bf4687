set views $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK)
set corners {slow typ fast}
set failures 0

proc fail {text} {
  incr ::failures
  utl::report "FAIL  $text"
}

# KIT VIEWS
read_lef $::env(TECH_LEF)
if {$check eq "abstract"} {
  read_lef $views/dsib.lef
} else {
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# ABSTRACT AGAINST THE TIMING MODELS
# Every signal pin of the LEF must be a pin of every mode's and corner's
# model, with the same direction, and the model may have no other pin.
if {$check eq "abstract"} {
  set master [[ord::get_db] findMaster dsib]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "the LEF has no block named dsib"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  utl::report "Check: LEF block dsib [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
    [dict size $lef_pins] signal pins"

  # The chip's floorplan keeps the PLL out of the block by its OVERLAP shape
  set obstruction_layers {}
  foreach obstruction [$master getObstructions] {
    dict incr obstruction_layers [[$obstruction getTechLayer] getName]
  }
  if {![dict exists $obstruction_layers OVERLAP]} {
    fail "the LEF gives the block no OVERLAP shape"
  }
  utl::report "Check: LEF obstructions on [join [lsort [dict keys $obstruction_layers]] {, }]"

  foreach model $::env(VIEWS_MODELS) {
    read_liberty $views/$model.lib
    set cell [get_lib_cells -quiet $model/dsib]
    if {$cell eq ""} {
      fail "$model.lib has no cell dsib"
      continue
    }
    set lib_pins {}
    foreach port [get_lib_pins -of_objects $cell] {
      dict set lib_pins [get_name $port] [get_property $port direction]
    }
    foreach name [dict keys $lef_pins] {
      if {![dict exists $lib_pins $name]} {
        fail "pin $name of the LEF is not in $model.lib"
      } elseif {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
        fail "pin $name is [dict get $lef_pins $name] in the LEF and [dict get $lib_pins $name] in $model.lib"
      }
    }
    foreach name [dict keys $lib_pins] {
      if {![dict exists $lef_pins $name]} {
        fail "pin $name of $model.lib is not in the LEF"
      }
    }
    utl::report "Check: $model.lib cell dsib, [dict size $lib_pins] pins"
  }
}

# NETLIST, PARASITICS AND CONSTRAINTS
# Any other check is a mode, read with its own SDC. The check timing reads
# the mode named in VIEWS_MODE for its slacks alone.
if {$check ni {abstract supplies}} {
  set mode [expr {$check eq "timing" ? $::env(VIEWS_MODE) : $check}]
  read_verilog $views/dsib.v
  link_design dsib
  set block [ord::get_db_block]
  utl::report "Check: dsib.v linked, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
}

if {$check ni {abstract supplies timing}} {
  foreach corner $corners {
    read_spef -corner $corner $views/dsib_$corner.spef
  }
  # The extraction writes no net for an input that no cell reads, nor for the
  # open output of a spare cell, so only those may stand without parasitics.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unwired 0
  set open_spares 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [string match spare_* [get_full_name [get_cells -of_objects $pin]]]
        && [get_property $pin direction] eq "output"} {
      # an open pin has no net: the search gives an empty list or NULL
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 1} {
        incr open_spares
        incr unwired
        continue
      }
    }
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "input"
        || [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] > 0} {
      fail "$name drives a net without parasitics"
    }
    incr unwired
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated != $unwired
      || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    fail "some nets have no parasitics or only some"
  }
  utl::report "Check: parasitics on every driven net, none on [expr {$unwired - $open_spares}] inputs that no cell reads and $open_spares open spare outputs"

  # The corners' SPEF files differ from the typical one in their capacitance
  # unit alone, so every wired net must load its driver less from slow to fast.
  set scenes [lmap corner $corners {sta::find_scene $corner}]
  set wired 0
  set out_of_order {}
  foreach net [get_nets *] {
    lassign [lmap scene $scenes {sta::Net_wire_capacitance $net $scene max}] slow typ fast
    if {$typ == 0.0} {
      continue
    }
    incr wired
    if {!($slow > $typ && $typ > $fast && $fast > 0.0)} {
      lappend out_of_order [get_full_name $net]
    }
  }
  utl::report "Check: $wired wired nets, [llength $out_of_order] without slow, typical and fast loads in order"
  if {$wired == 0 || [llength $out_of_order] > 0} {
    fail "wire loads out of order on [lrange $out_of_order 0 4]"
  }
}

# The SPEF is read after the SDC, as the sign-off reads it. Once the checks
# above have built each net's reduced load model, the SDC's set_load and
# set_driving_cell no longer reach it (11 ps of shift setup in OpenROAD).
if {$check ni {abstract supplies}} {
  read_sdc $views/$mode.sdc
  foreach corner $corners {
    read_spef -corner $corner $views/dsib_$corner.spef
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  utl::report "Check: $mode.sdc read, clocks $clocks"
  if {$clocks ne {axi_clk clk}} {
    fail "$mode.sdc has clocks $clocks, not axi_clk and clk"
  }
  # The layout itself leaves two kinds of finding, and only these may stand:
  # axi_clk is divided outside the block, so its generated clock has no path
  # from clk (the layout tool's message is named in VIEWS_KNOWN_FINDING),
  # and inputs that no cell reads end untimed.
  with_output_to_variable setup_report {check_setup -verbose}
  set heading ""
  set unread 0
  foreach line [split $setup_report \n] {
    if {[string trim $line] eq "" || [string match $::env(VIEWS_KNOWN_FINDING) $line]} {
      continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name] && [string match {*unconstrained endpoints*} $heading]} {
      set port [get_ports -quiet $name]
      if {$port eq "" || [get_property $port direction] ne "input"
          || [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] > 0} {
        fail "check_setup: $name is an unconstrained endpoint"
      }
      incr unread
    } elseif {[string match {Warning: *unconstrained endpoints*} $line]} {
      set heading $line
    } else {
      fail "check_setup: $heading $line"
    }
  }
  utl::report "Check: check_setup finds $unread inputs that no cell reads, and no other gap"
  foreach corner $corners {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    utl::report [format "Check: %s %s worst setup slack %.3f ns, hold %.3f ns" \
      [expr {$check eq "timing" ? "timing of $mode" : $mode}] $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  }
}

# NETLIST WITH SUPPLIES
# Every supply pin of every cell and macro must be on a net.
if {$check eq "supplies"} {
  read_verilog $views/dsib_pg.v
  link_design dsib
  set block [ord::get_db_block]
  set pins 0
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        incr pins
        if {[$iterm getNet] eq "NULL"} {
          incr open_pins
        }
      }
    }
  }
  utl::report "Check: dsib_pg.v linked, [llength [$block getInsts]] instances, $pins supply pins, $open_pins open"
  if {$pins == 0 || $open_pins > 0} {
    fail "$open_pins of $pins supply pins are open"
  }
  foreach name {VDD VSS} {
    if {[$block findBTerm $name] eq "NULL"} {
      fail "dsib_pg.v has no port $name"
    }
  }
}

if {$failures > 0} {
  error "$failures view checks failed"
}
utl::report "Check: $check views read back"
