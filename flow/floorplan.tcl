source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clock_gates.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist

# DIE
# The outline is frozen with the RTL: the die, the core margin and the
# keep-out are fixed figures, derived in the specification, so that a new
# netlist never moves the die, the pins or the grid's feed points.
set die_width $::env(FP_DIE_WIDTH)
set die_height $::env(FP_DIE_HEIGHT)
set margin $::env(FP_CORE_MARGIN)
set spine $::env(FP_SPINE_HEIGHT)
set site_width 0.48
set row_height 3.78
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round(($die_width - 2 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
if {abs($core_height + 2 * $margin - $die_height) > 0.005 || abs($core_width + 2 * $margin - $die_width) > 0.005} {
  error "Floorplan: the die of $die_width x $die_height um is no whole number of rows and sites inside the margin"
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# The rows snap the core to the site grid, so its edges are read back.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# TRACKS
# Signal tracks follow the cells' grid: 0.48 um across, 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# MACROS
# Banks 0 to 4 fill the south row west to east, flipped so that their pins
# face the spine. Banks 5 to 9 hang from the keep-out with their pins down.
# Each row has one wide gap east of its third macro, and the other
# channels share what is left of the width.
set row_gap $::env(FP_ROW_GAP)
set channel [expr {($core_width - 5 * $sram_width - $row_gap) / 3}]
if {$channel < 5.0} {
  error "Floorplan: a row gap of $row_gap um leaves channels of $channel um between macros"
}
if {[info exists ::env(FP_CHANNEL)] && $::env(FP_CHANNEL) ne "" && abs($channel - $::env(FP_CHANNEL)) > 0.5} {
  error "Floorplan: the die's width leaves channels of $channel um, not $::env(FP_CHANNEL) um"
}
set south_y $core_y0
set north_top [snap [expr {$south_y + 2 * $sram_height + $spine}] 0.42]
set north_y [expr {$north_top - $sram_height}]

set column_x {}
set x $core_x0
for {set column 0} {$column < 5} {incr column} {
  lappend column_x [snap $x $site_width]
  set x [expr {$x + $sram_width + ($column == 2 ? $row_gap : $channel)}]
}
lset column_x 4 [expr {$core_x1 - $sram_width}]

set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "Floorplan: no bank index in [$inst getName]"
  }
  set column [expr {$bank % 5}]
  if {$bank < 5} {
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $south_y] -orientation MX -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $north_y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
  incr banks
}
if {$banks != 10} {
  error "Floorplan: found $banks of the ten memories"
}

# KEEP-OUT
# The chip's PLL takes the northeast corner from the die edge down to the
# north row. Nothing of ours goes there: no cells, no signal or supply wire.
# A derivative without a keep-out has its north row at the core's top edge.
set keepout_width $::env(FP_KEEPOUT_WIDTH)
if {$keepout_width > 0} {
  set keepout_height [expr {$die_height - $north_top}]
  if {abs($keepout_height - $::env(FP_KEEPOUT_HEIGHT)) > 0.005} {
    error "Floorplan: the north row leaves a keep-out $keepout_height um high, not $::env(FP_KEEPOUT_HEIGHT) um"
  }
  set keepout [list [expr {$die_width - $keepout_width}] $north_top $die_width $die_height]
  create_blockage -region [list [lindex $keepout 0] $north_top $core_x1 $core_y1]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      {*}[lmap value $keepout {expr {round($value * $dbu)}}]
  }

  # The grid's straps end with their vias at an obstruction's edge, so the
  # top layers get a second one 5 um wider to keep the straps clear.
  set strap_clearance 5.0
  foreach layer {TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {round(([lindex $keepout 0] - $strap_clearance) * $dbu)}] \
      [expr {round(([lindex $keepout 1] - $strap_clearance) * $dbu)}] \
      [expr {round([lindex $keepout 2] * $dbu)}] [expr {round([lindex $keepout 3] * $dbu)}]
  }
} elseif {abs($north_top - $core_y1) > 0.005} {
  error "Floorplan: with no keep-out the north row must end at the core's top edge, not [expr {$core_y1 - $north_top}] um below it"
}

# CHANNELS
# The placer is kept out of the channels between macros, so that their
# mouths stay free for the wires that pass through.
set halo $::env(FP_MACRO_HALO)
foreach y [list $south_y $north_y] {
  for {set column 0} {$column < 4} {incr column} {
    set left [expr {[lindex $column_x $column] + $sram_width}]
    set right [lindex $column_x [expr {$column + 1}]]
    create_blockage -region [list $left $y $right [expr {$y + $sram_height}]] -soft
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

if {$keepout_width > 0} {
  # Rows that reach into the keep-out end at its west edge, so that no cell
  # can be legalized across it.
  set keepout_x0 [expr {round([lindex $keepout 0] * $dbu)}]
  set keepout_y0 [expr {round([lindex $keepout 1] * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set sites [expr {($keepout_x0 - $x0) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $sites [$site getWidth]
    }
  }

  # NORTH BAND
  # The register file takes the part of the north band between the north
  # gap and the keep-out. The rest is closed, because the placer otherwise
  # pushes bank cells across the north macros into the rows behind them.
  set gap_x0 [expr {[lindex $column_x 2] + $sram_width + $halo}]
  set gap_x1 [expr {[lindex $column_x 3] - $halo}]
  set register_x0 [expr {max($core_x0, $gap_x0 - $::env(FP_REGISTER_WIDTH))}]
  create_blockage -region [list $core_x0 $north_top $register_x0 $core_y1]
}

# PINS
# Every signal pin keeps the layer, size and place that release 1.1.1 gave it,
# so that the chip takes each later layout with the same abstract. They come
# from that release's abstract table. It was laid out with the links on the
# west and east edges of the spine, the pixel stream and test ports in the
# south gap, and the register ports over the north gap, west of the clocks and
# resets beside the keep-out, so that the nets between the register file and
# the spine take the gap and not the narrow channels.
set signal_pins [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set placed {}
set pin_table [open $::env(FP_PIN_TABLE)]
while {[gets $pin_table line] >= 0} {
  if {![regexp {^def shape (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) N (-?\d+) (-?\d+)$} $line \
        -> name layer x0 y0 x1 y1 x y] || $name ni $signal_pins} {
    continue
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
  lappend placed $name
}
close $pin_table
if {[lsort $placed] ne [lsort $signal_pins]} {
  error "Floorplan: the pin table places [llength $placed] of the [llength $signal_pins] signal pins"
}

# SCAN FLOPS
replace_scan_flops

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl

# REPORT
set cells 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
utl::report [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
if {$keepout_width > 0} {
  set keepout_in_core [expr {($core_x1 - [lindex $keepout 0]) * ($core_y1 - $north_top)}]
  utl::report [format "Floorplan: keep-out %.2f x %.2f um at (%.2f %.2f), %.2f %% of the die" \
    $keepout_width $keepout_height [lindex $keepout 0] $north_top [expr {100 * $keepout_width * $keepout_height / ($die_width * $die_height)}]]
} else {
  set keepout_in_core 0.0
  utl::report "Floorplan: no keep-out"
}
set free_core [expr {$core_width * $core_height - $keepout_in_core}]
utl::report [format "Floorplan: spine %.2f um, row gap %.2f um, channels %.2f um" \
  [expr {$north_y - $south_y - $sram_height}] $row_gap $channel]
utl::report [format "Floorplan: cells %.0f um2, macros %.0f um2, utilization %.2f %%" \
  $cells $macro_area [expr {100 * ($cells + $macro_area) / $free_core}]]

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
