set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

# PARASITICS
# The typical SPEF is extracted as the sign-off extracts its own, by
# OpenROAD's extractor from the finished DEF read with the platform's LEFs.
# Every cut then has the technology LEF's resistance, and the SPEF equals the
# sign-off's. The layout tool's own extractor gave 2% more wire capacitance on
# the same layout.
if {$step eq "parasitics"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(VIEWS_SOURCE_DEF)
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      puts "Views: [$layer getName] at [$layer getResistance] ohm a cut"
    }
  }
  define_process_corner -ext_model_index 0 typ
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/dsib_typ.spef
  exit
}

# CORNERS
# A timing model is written with its own corner alone, since with the slow
# corner loaded as well the fast model took the slow minimum period.
if {$step eq "model"} {
  set corners [list $::env(VIEWS_CORNER)]
} else {
  set corners {slow typ fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(VIEWS_SOURCE)
set block [ord::get_db_block]
utl::report "Views: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# ABSTRACT AND NETLISTS
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $views/dsib.lef
  write_verilog $views/dsib.v
  write_verilog -include_pwr_gnd $views/dsib_pg.v
}

# KEEP-OUT IN THE ABSTRACT
# The abstract writer obstructs the whole outline on every layer in use, the
# PLL keep-out too. Each of those layers is cut back to the L-shape of the
# die less the keep-out, and the same L goes on the OVERLAP layer, so that
# the chip may place its PLL over the block's rectangle in the keep-out and
# nowhere else.
proc lef_microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

if {$step eq "layout"} {
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "Views: the die does not start at the origin"
  }
  set keepout_x [expr {[$die xMax] - round($::env(FP_KEEPOUT_WIDTH) * $dbu)}]
  set keepout_y [expr {[$die yMax] - round($::env(FP_KEEPOUT_HEIGHT) * $dbu)}]
  set l_shape [list \
    [list 0 0 [$die xMax] $keepout_y] \
    [list 0 $keepout_y $keepout_x [$die yMax]]]
  if {$keepout_x == [$die xMax] || $keepout_y == [$die yMax]} {
    set l_shape [list [list 0 0 [$die xMax] [$die yMax]]]
  }

  set handle [open $views/dsib.lef]
  set lines [split [read $handle] \n]
  close $handle
  set obs_start [lsearch -regexp $lines {^\s*OBS\s*$}]
  if {$obs_start < 0} {
    error "Views: dsib.lef has no OBS section"
  }
  set obs_end [lsearch -regexp -start $obs_start $lines {^\s*END\s*$}]
  if {$obs_end < 0} {
    error "Views: the OBS section of dsib.lef has no END"
  }

  set layers {}
  foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend layers $layer
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      if {$rect ne [list 0 0 [$die xMax] [$die yMax]]} {
        error "Views: the writer's obstruction on [lindex $layers end] is not the whole outline: $line"
      }
    } elseif {[string trim $line] ne ""} {
      error "Views: unexpected line in the OBS section of dsib.lef: $line"
    }
  }

  set obstructions [list [lindex $lines $obs_start]]
  foreach layer [concat $layers OVERLAP] {
    lappend obstructions "    LAYER $layer ;"
    foreach rect $l_shape {
      lappend obstructions "      RECT [join [lmap value $rect {lef_microns $value}]] ;"
    }
  }
  set lines [lreplace $lines $obs_start [expr {$obs_end - 1}] {*}$obstructions]
  set handle [open $views/dsib.lef w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  if {[llength $l_shape] == 1} {
    utl::report "Views: obstructions on [join $layers {, }] and the OVERLAP shape over the whole die, which has no keep-out"
  } else {
    utl::report "Views: obstructions on [join $layers {, }] and the OVERLAP shape cut to the die less the keep-out\
      at ([lef_microns $keepout_x] [lef_microns $keepout_y])"
  }
}

# TIMING MODEL
# The model's SDC has no driving cell or load, since the chip's own drivers
# and wires take their place. The functional models keep the names of the
# first release, and the other modes' names carry the mode.
if {$step eq "model"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set ::clock_tree_built 1
  read_spef $views/dsib_$corner.spef
  read_sdc $views/${mode}_model.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  if {$mode eq "func"} {
    set library dsib_$corner
  } else {
    set library dsib_${mode}_$corner
  }
  write_timing_model -library_name $library $views/$library.lib
}

# CONSTRAINTS
# The mode's SDC is read on the extracted layout at all three corners, so
# that each port delay is written against the register clock pin that lies
# nearest the mean arrival at every corner.
if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  set ::clock_tree_built 1
  foreach corner $corners {
    read_spef -corner $corner $views/dsib_$corner.spef
  }
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $views/$mode.sdc
}
