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

# global route
# Without -allow_congestion the router stops the stage on any overflow.
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/grt_congestion.rpt

# setup repair on the routed estimate
# The router follows each change, so the repair sees routed wires.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report_dir/grt_before_repair.txt
report_worst_slack -min -digits 1 >> $report_dir/grt_before_repair.txt
global_route -start_incremental
repair_design
repair_timing -setup \
  -setup_margin $::env(SETUP_SLACK_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT) \
  -repair_tns $::env(REPAIR_TNS_PCT)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt

# hold repair, then a fresh route
# In incremental mode the router looks for congested neighbours after every
# hold buffer, and on this block that took over an hour without finishing
# its first pass. The hold buffers are therefore placed against the routed
# estimate of the wires already there, and the block is routed again.
estimate_parasitics -global_routing
repair_timing -hold \
  -hold_margin $::env(HOLD_SLACK_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT)
detailed_placement
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/grt_congestion_final.rpt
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
