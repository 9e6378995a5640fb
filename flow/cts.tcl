# Clock tree: register tree, SRAM clock pins on its leaves, repair at both corners
source [file join [file dirname [info script]] common.tcl]

load_stage 4_place
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers that talk to them, and hold repair would then pay
# for the difference. They are hung on the register tree's leaves instead.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# register tree
# The trunk runs from core_clk's pin at the middle of the west edge to the
# tree's centre, which lies by the inside corner of the L.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -balance_levels \
  -repair_clock_nets

# SRAM clock pins on the nearest leaf
# A leaf is a tree buffer that drives registers and was built under the net
# the macro had, so a gated branch is never chosen.
proc tree_root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $::cts_buffers [[[$driver getInst] getMaster] getName]] < 0} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
set leaves {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $cts_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set drives_registers 0
  foreach load [[$output getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && ![$master isBlock] &&
        [lsearch -exact $cts_buffers [$master getName]] < 0} {
      set drives_registers 1
      break
    }
  }
  if {$drives_registers} {
    lappend leaves [list [$output getNet] [[tree_root_net [$output getNet]] getName] [iterm_location $output]]
  }
}
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  lassign [iterm_location $iterm] x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_root location
    if {$leaf_root ne $root_name} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under $root_name for [$iterm getName]"
  }
  $iterm connect $best
  puts [format "cts: %s on %s, %.1f um away" [$iterm getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# chains stitched again on the tree's branches
source [file join [file dirname [info script]] scan_reorder.tcl]
scan_reorder $report_dir/scan_chains.txt $report_dir/scan_chains_cts.txt

# constraints again with the tree built
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew_before_repair.txt

# repair at the slow and fast corners together, function mode
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN_PS) \
  -hold_margin $::env(HOLD_SLACK_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT) \
  -repair_tns $::env(REPAIR_TNS_PCT)
detailed_placement
estimate_parasitics -placement
set function_setup [sta::worst_slack_cmd max]
set function_tns [sta::total_negative_slack_cmd max]

# hold in shift mode
# Function mode leaves scan_in untimed, and shift mode sees the same scan
# paths under its own port budgets.
read_shift_constraints
estimate_parasitics -placement
set shift_report $report_dir/cts_shift_hold.txt
report_worst_slack -min -digits 1 > $shift_report
repair_timing -hold \
  -hold_margin $::env(HOLD_SLACK_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT)
detailed_placement
estimate_parasitics -placement
report_worst_slack -min -digits 1 >> $shift_report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $shift_report

# function mode again
read_constraints
estimate_parasitics -placement
check_shift_setup cts $function_setup $function_tns
optimize_mirroring
check_placement -verbose
global_connect
write_db $::env(FLOW_DIR)/5_cts.odb

# reports
estimate_parasitics -placement
set timing_report $report_dir/cts_timing.txt
report_clock_skew -digits 1 > $report_dir/cts_skew.txt
report_clock_min_period > /dev/null
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $timing_report
write_endpoint_slack $report_dir/cts_endpoints.txt $::env(ENDPOINT_COUNT)
check_constraints
