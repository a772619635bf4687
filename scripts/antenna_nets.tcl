read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)

# OpenROAD's antenna check, which the sign-off runs, fails some nets that the
# layout tool's own check passes. Each violated pin of its report is listed
# as the net, the instance and the pin for the repair stage.
check_antennas -verbose -report_file $::env(ANTENNA_REPORT)
set report [open $::env(ANTENNA_REPORT)]
set found {}
set net ""
set pin ""
while {[gets $report line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst pin_name]} {
    set pin [list $inst $pin_name]
  } elseif {[string match *VIOLATED* $line]} {
    if {$net eq "" || $pin eq ""} {
      error "Antenna: a violation with no net or pin before it: $line"
    }
    set entry [list $net {*}$pin]
    if {$entry ni $found} {
      lappend found $entry
    }
  }
}
close $report
set handle [open $::env(ANTENNA_NETS) w]
foreach entry $found {
  puts $handle [join $entry " "]
}
close $handle
puts "Antenna: [llength $found] violated pins on [llength [lsort -unique [lmap entry $found {lindex $entry 0}]]] nets"
