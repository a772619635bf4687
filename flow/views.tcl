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
