proc scan_twin {master_name} {
  if {[regexp {^sg13g2_dfrbp(q?)_([12])$} $master_name -> q drive]} {
    return "sg13g2_sdfrbp${q}_${drive}"
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# FLOP SWAP
# The scan flop has the same D, CLK, RESET_B and Q pins plus SCD and SCE,
# so each flop is rebuilt in place with its connections and SCE on scan_en.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set master [$db findMaster $twin]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {$placed} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus PLACED
    }
    incr count
  }
  utl::report "Scan: $count flops replaced by scan flops"
  return $count
}

# CLOCK DOMAINS
# Walks back from a clock pin through buffers, inverters and clock gates
# to the port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage samples a port directly, so its D net
# has a port on it.
proc samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Orders flops along vertical stripes, up one stripe and down the next.
proc serpentine {flops stripe_width} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set stripe [expr {$x / $stripe_width}]
    set key [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# CHAIN STITCHING
proc stitch_scan_chains {chain_count stripe_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "Scan: no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
  }

  # Chains per clock: the split with the shortest longest chain, at least
  # one chain for each clock.
  set clocks [lsort [dict keys $domains]]
  if {[llength $clocks] != 2} {
    error "Scan: expected two clock domains, found $clocks"
  }
  lassign $clocks first second
  set first_count [llength [dict get $domains $first]]
  set second_count [llength [dict get $domains $second]]
  set best_length 0
  for {set k 1} {$k < $chain_count} {incr k} {
    set longest [expr {max(($first_count + $k - 1) / $k,
                           ($second_count + $chain_count - $k - 1) / ($chain_count - $k))}]
    if {$best_length == 0 || $longest < $best_length} {
      set best_length $longest
      set chains_of [dict create $first $k $second [expr {$chain_count - $k}]]
    }
  }

  set chain 0
  foreach clock $clocks {
    set ordered [serpentine [dict get $domains $clock] [expr {int($stripe_um * $dbu)}]]
    set pieces [dict get $chains_of $clock]
    set total [llength $ordered]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set from [expr {$piece * $total / $pieces}]
      set to [expr {($piece + 1) * $total / $pieces - 1}]
      set flops [lrange $ordered $from $to]

      # never end on a synchronizer's first stage
      set last [expr {[llength $flops] - 1}]
      while {$last > 0 && [samples_port [lindex $flops $last]]} {
        incr last -1
      }
      if {$last != [llength $flops] - 1} {
        set moved [lindex $flops end]
        set flops [lreplace $flops end end [lindex $flops $last]]
        set flops [lreplace $flops $last $last $moved]
      }

      set previous [port_net "scan_in\[$chain\]"]
      foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
          $q connect $previous
        }
      }

      # The RTL ties scan_out low until stitching. The tie, and the buffers
      # that synthesis put behind it, go once they drive nothing else.
      set out [$block findBTerm "scan_out\[$chain\]"]
      set old [$out getNet]
      $out disconnect
      while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
        set driver [driver_of $old]
        set upstream "NULL"
        if {$driver ne ""} {
          set inst [$driver getInst]
          if {![regexp {^sg13g2_(tie|buf|inv)} [[$inst getMaster] getName]]} {
            break
          }
          set input [$inst findITerm A]
          if {$input ne "NULL"} {
            set upstream [$input getNet]
          }
          odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old
        set old $upstream
      }
      $out connect $previous
      utl::report "Scan: chain $chain on $clock, [llength $flops] flops"
      incr chain
    }
  }
}
