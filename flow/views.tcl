set source_db $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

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

read_db $source_db
set block [ord::get_db_block]
utl::report "Views: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# ABSTRACT AND NETLISTS
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $views/dsib.lef
  write_verilog $views/dsib.v
  write_verilog -include_pwr_gnd $views/dsib_pg.v

  # PARASITICS
  # The flow's set_layer_rc left the estimate's via resistance in the
  # database (2 ohm a cut on Via1), so every cut layer takes the technology
  # LEF's value again before extraction.
  set tech [ord::get_db_tech]
  set layer NULL
  set lef [open $::env(TECH_LEF)]
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^END\s} $line]} {
      set layer NULL
    } elseif {$layer ne "NULL" && [$layer getType] eq "CUT"
              && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
      utl::report "Views: [$layer getName] at $ohms ohm a cut"
    }
  }
  close $lef

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/dsib_typ.spef
}

# TIMING MODEL
# The model's SDC has no driving cell or load, since the chip's own drivers
# and wires take their place.
if {$step eq "model"} {
  set corner $::env(VIEWS_CORNER)
  set ::clock_tree_built 1
  read_spef $views/dsib_$corner.spef
  read_sdc $views/func_model.sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name dsib_$corner $views/dsib_$corner.lib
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
  read_sdc [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
  set_propagated_clock [all_clocks]
  write_sdc $views/$mode.sdc
}
