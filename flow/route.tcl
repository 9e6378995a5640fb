# Detailed route, M2 to M7 with pin access on M1
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 6_grt
set report_dir $::env(REPORT_DIR)

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The kit's LEFs carry no antenna rules and no diode cell, so the router
# and check_antennas have nothing to hold the wires to.
detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1
check_antennas -report_file $report_dir/route_antenna.txt
write_db $::env(FLOW_DIR)/7_route.odb

# Violations left are counted for the run table; sign-off's DRC judges the
# final layout.
set handle [open $report_dir/route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set handle [open $report_dir/route_summary.txt w]
puts $handle "violations left $drc_count"
close $handle
puts "route: $drc_count violations left"
