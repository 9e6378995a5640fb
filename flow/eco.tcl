# ECO on the routed block: timing repair on extracted parasitics, then the
# changed nets routed again
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_route
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set flow_dir $::env(FLOW_DIR)

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUSTMENT_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUSTMENT_M3)

proc report_figures {file title} {
  set handle [open $file a]
  puts $handle "$title"
  puts $handle [format "  setup WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $handle [format "  setup TNS %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $handle [format "  hold WNS %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  close $handle
}

# extracted parasitics, the same for both corners, as the final stage reads them
# The repair reads these and estimates no wire of its own, so the router is
# not asked for routes after each buffer (the global-route stage's hold
# repair stalled on that).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/7_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $flow_dir/7_route.spef
}
set summary $report_dir/eco_summary.txt
file delete $summary
report_figures $summary "routed, extracted (before the ECO)"
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
  > $report_dir/eco_before_hold.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} > $report_dir/eco_before_setup.txt

# cells as routed, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair
# Setup first, then hold with the same margin as after the tree, keeping
# setup.
global_route -start_incremental
repair_design
repair_timing -setup \
  -setup_margin $::env(SETUP_SLACK_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT) \
  -repair_tns $::env(REPAIR_TNS_PCT)
repair_timing -hold \
  -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT)

# legalization that moves only new and resized cells
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# wires of every net on a new, resized or moved cell are routed again
set touched {}
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } else {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr resized_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $summary a]
puts $handle "ECO: $new_cells new cells, $resized_cells resized or moved, [dict size $touched] nets routed again"
close $handle
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
check_placement -verbose
global_connect

detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1
write_db $flow_dir/7_eco.odb

set handle [open $report_dir/eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set handle [open $summary a]
puts $handle "violations left $drc_count"
close $handle
puts [exec cat $summary]
