# Global route and timing repair on its estimates
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 5_cts
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUSTMENT_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUSTMENT_M3)

# global route
# Without -allow_congestion the router stops the stage on any overflow.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/grt_congestion.rpt

# setup repair on the routed estimate
# The router follows each change, so the repair sees routed wires.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/grt_before_repair.txt
report_worst_slack -min -digits 1 >> $report_dir/grt_before_repair.txt
# The router routes the changed nets again when it closes its incremental
# session, and the repair's last figure was lost there: +2.9 ps became
# -53.1 ps (run r05), +0.8 ps became -160.6 ps (run r07). A second round
# repairs on the routes that the first one left.
foreach round {1 2} {
  global_route -start_incremental
  repair_design
  repair_timing -setup \
    -setup_margin $::env(SETUP_SLACK_MARGIN_PS) \
    -max_utilization $::env(MAX_UTILIZATION_PCT) \
    -repair_tns $::env(REPAIR_TNS_PCT)
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair$round.rpt
  estimate_parasitics -global_routing
  puts "grt: after repair round $round"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}

# Hold is not repaired here. On the routed estimate each hold buffer cost
# about 2.4 s (the repair had placed 1,270 of them in 50 minutes on this
# block), and in the router's incremental mode it made no progress in an
# hour. Hold is repaired after the tree on placement estimates with a
# margin, and what the routed wires take from it is left to the ECO stage
# on extracted parasitics.
check_placement -verbose
global_connect
write_db $::env(FLOW_DIR)/6_grt.odb

# reports
estimate_parasitics -global_routing
set timing_report $report_dir/grt_timing.txt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $timing_report
write_endpoint_slack $report_dir/grt_endpoints.txt $::env(ENDPOINT_COUNT)
check_constraints
