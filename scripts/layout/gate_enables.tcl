# Setup slack at every clock gate's enable, worst and count by unit, one corner
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] timed_layout.tcl]

set parasitics [read_timed_layout "gate enables"]
puts "database: $::env(CHECK_DB), corner $::env(CORNERS), parasitics: $parasitics"

set by_unit {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
    error "gate enables: no setup check at $name/ENA"
  }
  set parts [split [string map {\\ ""} $name] .]
  set unit [regsub -all {\[\d+\]} [lindex $parts 0] ""]
  dict lappend by_unit $unit [list $slack $name]
}

puts [format "%-26s %6s %12s %12s  %s" unit gates "worst ps" "median ps" "worst gate"]
dict for {unit entries} $by_unit {
  set sorted [lsort -real -index 0 $entries]
  set median [lindex $sorted [expr {[llength $sorted] / 2}] 0]
  puts [format "%-26s %6d %12.1f %12.1f  %s" $unit [llength $sorted] [lindex $sorted 0 0] $median [lindex $sorted 0 1]]
}
