# SPARE CELLS
# Islands of spare cells let a later change be made in metal alone. Each
# island stands at the centroid of the placed cells of the unit that a
# late change is most likely to touch: each bank's arbiter and guard
# compare, the scan-out, the register file, each link receiver and each
# window generator. Sourced by the placement stage after detailed
# placement, so that the clock tree, repair and routing work around them.
#
# An island holds the kit's smallest drives: inverters, 2-input NAND and
# NOR, an AND-OR-invert, a 2:1 mux, buffers and an XOR, 18 cells with 32
# inputs. Every input is held low by a tie-low cell of the island's own,
# and every output is left open. No flop is spare: a flop needs a clock
# leaf and a place in a scan chain, which a metal change cannot give it.
#
# The Liberty's default_max_fanout of 8 holds for the tie-low output as for
# any other, and the sign-off's electrical check judges it, so one tie cell
# for the 32 inputs would break it fourfold. Each island therefore has four
# tie cells of eight inputs each, the fewest that keep to the limit; their
# load of eight inputs stays far below the 0.3 pF default_max_capacitance.
# A metal change only takes inputs off a tie, so the limit then holds too.

set spare_mix {
  sg13g2_inv_1    inv    5
  sg13g2_nand2_1  nand2  4
  sg13g2_nor2_1   nor2   3
  sg13g2_a21oi_1  a21oi  2
  sg13g2_mux2_1   mux2   1
  sg13g2_buf_1    buf    2
  sg13g2_xor2_1   xor2   1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

# Units by the names of their placed cells, with the brackets' escapes
# taken out. Synthesis names each register after its RTL signal and keeps
# the guard compare as a level of its own, so the queries find each unit's
# registers, clock gates and guard cells; its unnamed gates lie among them.
set spare_units {}
for {set bank 0} {$bank < 10} {incr bank} {
  lappend spare_units bank$bank "^g_bank\\\[$bank\\\]\\.u_bank\\.u_(arbiter\\.|guard/)"
}
lappend spare_units \
  scan   {^u_scan\.} \
  regs   {^u_regs\.} \
  link_a {^u_link_a\.} \
  link_b {^u_link_b\.} \
  win_a  {^u_win_a\.} \
  win_b  {^u_win_b\.}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# CENTROIDS
# A derivative may set SPARE_CENTROID to flops, so that an island stands
# among the unit's registers, which a change mostly reaches, rather than at
# the middle of all its gates.
set spare_flops_only [expr {[info exists ::env(SPARE_CENTROID)] && $::env(SPARE_CENTROID) eq "flops"}]
set spare_flop_pattern {^sg13g2_s?dfrbpq?_[0-9]$}
set spare_sums [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock]} {
    continue
  }
  if {$spare_flops_only && ![regexp $spare_flop_pattern [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit pattern} $spare_units {
    if {[regexp $pattern $name]} {
      lassign [spare_centre $inst] x y
      lassign [expr {[dict exists $spare_sums $unit] ? [dict get $spare_sums $unit] : "0 0 0"}] sx sy count
      dict set spare_sums $unit [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
      break
    }
  }
}
set spare_centroids [dict create]
foreach {unit pattern} $spare_units {
  if {![dict exists $spare_sums $unit]} {
    error "Spares: no placed cell matches $pattern for the $unit island"
  }
  lassign [dict get $spare_sums $unit] sx sy count
  dict set spare_centroids $unit [list [expr {$sx / $count}] [expr {$sy / $count}] $count]
}

# REACH ISLANDS
# With SPARE_REACH_UM set, further islands go where flip-flops lie beyond
# that Manhattan distance of every unit island. Flops are counted in 50 um
# bins, and each new island takes the bin centre that covers the most flops
# still out of reach. The plan keeps part of the reach in hand, a tenth
# unless SPARE_REACH_PLAN gives the share that it plans with: a flop lies up
# to 50 um (Manhattan) from its bin's centre, and legalisation and repair
# move the flops later.
set spare_reach_units {}
if {[info exists ::env(SPARE_REACH_UM)] && $::env(SPARE_REACH_UM) ne "" && $::env(SPARE_REACH_UM) > 0} {
  set bin [expr {50.0 * $dbu}]
  set plan_share 0.9
  if {[info exists ::env(SPARE_REACH_PLAN)] && $::env(SPARE_REACH_PLAN) ne ""} {
    set plan_share $::env(SPARE_REACH_PLAN)
  }
  set plan_reach [expr {$plan_share * $::env(SPARE_REACH_UM) * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![regexp $spare_flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    lassign [spare_centre $inst] x y
    set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
    dict incr bins $key
  }
  set centres [lmap {unit pattern} $spare_units {lrange [dict get $spare_centroids $unit] 0 1}]
  proc spare_uncovered {bins centres bin reach} {
    set open [dict create]
    dict for {key count} $bins {
      lassign $key bx by
      set x [expr {($bx + 0.5) * $bin}]
      set y [expr {($by + 0.5) * $bin}]
      set covered 0
      foreach centre $centres {
        if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        dict set open $key $count
      }
    }
    return $open
  }
  set open [spare_uncovered $bins $centres $bin $plan_reach]
  set reach_count 0
  while {[dict size $open] > 0} {
    set best ""
    set best_count -1
    dict for {candidate -} $open {
      lassign $candidate cx cy
      set count 0
      dict for {key flops} $open {
        if {abs([lindex $key 0] - $cx) + abs([lindex $key 1] - $cy) <= $plan_reach / $bin} {
          incr count $flops
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    set centre [list [expr {([lindex $best 0] + 0.5) * $bin}] [expr {([lindex $best 1] + 0.5) * $bin}]]
    lappend centres $centre
    set unit reach$reach_count
    lappend spare_reach_units $unit {}
    dict set spare_centroids $unit [list {*}$centre $best_count]
    incr reach_count
    set open [spare_uncovered $open [list $centre] $bin $plan_reach]
  }
  utl::report "Spares: $reach_count reach islands bring every flip-flop within [expr {$plan_reach / $dbu}] um of an island"
}
set spare_units [concat $spare_units $spare_reach_units]

# ISLANDS
# The cells are made in rows of about 20 um around the centroid, and each
# input is joined to the island's ties in turn, eight to a tie.
set spare_cells {}
set spare_nets {}
set island_width [expr {20.0 * $dbu}]
foreach {unit pattern} $spare_units {
  lassign [dict get $spare_centroids $unit] cx cy
  set masters {}
  foreach {master kind count} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      lappend masters [list $master ${kind}_$n]
    }
  }
  set inputs 0
  foreach entry $masters {
    set master [$db findMaster [lindex $entry 0]]
    if {$master eq "NULL"} {
      error "Spares: no master [lindex $entry 0]"
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set n 0} {$n < $ties} {incr n} {
    lappend masters [list $spare_tie tielo_$n]
  }

  set island {}
  set x [expr {$cx - $island_width / 2}]
  set y [expr {$cy - $site_height}]
  foreach entry $masters {
    lassign $entry master_name label
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${unit}_$label]
    if {$inst eq "NULL"} {
      error "Spares: cannot make spare_${unit}_$label"
    }
    if {$x + [$master getWidth] > $cx + $island_width / 2} {
      set x [expr {$cx - $island_width / 2}]
      set y [expr {$y + $site_height}]
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    lappend island $inst
  }

  set tie_nets {}
  foreach inst $island {
    if {[[$inst getMaster] getName] eq $spare_tie} {
      set net [odb::dbNet_create $block [string map {tielo tie} [$inst getName]]]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
    }
  }
  set pin_count 0
  foreach inst $island {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $tie_nets [expr {$pin_count / $spare_tie_fanout}]]
        incr pin_count
      }
    }
  }
  lappend spare_cells {*}$island
  lappend spare_nets {*}$tie_nets
}

# LEGALISATION
# Every other cell is held while the detailed placer moves the spares to
# the free sites nearest their places, so that no placed cell moves.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# FIXED AND UNTOUCHED
# The placement status keeps the clock tree's and the change's
# legalisation and every later detailed placement from moving them, and
# dont-touch keeps repair, buffer removal and resizing off the cells and
# their tie nets.
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
global_connect

# REPORT
set spare_area 0.0
foreach {unit pattern} $spare_units {
  lassign [dict get $spare_centroids $unit] cx cy count
  set farthest 0.0
  set cells 0
  foreach inst $spare_cells {
    if {![string match spare_${unit}_* [$inst getName]]} {
      continue
    }
    lassign [spare_centre $inst] x y
    set farthest [expr {max($farthest, hypot($x - $cx, $y - $cy))}]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
  utl::report [format "Spares: %-6s island of %d cells, farthest %.1f um from %s (%.1f %.1f)%s" \
    $unit $cells [expr {$farthest / $dbu}] [expr {$pattern eq {} ? "its centre" : "the centroid"}] \
    [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {$pattern eq {} ? ", covering $count flip-flops" : " of the unit's $count [expr {$spare_flops_only ? {flip-flops} : {cells}}]"}]]
}
utl::report [format "Spares: %d cells in %d islands, %.1f um2" [llength $spare_cells] [expr {[llength $spare_units] / 2}] $spare_area]
check_placement -verbose
