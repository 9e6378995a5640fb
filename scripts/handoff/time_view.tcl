# The timing view alone in a wrapper, timed with the constraints it was written from
source [file join [file dirname [info script]] sta_setup.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

foreach name {HANDOFF_LATE_LIB HANDOFF_EARLY_LIB HANDOFF_MODEL_SDC HANDOFF_NETLIST} {
  require_file $::env($name) $name
}
set top $::env(DESIGN_TOP)

# wrapper
# The final netlist's port declarations, up to its first wire, give the
# wrapper the block's ports, so every SDC pattern finds the same names.
set declarations {}
set handle [open $::env(HANDOFF_NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $handle
if {[llength $declarations] == 0} {
  error "time view: no port declaration in $::env(HANDOFF_NETLIST)"
}
set names [lmap declaration $declarations {lindex $declaration 2}]
set wrapper [file rootname $::env(HANDOFF_VIEW_SLACKS)]_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${top}_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $handle "  [string trim "$direction $range"] $name;"
}
puts $handle "  $top u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $handle "endmodule"
close $handle

# The late view times setup and the early one hold.
if {$::env(HANDOFF_LATE_LIB) eq $::env(HANDOFF_EARLY_LIB)} {
  read_liberty $::env(HANDOFF_LATE_LIB)
} else {
  read_liberty -max $::env(HANDOFF_LATE_LIB)
  read_liberty -min $::env(HANDOFF_EARLY_LIB)
}
read_verilog $wrapper
link_design ${top}_wrapper
read_sdc $::env(HANDOFF_MODEL_SDC)

# The views already hold the block's derates, so they are not applied again.
set view_cells [get_lib_cells */$top]
set_timing_derate -early -cell_delay 1.0 $view_cells
set_timing_derate -late -cell_delay 1.0 $view_cells

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_port_slacks $::env(HANDOFF_VIEW_SLACKS)
puts "time view: $::env(HANDOFF_LATE_LIB) and $::env(HANDOFF_EARLY_LIB) at $corner, port slacks in $::env(HANDOFF_VIEW_SLACKS)"

# comparison with the flat timing, where it is asked for
if {![info exists ::env(HANDOFF_FLAT_SLACKS)] || $::env(HANDOFF_FLAT_SLACKS) eq ""} {
  exit 0
}

# Slacks are recorded to a thousandth of a picosecond, so anything beyond
# rounding is a fault of the view.
set tolerance_ps 0.1
set flat [read_port_slacks $::env(HANDOFF_FLAT_SLACKS)]
set view [read_port_slacks $::env(HANDOFF_VIEW_SLACKS)]
set failures {}
set compared 0
set ranked {}
set largest {0 ""}
set columns {"setup rise" "setup fall" "hold rise" "hold fall"}
dict for {name figures} $flat {
  if {![dict exists $view $name]} {
    lappend failures [list 1e9 "port $name is missing from the view"]
    continue
  }
  set direction [lindex $figures 0]
  foreach column $columns flat_value [lrange $figures 1 end] view_value [lrange [dict get $view $name] 1 end] {
    if {$flat_value eq "none" && $view_value eq "none"} {
      continue
    }
    if {$flat_value eq "none" || $view_value eq "none"} {
      lappend failures [list 1e9 "$column at $name: $flat_value flat, $view_value in the view"]
      continue
    }
    incr compared
    set difference [expr {$view_value - $flat_value}]
    if {abs($difference) > abs([lindex $largest 0])} {
      set largest [list $difference "$column at $name"]
    }
    if {abs($difference) > $tolerance_ps} {
      lappend failures [list [expr {abs($difference)}] \
        [format "%s at %s: %.3f ps flat, %.3f ps in the view" $column $name $flat_value $view_value]]
    }
    dict lappend ranked "$direction [lindex $column 0]" [list $flat_value $view_value "$name [lindex $column 1]"]
  }
}

puts "flat: $::env(HANDOFF_FLAT_SLACKS)"
puts "$compared port slacks compared at $corner, tolerance $tolerance_ps ps"
puts [format "largest difference: %+.3f ps, %s" {*}$largest]
foreach key {"input setup" "input hold" "output setup" "output hold"} {
  if {![dict exists $ranked $key]} {
    lappend failures [list 1e9 "no $key slack was compared"]
    continue
  }
  puts "worst $key slacks (ps): flat, view"
  foreach entry [lrange [lsort -real -index 0 [dict get $ranked $key]] 0 4] {
    lassign $entry flat_value view_value name
    puts [format "  %-22s %10.3f %10.3f" $name $flat_value $view_value]
  }
}

# the worst paths through the view
foreach side {max min} {
  report_checks -from [all_inputs] -path_delay $side -format full_clock -digits 3
  report_checks -to [all_outputs] -path_delay $side -format full_clock -digits 3
}

set failures [lsort -real -decreasing -index 0 $failures]
foreach failure [lrange $failures 0 19] {
  puts "FAIL check view: [lindex $failure 1]"
}
if {[llength $failures] > 20} {
  puts "FAIL check view: [expr {[llength $failures] - 20}] more"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check view: the timing view gives the flat port slacks at $corner within $tolerance_ps ps"
