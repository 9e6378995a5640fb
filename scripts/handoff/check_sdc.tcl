# The hand-off SDC read by OpenSTA alone must give the flow's own worst slacks, one mode and corner a run
source [file join [file dirname [info script]] sta_setup.tcl]

# Written numbers keep three decimals, so anything beyond rounding is a fault.
set tolerance_ps 0.1

require_file $::env(HANDOFF_SDC) "hand-off SDC"
require_file $::env(HANDOFF_FLOW) "record of the flow's slacks"
load_layout $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# the flow's figures, from the run that measured the arrivals
set flow {}
set handle [open $::env(HANDOFF_FLOW)]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} {
    dict set flow {*}$line
  }
}
close $handle
if {[dict get $flow corner] ne $corner} {
  error "check sdc: $::env(HANDOFF_FLOW) was measured at [dict get $flow corner], not $corner"
}

set own [dict create \
  setup_wns [ps [sta::worst_slack_cmd max]] \
  setup_tns [ps [sta::total_negative_slack_cmd max]] \
  hold_wns [ps [sta::worst_slack_cmd min]] \
  hold_tns [ps [sta::total_negative_slack_cmd min]]]

puts "hand-off SDC: $::env(HANDOFF_SDC)"
puts "flow figures: $::env(HANDOFF_FLOW)"
puts [format "%-10s %12s %12s %10s" figure "flow (ps)" "hand-off" difference]
set failures 0
dict for {figure value} $own {
  if {![dict exists $flow $figure]} {
    puts "FAIL check sdc: the flow's record has no $figure"
    incr failures
    continue
  }
  set difference [expr {$value - [dict get $flow $figure]}]
  puts [format "%-10s %12.3f %12.3f %+10.3f" $figure [dict get $flow $figure] $value $difference]
  if {abs($difference) > $tolerance_ps} {
    puts [format "FAIL check sdc: %s is %.3f ps with the hand-off SDC and %.3f ps in the flow, %.1f ps apart at most" \
      $figure $value [dict get $flow $figure] $tolerance_ps]
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts "check sdc: [dict get $flow mode] mode at $corner matches the flow within $tolerance_ps ps"
