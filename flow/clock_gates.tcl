# CLOCK NETWORK
proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc clock_gates {} {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[is_clock_gate $inst] ? $inst : [continue]}}]
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Walks a clock net down through buffers, and through gates unless told to
# stop there, and returns the buffers, the gates and the register clock pins.
proc clock_fanout {net {through_gates 1}} {
  set buffers {}
  set gates {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend buffers $inst
      } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
        if {!$through_gates} {
          continue
        }
      } else {
        lappend sinks $iterm
        continue
      }
      set next [clock_output_net $inst]
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return [list $buffers $gates $sinks]
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc sink_centroid {sinks} {
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [iterm_center $iterm] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# GATE PLACEMENT
# Each gate goes to the centroid of the registers that it clocks, so that
# its subtree starts among them. The placer leaves a gate beside its enable
# logic, often 500 um away, because the gated clock net weighs little there.
# The tree builder may move a gate again, to the root of the subtree that it
# builds behind it, so the reports measure where the gates end up.
proc place_clock_gates {} {
  set block [ord::get_db_block]
  set moved 0
  set distance 0.0
  foreach gate [clock_gates] {
    lassign [clock_fanout [clock_output_net $gate] 0] buffers gates sinks
    if {[llength $sinks] == 0 || [llength $buffers] || [llength $gates]} {
      continue
    }
    lassign [sink_centroid $sinks] x y
    set box [$gate getBBox]
    set half_width [expr {([$box xMax] - [$box xMin]) / 2.0}]
    set half_height [expr {([$box yMax] - [$box yMin]) / 2.0}]
    set distance [expr {$distance + abs([$box xMin] + $half_width - $x) + abs([$box yMin] + $half_height - $y)}]
    $gate setLocation [expr {round($x - $half_width)}] [expr {round($y - $half_height)}]
    $gate setPlacementStatus PLACED
    incr moved
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::report [format "Gates: %d clock gates moved to their registers' centroid, by %.1f um on average" \
    $moved [expr {$moved ? $distance / $moved / $dbu : 0}]]
}

# REPORTS
# Worst slack of a set of pins in one scene, or "none" where no path ends
# there.
proc worst_slack_at {pins scene delay} {
  set paths [find_timing_paths -to $pins -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Mean of the early and late arrival of a rising edge at a pin, at the slow
# corner, with the name of its clock.
proc slow_rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}
  if {![regexp {\((\w+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> clock early late]} {
    return {}
  }
  return [list $clock [expr {($early + $late) / 2}]]
}

proc report_clock_gates {scenes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates [clock_gates]
  if {[llength $gates] == 0} {
    utl::report "Gates: none"
    return
  }

  # Per gate
  set below 0
  set below_capacitance 0.0
  set gated_sinks 0
  set largest_distance 0.0
  set total_distance 0.0
  set leaf_fanout 0
  set gated_arrivals {}
  foreach gate $gates {
    set net [clock_output_net $gate]
    lassign [clock_fanout $net 0] buffers inner_gates sinks
    if {![llength $sinks]} {
      error "Gates: [$gate getName] clocks no register"
    }
    incr below [llength $buffers]
    incr gated_sinks [llength $sinks]
    set capacitance [get_property [get_nets [$net getName]] capacitance]
    foreach buffer $buffers {
      set capacitance [expr {$capacitance + [get_property [get_nets [[clock_output_net $buffer] getName]] capacitance]}]
      set loads [llength [lmap iterm [[clock_output_net $buffer] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      set leaf_fanout [expr {max($leaf_fanout, $loads)}]
    }
    set below_capacitance [expr {$below_capacitance + $capacitance}]
    lassign [sink_centroid $sinks] x y
    set box [$gate getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
    set largest_distance [expr {max($largest_distance, $distance)}]
    set total_distance [expr {$total_distance + $distance}]
    lassign [slow_rise_arrival [get_pins [$gate getName]/CLK]] clock gate_arrival
    set arrivals {}
    foreach iterm $sinks {
      lassign [slow_rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] sink_clock arrival
      if {$sink_clock ne ""} {
        lappend arrivals $arrival
      }
    }
    if {$clock eq "clk"} {
      lappend gated_arrivals {*}$arrivals
    }
    if {$clock ne "" && [llength $arrivals]} {
      utl::report [format "Gate %s: %d registers on %s, %d buffers below, %.3f pF, %.1f um from their centroid, clock at %.3f ns, registers %.3f to %.3f ns" \
        [$gate getName] [llength $sinks] $clock [llength $buffers] $capacitance $distance $gate_arrival \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    } else {
      utl::report "Gate [$gate getName]: [llength $sinks] registers, no clock arrival"
    }
  }

  # Whole tree
  set above 0
  set above_capacitance 0.0
  foreach port {clk axi_clk} {
    set net [[$block findBTerm $port] getNet]
    lassign [clock_fanout $net 0] buffers inner_gates sinks
    set capacitance [get_property [get_nets [$net getName]] capacitance]
    foreach buffer $buffers {
      set capacitance [expr {$capacitance + [get_property [get_nets [[clock_output_net $buffer] getName]] capacitance]}]
    }
    utl::report [format "Gates: %s has %d buffers and %.3f pF above its gates, %d gates, %d registers ungated" \
      $port [llength $buffers] $capacitance [llength $inner_gates] [llength $sinks]]
    incr above [llength $buffers]
    set above_capacitance [expr {$above_capacitance + $capacitance}]
    if {$port eq "clk"} {
      set ungated_arrivals {}
      foreach iterm $sinks {
        lassign [slow_rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] sink_clock arrival
        if {$sink_clock eq "clk" && ![[[$iterm getInst] getMaster] isBlock]} {
          lappend ungated_arrivals $arrival
        }
      }
    }
  }
  utl::report [format "Gates: %d gates clock %d registers through %d buffers and %.3f pF below them; %d buffers and %.3f pF above" \
    [llength $gates] $gated_sinks $below $below_capacitance $above $above_capacitance]
  set registers [concat $ungated_arrivals $gated_arrivals]
  utl::report [format "Gates: clk at the registers at slow, ungated %.3f to %.3f ns (mean %.3f), gated %.3f to %.3f ns (mean %.3f), spread %.3f ns" \
    [tcl::mathfunc::min {*}$ungated_arrivals] [tcl::mathfunc::max {*}$ungated_arrivals] [expr {[tcl::mathop::+ {*}$ungated_arrivals] / [llength $ungated_arrivals]}] \
    [tcl::mathfunc::min {*}$gated_arrivals] [tcl::mathfunc::max {*}$gated_arrivals] [expr {[tcl::mathop::+ {*}$gated_arrivals] / [llength $gated_arrivals]}] \
    [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
  utl::report [format "Gates: largest fanout below a gate %d, gate to register centroid %.1f um on average, %.1f um at most" \
    $leaf_fanout [expr {$total_distance / [llength $gates]}] $largest_distance]

  # Gating checks
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *] -filter "name == GATE"]
  set tests [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *] -filter "name == SCE"]
  foreach scene $scenes {
    utl::report [format "Gates: gating check in %s, GATE setup %s hold %s ns, SCE setup %s hold %s ns" $scene \
      [worst_slack_at $enables $scene max] [worst_slack_at $enables $scene min] \
      [worst_slack_at $tests $scene max] [worst_slack_at $tests $scene min]]
  }
}
