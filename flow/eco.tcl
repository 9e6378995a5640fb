# ECO on the routed block, first half: setup repair on extracted parasitics
# by threshold voltage swaps only, written to a list that eco_apply.tcl
# applies to the routed database. A swap keeps the cell's footprint and
# pins, so the routes stand as they are.
#
# An ECO that inserts buffers needs the changed nets routed again, and the
# detailed router of this OpenROAD then routed the whole block over the
# routes it already had (2,136,030 violations at 60% of its first pass, run
# r08), so no cell is added or moved here. Hold is reported, not repaired.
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/7_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $flow_dir/7_route.spef
}
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure as they are read, so they are read again on the
# extracted wires, as sign-off reads them.
read_constraints
set summary $report_dir/eco_summary.txt
file delete $summary
report_figures $summary "routed, extracted (before the ECO)"
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
  > $report_dir/eco_before_hold.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} > $report_dir/eco_before_setup.txt

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# setup repair by threshold voltage swaps
# A swap marks the cell's nets for the global router, which must then hold
# an incremental session (the swap crashed in addDirtyNet without one). The
# repair routes the marked nets again and takes their detailed wires off (13
# nets were left unrouted that way in run r08), so this database is not
# kept: the swaps alone go on.
#
# The sequence alone does not hold the repair to swaps: on r13 its last
# phase also sized one cell up and swapped the pins of another, so both
# are turned off.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp \
  -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
  -repair_tns $::env(REPAIR_TNS_PCT)

# Every change must be a swap in place with the same footprint; anything
# else would need new routes, and the stage fails on it.
set swapped 0
set swaps {}
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend problems "new cell $name"
    continue
  }
  lassign [dict get $before $name] master location
  set now [$inst getMaster]
  if {$location ne [$inst getLocation]} {
    lappend problems "moved cell $name"
  }
  if {$master ne [$now getName]} {
    set old [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [$now getWidth] || [$old getHeight] != [$now getHeight]
        || [regsub {_(SL|L|R)$} $master {}] ne [regsub {_(SL|L|R)$} [$now getName] {}]} {
      lappend problems "cell $name changed from $master to [$now getName], not a swap in place"
    }
    incr swapped
    lappend swaps [list $name [$now getName]]
  }
}
if {[llength $before] / 2 != [llength [$block getInsts]]} {
  lappend problems "cell count changed from [expr {[llength $before] / 2}] to [llength [$block getInsts]]"
}
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "eco: $problem"
  }
  error "eco: [llength $problems] changes are not threshold voltage swaps in place"
}

set handle [open $flow_dir/7_eco_swaps.txt w]
foreach swap $swaps {
  puts $handle [join $swap " "]
}
close $handle
set handle [open $summary a]
puts $handle "ECO: $swapped cells to swap to another threshold voltage, none added or moved"
puts $handle "after the swaps, on the repair's own parasitics"
puts $handle [format "  setup WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
close $handle
