# Timing view of the final layout at one corner as write_timing_model gives it, and the flat port slacks
source [file join [file dirname [info script]] sta_setup.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

load_layout $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)

# constraints
# write_timing_model counts an input's driving cell into every arc, so the
# view is written from the hand-off SDC without it.
require_file $::env(HANDOFF_SDC) "hand-off SDC"
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] \n]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
puts "timing view: [expr {[llength $lines] - [llength $kept]}] set_driving_cell line(s) left out of $::env(HANDOFF_SDC)"
file mkdir [file dirname $::env(HANDOFF_MODEL_SDC)]
set handle [open $::env(HANDOFF_MODEL_SDC) w]
puts -nonewline $handle [join $kept \n]
close $handle
read_sdc $::env(HANDOFF_MODEL_SDC)

# flat timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_port_slacks $::env(HANDOFF_FLAT_SLACKS)
foreach side {max min} {
  report_checks -from [all_inputs] -path_delay $side -format full_clock -digits 3
  report_checks -to [all_outputs] -path_delay $side -format full_clock -digits 3
}

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_TOP) $::env(HANDOFF_RAW_LIB)
puts "timing view: $::env(HANDOFF_RAW_LIB) at $corner"
