# CLOCK LEAVES BESIDE THE CHANGE'S FLOPS
# For each named flop, the leaf that clocks it and every leaf of the same
# clock within reach, with its sinks against the fanout limit of 8.
read_db $::env(CLOCK_LEAVES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set reach 150.0

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Leaves: clock nets whose driver is a tree cell and whose loads include a register clock pin
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
}
utl::report "Leaves: [llength $leaves] clock leaf nets"

set full 0
foreach net $leaves {
  if {[sinks $net] >= $fanout_limit} {
    incr full
  }
}
utl::report "Leaves: $full of them drive $fanout_limit sinks"

foreach name $::env(CLOCK_LEAVES_FLOPS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Leaves: no instance $name"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [centre $inst] x y
  utl::report [format "Site %s at (%.1f %.1f): leaf %s with %d sinks" $name $x $y [$clock_net getName] [sinks $clock_net]]
  set room {}
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance <= $reach} {
      lappend room [list $distance [$net getName] [sinks $net]]
    }
  }
  foreach entry [lsort -real -index 0 $room] {
    lassign $entry distance net_name count
    utl::report [format "  leaf %-40s %6.1f um away, %d sinks, room for %d" $net_name $distance $count [expr {$fanout_limit - $count}]]
  }
}
