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
# Slew and capacitance are repaired with a margin, since the routed wires
# load some nets more than this estimate does. The functional constraints
# hold scan_en at 0, which hides its loads from the repair, so the case is
# lifted around it as at placement.
# Nets of more than GRT_MAX_FANOUT loads are split as well. In run r11 the
# far loads of such nets, 37 to 80 of them on one buffer, came out of routing
# with up to 1.74 times the slew estimated here, where 99% of all pins over
# 150 ps stayed within 1.53 times; one BUFx16f net with 67 loads then missed
# the 320 ps limit at every corner (338 ps at FF).
set_max_fanout $::env(GRT_MAX_FANOUT) [current_design]
foreach round {1 2} {
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design \
    -slew_margin $::env(GRT_SLEW_MARGIN_PCT) \
    -cap_margin $::env(GRT_CAP_MARGIN_PCT) \
    -max_utilization $::env(MAX_UTILIZATION_PCT)
  set_case_analysis 0 [get_ports scan_en]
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

# hold on the routed estimate, function mode then shift mode
# The tree's repair holds a wider margin, so this mends what routing and
# the setup repair took from it. On run r08's global route that was 828
# endpoints, 1,264 buffers in 6.5 minutes in the router's incremental mode.
proc repair_hold_routed {} {
  global_route -start_incremental
  repair_timing -hold \
    -hold_margin $::env(GRT_HOLD_SLACK_MARGIN_PS) \
    -max_utilization $::env(MAX_UTILIZATION_PCT)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
repair_hold_routed
set function_setup [sta::worst_slack_cmd max]
set function_tns [sta::total_negative_slack_cmd max]

read_shift_constraints
estimate_parasitics -global_routing
set shift_report $report_dir/grt_shift_hold.txt
report_worst_slack -min -digits 1 > $shift_report
repair_hold_routed
report_worst_slack -min -digits 1 >> $shift_report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $shift_report

# function mode again, setup repaired without taking buffers out as after
# the tree, and shift hold reported once more
read_constraints
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_buffer_removal \
  -setup_margin $::env(SETUP_SLACK_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT) \
  -repair_tns $::env(REPAIR_TNS_PCT)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_shift_setup grt $function_setup $function_tns
read_shift_constraints
estimate_parasitics -global_routing
puts "grt: shift-mode hold after the setup repair"
report_worst_slack -min -digits 1 >> $shift_report
read_constraints
estimate_parasitics -global_routing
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
