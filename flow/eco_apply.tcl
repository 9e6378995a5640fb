# ECO on the routed block, second half: the threshold voltage swaps that
# eco.tcl chose, applied to the routed database with every route kept
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_route
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set flow_dir $::env(FLOW_DIR)
set summary $report_dir/eco_summary.txt

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUSTMENT_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUSTMENT_M3)

set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# A swap marks the cell's nets for the global router, which must hold an
# incremental session (swapMaster crashed in addDirtyNet without one). The
# session is never closed, since closing it takes the marked nets' wires off.
global_route -start_incremental
set problems {}
set swapped 0
set handle [open $flow_dir/7_eco_swaps.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    lappend problems "swap not found: $line"
    continue
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]
      || [regsub {_(SL|L|R)$} [$old getName] {}] ne [regsub {_(SL|L|R)$} $master_name {}]} {
    lappend problems "cell $name from [$old getName] to $master_name is not a swap in place"
    continue
  }
  $inst swapMaster $master
  incr swapped
}
close $handle

foreach net [$block getNets] {
  if {[dict exists $wired [$net getName]] && [$net getWire] eq "NULL"} {
    lappend problems "net [$net getName] lost its wire"
  }
}
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "eco: $problem"
  }
  error "eco: [llength $problems] swaps failed or routes lost"
}

# timing on the routed parasitics with the swapped cells
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $flow_dir/7_route.spef
}
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure as they are read, so they are read again on the
# extracted wires, as sign-off reads them.
read_constraints
set handle [open $summary a]
puts $handle "applied to the routed database: $swapped swaps, every wire kept"
puts $handle [format "  setup WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $handle [format "  setup TNS %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $handle [format "  hold WNS %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $handle
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
  > $report_dir/eco_after_hold.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} > $report_dir/eco_after_setup.txt
write_db $flow_dir/7_eco.odb
puts [exec cat $summary]
