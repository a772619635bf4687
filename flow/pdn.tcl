# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 lines stay at 5 um or less, and the ring keeps 5 um between
# its wires, so no wide line runs closer than 5 um to a neighbour.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 5.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Spine straps on Metal5 are centred between two rails (the offset counts
# to the strap centre), so they join the rails only through TopMetal1 and
# add no stacked vias on Metal2 to Metal4.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch [expr {40 * 3.78}] -spacing [expr {2 * 3.78 - 2.0}] \
  -offset [expr {3.78 / 2}] -extend_to_core_ring
# Each rail meets a TopMetal1 strap of its own net every 50 um, since the
# drop along the thin Metal1 rails is most of the total.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 100.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MEMORY GRID
# The memories' supply pins run upright on Metal4, VDD! in a band along
# the pin edge and VDDARRAY! above it. Metal5 straps every 10 um cross
# both bands in each orientation and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_2048x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# FEED PINS
# The grid is fed only at the west and east sides of the ring, where the
# chip's supply arrives.
proc ring_feed_pins {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set west ""
  set east ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer || [$wire getDY] < [$wire getDX]} {
        continue
      }
      if {$west eq "" || [$wire xMin] < [$west xMin]} {
        set west $wire
      }
      if {$east eq "" || [$wire xMax] > [$east xMax]} {
        set east $wire
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set dbu [$block getDbUnitsPerMicron]
  foreach wire [list $west $east] {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
    $pin setPlacementStatus FIRM
    utl::report [format "Power: %s feed on TopMetal1 %.2f %.2f %.2f %.2f" $net_name \
      [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
      [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
  }
}

ring_feed_pins VDD
ring_feed_pins VSS
check_power_grid -net VDD
check_power_grid -net VSS
