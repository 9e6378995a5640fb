# ECO on the routed block, third step: drivers of register clock pins over
# the slew limit are resized or split, hold and slew misses that the
# threshold voltage swaps could not mend get buffers, and only the nets that
# the changed cells touch, with those that ECO_REROUTE_NETS names, are
# routed again
#
# It reads the swapped database (7_eco.odb) and writes 7_eco_route.odb.
# Every cell that was there is locked while the new ones are legalized. The
# changed nets are routed in a second session (flow/eco_route_nets.tcl) on
# the patched block written as DEF, and only their wiring is read back, so
# every other wire stays as it was. The stage fails if a net that kept its
# pins lost or changed its wire, or if a signal net is left without one.
#
# With ECO_ROUTE_CHANGED_NETS at 0 the step runs the repair only to list
# what it would change (reports/eco_route_plan.txt) and writes the database
# as it came.
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_eco
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set flow_dir $::env(FLOW_DIR)
set summary $report_dir/eco_route_summary.txt
file delete $summary

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUSTMENT_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUSTMENT_M3)

proc report_figures {title} {
  set handle [open $::summary a]
  puts $handle $title
  puts $handle [format "  setup WNS %.1f ps, TNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $handle [format "  hold WNS %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  close $handle
}

# extracted parasitics
# OpenRCX encodes the wires again in the database it extracts, and a GDS
# streamed after it lacked 145,073 shapes (run r08). The repair therefore
# reads the SPEF that the ECO's first step extracted from the same wires
# (the swaps changed cells, not wires), and this stage extracts only after
# its database is written.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # The port budgets count from the registers' mean clock arrival, measured
  # as the constraints are read, so they are read again on these wires.
  read_constraints
}
read_parasitics $flow_dir/7_route.spef
# The database as it came, which stands unless the changed nets are routed
# below (ECO_ROUTE_CHANGED_NETS).
write_db $flow_dir/7_eco_route.odb
report_figures "routed with the swaps, extracted (function mode)"
read_shift_constraints
report_figures "routed with the swaps, extracted (shift mode)"
read_constraints

# the block as routed
set eco_dir $flow_dir/eco_route
file mkdir $eco_dir
write_def $eco_dir/before.def
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before {}
set locked {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set pins_before {}
set wired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# register clock pin slew
# The tree sizes its entry gates on placement estimates, and after routing
# some words read more than ECO_CLOCK_SLEW_PS at SS, which the swaps cannot
# mend because every ICG is on the dont-use list (r28: 67 pins over 60 ps
# at TT in sign-off). Each cell that drives register clock pins over the
# limit is resized here with replace_cell. The dont-use list is meant for
# synthesis and the resizer, and this choice is made on purpose, so it does
# not apply. Among the masters of its kind that meet the limit on the
# routed parasitics, a driver takes the one whose registers land nearest
# their clock's mean at SS and FF, because a stronger gate also clocks its
# word earlier. Where even the strongest gate is too slow, its registers
# are split by halves across the longer side of their box, the second half
# goes on a copy of the gate with the same inputs, and each gate is placed
# at the centre of its own half.
source [file join [file dirname [info script]] .. scripts layout clock_branches.tcl]
source $::env(TECH_DIR)/clock_gates.tcl
global_route -start_incremental

# Both corners are loaded, and STA gives each clock pin one late arrival
# per corner with no corner attached, so the slow corner's is taken as the
# latest and the fast corner's as the earliest.
if {[lsort $::env(CORNERS)] ne {fast slow}} {
  error "eco route: the clock slew step needs exactly the slow and fast corners, not '$::env(CORNERS)'"
}
proc corner_arrivals {pin} {
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    lappend arrivals [expr {[[$paths next] arrival] * 1e12}]
  }
  $paths finish
  if {[llength $arrivals] != 2} {
    error "eco route: [get_full_name $pin] has [llength $arrivals] late clock arrivals, not one per corner"
  }
  return [list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
}

# register clock pins by instance pin, with their clock, and each clock's
# mean arrival at SS and FF
proc register_clock_pins {} {
  sta::find_timing
  set ::register_pins {}
  set ::clock_means {}
  foreach clock $::env(CLOCK_PORTS) {
    set slow 0.0
    set fast 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      dict set ::register_pins $iterm [list $clock $pin]
      lassign [corner_arrivals $pin] pin_slow pin_fast
      set slow [expr {$slow + $pin_slow}]
      set fast [expr {$fast + $pin_fast}]
      incr count
    }
    dict set ::clock_means $clock [list [expr {$slow / $count}] [expr {$fast / $count}]]
  }
}

proc driven_register_pins {driver} {
  set output [$driver getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  return [lmap iterm [[$output getNet] getITerms] {
    expr {[dict exists $::register_pins $iterm] ? $iterm : [continue]}
  }]
}

# A driver's registers: worst slew at SS, then the offset of their mean
# arrival from their clock's mean at SS and at FF, in ps
proc driver_figures {driver} {
  sta::find_timing
  set slew 0.0
  set slow 0.0
  set fast 0.0
  set iterms [driven_register_pins $driver]
  foreach iterm $iterms {
    lassign [dict get $::register_pins $iterm] clock pin
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max($slew, [sta::Vertex_slew $vertex rise max] * 1e12, [sta::Vertex_slew $vertex fall max] * 1e12)}]
    lassign [corner_arrivals $pin] pin_slow pin_fast
    set slow [expr {$slow + $pin_slow}]
    set fast [expr {$fast + $pin_fast}]
  }
  lassign [dict get $::clock_means $clock] slow_mean fast_mean
  set count [llength $iterms]
  return [list $slew [expr {$slow / $count - $slow_mean}] [expr {$fast / $count - $fast_mean}]]
}

# Masters of the driver's kind at its drive or stronger, in every flavour:
# clock gates in the tree's order of drives, buffers in the tree's list
set gate_drives {x1 x2 x3 x4 x5 x5p33DC x6p67DC x8DC}
proc stronger_masters {master} {
  if {[regexp {^ICG(x[0-9p]+(?:DC)?)_ASAP7_75t_(?:SL|L|R)$} $master -> drive]} {
    set prefix ICG
    set drives $::gate_drives
  } elseif {[regexp {^BUF(x[0-9]+f?)_ASAP7_75t_(?:SL|L|R)$} $master -> drive]} {
    set prefix BUF
    set drives [lmap name $::cts_buffers {regsub {^BUF(.*)_ASAP7_75t_L$} $name {\1}}]
  } else {
    return {}
  }
  set index [lsearch -exact $drives $drive]
  if {$index < 0} {
    return {}
  }
  set masters {}
  foreach drive [lrange $drives $index end] {
    foreach flavour {R L SL} {
      set name ${prefix}${drive}_ASAP7_75t_$flavour
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        lappend masters $name
      }
    }
  }
  return $masters
}

# Every master is tried on the routed parasitics. Among those that meet
# the limit the driver keeps the one nearest its clock's mean, else the
# one with the least slew. Returns {master figures met}.
proc resize_driver {driver} {
  set name [$driver getName]
  set best ""
  set best_score inf
  set fastest ""
  foreach master [stronger_masters [[$driver getMaster] getName]] {
    replace_cell $name $master
    set figures [driver_figures $driver]
    lassign $figures slew slow fast
    set score [expr {max(abs($slow), abs($fast))}]
    if {$slew <= $::env(ECO_CLOCK_SLEW_PS) && $score < $best_score} {
      set best [list $master $figures 1]
      set best_score $score
    }
    if {$fastest eq "" || $slew < [lindex $fastest 1 0]} {
      set fastest [list $master $figures 0]
    }
  }
  set choice [expr {$best ne "" ? $best : $fastest}]
  replace_cell $name [lindex $choice 0]
  return $choice
}

# delay and slew of a clock gate at a load in fF at SS, from the kit's
# Liberty as flow/clock_gate_table.py tabulates it: {delay slew}
proc gate_timing {master load} {
  set points [lindex [dict get $::clock_gate_table $master] 1]
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lassign $low x0 d0 s0
    lassign $high x1 d1 s1
    if {$load <= $x1 || $high eq [lindex $points end]} {
      set share [expr {($load - $x0) / ($x1 - $x0)}]
      return [list [expr {$d0 + ($d1 - $d0) * $share}] [expr {$s0 + ($s1 - $s0) * $share}]]
    }
  }
}

proc output_load {driver} {
  set pin [get_pins [$driver getName]/[[[$driver getFirstOutput] getMTerm] getName]]
  return [expr {[sta::Net_capacitance [get_nets -of_objects $pin] [sta::find_scene slow] max] * 1e15}]
}

# A split gate's two nets have no routed parasitics until the nets are
# routed again, so each half's master comes from the Liberty table at half
# the routed load. The table's slew is scaled by what the routed wire added
# to the strongest gate's, and its delay is counted from that gate's
# routed arrival. Returns {master slew offset}, the offset at SS.
proc half_gate_master {load measured_master measured_slew measured_offset} {
  lassign [gate_timing $measured_master [expr {2 * $load}]] base_delay base_slew
  set wire_factor [expr {$measured_slew / $base_slew}]
  set best ""
  foreach drive $::gate_drives {
    foreach flavour {R L SL} {
      set master ICG${drive}_ASAP7_75t_$flavour
      if {![dict exists $::clock_gate_table $master] || [[ord::get_db] findMaster $master] eq "NULL"} {
        continue
      }
      lassign [gate_timing $master $load] delay slew
      set slew [expr {$slew * $wire_factor}]
      set offset [expr {$measured_offset + $delay - $base_delay}]
      set fits [expr {$slew <= $::env(ECO_CLOCK_SLEW_PS)}]
      if {$best eq "" || ($fits && ![lindex $best 3]) || ($fits == [lindex $best 3] &&
          ($fits ? abs($offset) < abs([lindex $best 2]) : $slew < [lindex $best 1]))} {
        set best [list $master $slew $offset $fits]
      }
    }
  }
  return [lrange $best 0 2]
}

proc pins_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]]
}

# A copy of a driver with the same inputs takes the second half of its
# registers, split across the longer side of their box. Returns the copy.
proc split_driver {driver} {
  set block [ord::get_db_block]
  set net [[$driver getFirstOutput] getNet]
  set iterms [driven_register_pins $driver]
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] [[$iterm getInst] getName] $iterm}]
  set sorted [lmap entry [lsort -index 0 -integer [lsort -index 1 $keyed]] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  set index 1
  while {[$block findInst [$driver getName]_split$index] ne "NULL" || [$block findNet [$net getName]_split$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$index]
  set copy_net [odb::dbNet_create $block [$net getName]_split$index]
  $copy_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set pin [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $pin connect $copy_net
    } elseif {[$iterm getNet] ne "NULL"} {
      $pin connect [$iterm getNet]
    }
  }
  foreach iterm [lrange $sorted $half end] {
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach inst [list $driver $copy] part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
    lassign [pins_centre $part] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
  }
  return $copy
}

register_clock_pins
set slew_limit $::env(ECO_CLOCK_SLEW_PS)
set clock_drivers {}
dict for {iterm entry} $register_pins {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    dict set clock_drivers [$driver getName] $driver
  }
}
# name of each resized or new driver: {original master before, its figures before}
set clock_fixes {}
set clock_lines {}
if {!$::env(ECO_CLOCK_SLEW_FIX)} {
  set over_drivers 0
  dict for {name driver} $clock_drivers {
    if {[lindex [driver_figures $driver] 0] > $slew_limit} {
      incr over_drivers
    }
  }
  lappend clock_lines "step off (ECO_CLOCK_SLEW_FIX = 0): $over_drivers drivers over the limit, none changed"
  set clock_drivers {}
}
dict for {name driver} $clock_drivers {
  set before [driver_figures $driver]
  if {[lindex $before 0] <= $slew_limit} {
    continue
  }
  set original [[$driver getMaster] getName]
  set count [llength [driven_register_pins $driver]]
  if {[llength [stronger_masters $original]] == 0} {
    lappend clock_lines [format "%s %s, %d registers: %.1f ps at SS, not a clock gate or buffer of the tree, left as it is" \
      $name $original $count [lindex $before 0]]
    continue
  }
  lassign [resize_driver $driver] master after met
  dict set clock_fixes $name [list $original $before]
  if {$met} {
    lappend clock_lines [format "%s %s to %s, %d registers: %.1f to %.1f ps at SS, mean %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF" \
      $name $original $master $count [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] \
      [lindex $before 2] [lindex $after 2]]
    continue
  }
  set load [expr {[output_load $driver] / 2}]
  set copy [split_driver $driver]
  dict set clock_fixes [$copy getName] [list $original $before]
  foreach inst [list $driver $copy] {
    if {[string match ICG* $master]} {
      lassign [half_gate_master $load $master [lindex $after 0] [lindex $after 1]] half_master slew offset
      replace_cell [$inst getName] $half_master
    } else {
      lassign [list $master [lindex $after 0] [lindex $after 1]] half_master slew offset
    }
    lappend clock_lines [format "%s %s to %s, %d of %d registers after a split: %.1f to %.1f ps at SS, mean %+.1f to %+.1f ps at SS (both estimated)" \
      [$inst getName] [expr {$inst eq $driver ? $original : "copy"}] $half_master [llength [driven_register_pins $inst]] $count \
      [lindex $before 0] $slew [lindex $before 1] $offset]
  }
}
set handle [open $summary a]
puts $handle "clock pin slew: drivers of register clock pins over $slew_limit ps at SS, on the routed parasitics"
if {[llength $clock_lines] == 0} {
  puts $handle "  none"
}
foreach line $clock_lines {
  puts "eco route: clock slew $line"
  puts $handle "  $line"
}
close $handle

# repair
# Slew first, with the functional case on scan_en lifted as at global route,
# then hold in function and shift mode. repair_timing keeps setup as it is
# while it mends hold.
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $::env(MAX_UTILIZATION_PCT)

# Slew that repair_design leaves
# On these wires repair_design reads new nets on wire-load models
# (EST-0027), and in r11 it counted its one slew miss as mended without a
# change: net5349, a BUFx16f wire buffer with 67 loads, 43 ps at its output
# and up to 338 ps at its far pins at SS against 320. A net still over the
# limit is split instead: its loads farther from the driver than the median
# go to a copy of the driver at their centre, fed from the driver's input,
# or to a new buffer on the net itself when the driver is not a buffer.
proc slew_violator_nets {file} {
  report_check_types -max_slew -violators -digits 1 > $file
  set nets {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set net [get_nets -of_objects [get_pins $pin_name]]
      dict set nets [get_full_name $net] 1
    }
  }
  close $handle
  return [dict keys $nets]
}
set slew_splits 0
foreach net_name [slew_violator_nets $report_dir/eco_route_slew_before.txt] {
  set net [$block findNet $net_name]
  set output [$net getFirstOutput]
  if {$output eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [$output getInst]
  lassign [$driver getLocation] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set sx 0
  set sy 0
  foreach load $far {
    lassign [[[lindex $load 1] getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set inputs [lsearch -all -inline -not -exact [lmap iterm [$driver getITerms] \
    {expr {[$iterm isInputSignal] ? [$iterm getNet] : ""}}] ""]
  if {[llength $inputs] == 1 && [llength [lsearch -all [lmap iterm [$driver getITerms] {$iterm isOutputSignal}] 1]] == 1} {
    set master [$driver getMaster]
    set feed [lindex $inputs 0]
  } else {
    set master [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)]
    set feed $net
  }
  set split_net [odb::dbNet_create $block ${net_name}_slew[incr slew_splits]]
  set split [odb::dbInst_create $block $master eco_slew$slew_splits]
  foreach iterm [$split getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $split_net
    }
  }
  $split setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $split setPlacementStatus PLACED
  foreach load $far {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $split_net
  }
  puts "eco route: $net_name split, [llength $far] of [llength $loads] loads on [$split getName] ([$master getName])"
}
global_connect

set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT)
read_shift_constraints
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT)
read_constraints
# A resized cell may overlap its neighbours, so it is legalized with the
# new ones; every other cell stays where it was.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# nets to route again: those whose pins changed, or that reach a new,
# moved or resized cell
set added 0
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict set changed_cells $name 1
  }
}
set removed [expr {[dict size $cells_before] - ([llength [$block getInsts]] - $added)}]
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set change [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$change} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set change 1
        break
      }
    }
  }
  if {$change} {
    lappend touched $net
  }
}

# Unchanged wires over a changed cell
# A new, resized or moved cell is legalized wherever there is room, and a
# routed net that kept its pins can run over its pins or obstructions. The
# nets' own session holds that wire and cannot see or move it: on r28's
# copy this left 40 shorts and 53 M2 faults against cells of the clock slew
# step, and 46 M3 corner-spacing markers beside them. A net with a shape
# on M1 to M3, or a via from one of them, within ECO_CELL_HALO_UM of a
# changed cell's box is routed again too.
set cell_boxes {}
set halo [expr {int($::env(ECO_CELL_HALO_UM) * [$block getDbUnitsPerMicron])}]
foreach name [dict keys $changed_cells] {
  set box [[$block findInst $name] getBBox]
  lappend cell_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps_any {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}
proc low_shape_over {wire boxes} {
  set found 0
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {!$found && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in {M1 M2 M3} && [overlaps_any $boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set found 1
        break
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $found
}
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $touched $net] >= 0} {
    continue
  }
  set box [$net getTermBBox]
  if {![overlaps_any $cell_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  if {[low_shape_over [$net getWire] $cell_boxes]} {
    lappend touched $net
    incr crossing
  }
}
set handle [open $summary a]
puts $handle "wires: $crossing unchanged nets with M1 to M3 shapes within $::env(ECO_CELL_HALO_UM) um of a changed cell are routed again"
close $handle

# nets named for a routing fault that detailed route left, whose wires go
# and are routed again with the changed nets
foreach name [regexp -all -inline {\S+} $::env(ECO_REROUTE_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco route: ECO_REROUTE_NETS names $name, which is no signal net of the block"
  }
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
set handle [open $summary a]
puts $handle "ECO: $added cells added, $removed removed, [dict size $changed_cells] new, moved or resized; [llength $touched] nets to route again"
close $handle

# Without routing, the repair only lists what it would change, and the
# database written above stands as it came.
if {[llength $touched] > 0 && !$::env(ECO_ROUTE_CHANGED_NETS)} {
  set handle [open $report_dir/eco_route_plan.txt w]
  foreach name [lsort [dict keys $changed_cells]] {
    set inst [$block findInst $name]
    puts $handle "cell $name [[$inst getMaster] getName]"
  }
  foreach net $touched {
    puts $handle "net [$net getName]"
  }
  close $handle
  set handle [open $summary a]
  puts $handle "not applied: the changed nets are routed only with ECO_ROUTE_CHANGED_NETS = 1 (flow/layout.mk),\
    so the database stands as it came; the changes are listed in eco_route_plan.txt"
  close $handle
  puts [exec cat $summary]
  exit
}

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts [exec cat $summary]

# wiring in DEF
# A net's wiring as DEF gives it, from + ROUTED to the closing semicolon, by
# its name without DEF's escapes. Nets without wiring map to an empty
# string. With names given, only those nets are kept.
proc plain_name {name} {
  regsub -all {\\(.)} $name {\1}
}
proc def_wiring {file {names {}}} {
  set wiring {}
  set handle [open $file]
  while {[gets $handle line] >= 0 && ![string match "NETS *" $line]} {}
  set name ""
  set routing 0
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "END NETS"} {
      break
    }
    if {[string match "- *" $line]} {
      set name [plain_name [lindex [split $line] 1]]
      set text ""
      set routing 0
    }
    if {!$routing && [regexp -indices {\+ (ROUTED|FIXED|COVER|NOSHIELD) } $line at]} {
      set routing 1
      set line [string range $line [lindex $at 0] end]
    }
    if {$routing} {
      append text $line \n
    }
    if {[string index $line end] eq ";"} {
      if {$name eq ""} {
        error "eco route: unparsed line in the NETS of $file: $line"
      }
      if {[llength $names] == 0 || [dict exists $names $name]} {
        dict set wiring $name $text
      }
      set name ""
    }
  }
  close $handle
  return $wiring
}

# A net's wire from its DEF wiring, made as the DEF reader makes it: each
# path and each NEW starts a path of its own, on the net's rule unless it
# tapers.
proc encode_wiring {net text} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set rule [$net getNonDefaultRule]
  set tokens [regexp -all -inline {[^\s();]+|[()]} $text]
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set count [llength $tokens]
  set index 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "+"} {
      if {[lindex $tokens [incr index]] ne "ROUTED"} {
        error "eco route: [$net getName] has [lindex $tokens $index] wiring"
      }
      set token NEW
    }
    if {$token eq "NEW"} {
      set layer [$tech findLayer [lindex $tokens [incr index]]]
      if {$layer eq "NULL"} {
        error "eco route: [$net getName] has wiring on layer [lindex $tokens $index]"
      }
      incr index
      if {[lindex $tokens $index] eq "TAPER" || $rule eq "NULL"} {
        if {[lindex $tokens $index] eq "TAPER"} {
          incr index
        }
        $encoder newPath $layer ROUTED
      } else {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      }
    } elseif {$token eq "("} {
      lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] px py extension close
      if {$px ne "*"} {
        set x $px
      }
      if {$py ne "*"} {
        set y $py
      }
      if {$extension eq ")"} {
        $encoder addPoint $x $y
        incr index 4
      } elseif {$close eq ")"} {
        $encoder addPoint $x $y $extension
        incr index 5
      } else {
        error "eco route: [$net getName] has an unparsed point at token $index"
      }
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 6}]] open dx0 dy0 dx1 dy1 close
      if {$open ne "(" || $close ne ")"} {
        error "eco route: [$net getName] has an unparsed patch at token $index"
      }
      $encoder addRect $dx0 $dy0 $dx1 $dy1
      incr index 7
    } elseif {[set via [$tech findVia $token]] ne "NULL"} {
      $encoder addTechVia $via
      incr index
    } elseif {[set via [$block findVia $token]] ne "NULL"} {
      $encoder addVia $via
      incr index
    } else {
      error "eco route: [$net getName] has the unknown via or keyword $token in its wiring"
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# route the touched nets in a session of their own
# This router crashed writing its pin access back into a block read from
# .odb (signal 11 in dbITerm::setAccessPoint, after it had routed the
# changed nets), so a second session routes them on the patched block read
# from DEF, and only their wiring comes back.
set touched_names {}
set touched_plain {}
foreach net $touched {
  dict set touched_names [$net getName] 1
  dict set touched_plain [plain_name [$net getName]] 1
}

# wires that the router's session took
# Closing the incremental session takes the wire off every net that it had
# marked, and a move that the repair tries and takes back marks its nets
# too: on r13 one net lost its wire with no cell changed. Such a net has not
# changed, so its wire comes back from the DEF written before the repair.
set lost {}
foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && $pins > 1 && [$net getWire] eq "NULL"
      && ![dict exists $touched_names [$net getName]]} {
    dict set lost [plain_name [$net getName]] $net
  }
}
set restored 0
if {[dict size $lost] > 0} {
  set wiring [def_wiring $eco_dir/before.def $lost]
  dict for {name net} $lost {
    if {[dict exists $wiring $name] && [dict get $wiring $name] ne ""} {
      encode_wiring $net [dict get $wiring $name]
      incr restored
    }
  }
  unset wiring
}
set handle [open $summary a]
puts $handle "wires: $restored unchanged nets that the router's session had taken got theirs back"
close $handle

set drc_count 0
if {[llength $touched] > 0} {
  write_def $eco_dir/patched.def
  set handle [open $eco_dir/nets.txt w]
  foreach net $touched {
    puts $handle [$net getName]
  }
  close $handle
  set handle [open $eco_dir/guides.txt w]
  foreach net $touched {
    puts $handle "[$net getName]\n("
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $handle ")"
  }
  close $handle
  file delete $eco_dir/routed.def $report_dir/eco_route_drc.rpt
  exec openroad -exit -no_init -no_splash -threads $::env(THREADS) \
    -log $::env(LOG_DIR)/7_eco_route_nets.log [file join [file dirname [info script]] eco_route_nets.tcl] \
    >@ stdout 2>@ stderr

  # the routed nets' wiring, as the DEF reader would encode it
  set routed [def_wiring $eco_dir/routed.def $touched_plain]
  foreach net $touched {
    set name [plain_name [$net getName]]
    if {![dict exists $routed $name] || [dict get $routed $name] eq ""} {
      error "eco route: net $name has no wiring in the routed DEF"
    }
    encode_wiring $net [dict get $routed $name]
  }
  set handle [open $report_dir/eco_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

# Every net that kept its pins keeps its wire exactly, as the block's DEF
# shows it before the repair and now, and no signal net is open.
set problems {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    if {[dict exists $touched_names $name]} {
      lappend problems "net $name was not routed again"
    } else {
      lappend problems "net $name lost its wire"
    }
  }
}
write_def $eco_dir/after.def
set before [def_wiring $eco_dir/before.def]
set after [def_wiring $eco_dir/after.def]
set kept 0
dict for {name text} $before {
  if {$text eq "" || [dict exists $touched_plain $name] || ![dict exists $after $name]} {
    continue
  }
  set now [dict get $after $name]
  if {$now eq ""} {
    lappend problems "net $name lost its wire"
  } elseif {$now ne $text} {
    lappend problems "net $name changed its wire"
  } else {
    incr kept
  }
}
unset before after
set handle [open $summary a]
puts $handle "wires: $kept nets kept theirs exactly, [llength $touched] routed again"
close $handle
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "eco route: $problem"
  }
  error "eco route: [llength $problems] nets open or with changed wires"
}
check_placement -verbose
global_connect
write_db $flow_dir/7_eco_route.odb

# figures on the new routes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/7_eco_route.spef
read_parasitics $flow_dir/7_eco_route.spef
set handle [open $summary a]
puts $handle "routed again: $drc_count violations left"
close $handle
report_figures "after the ECO, extracted (function mode)"
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
  > $report_dir/eco_route_hold.txt
read_shift_constraints
report_figures "after the ECO, extracted (shift mode)"
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
  >> $report_dir/eco_route_hold.txt
read_constraints

# clock pin slew and insertion delay of the resized and new drivers on the new routes
register_clock_pins
set handle [open $report_dir/eco_clock_slew.txt w]
puts $handle [format "%-90s %-24s %-24s %5s %15s %15s %15s" driver "master before" "master now" flops \
  "slew SS (ps)" "mean SS (ps)" "mean FF (ps)"]
dict for {name entry} $clock_fixes {
  lassign $entry original before
  set inst [$block findInst $name]
  set after [driver_figures $inst]
  puts $handle [format "%-90s %-24s %-24s %5d %6.1f to %5.1f %+6.1f to %+5.1f %+6.1f to %+5.1f" $name $original \
    [[$inst getMaster] getName] [llength [driven_register_pins $inst]] \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2]]
}
puts $handle "Means are taken from the clock's mean over its registers, before the ECO on the routed block and after it on its new extraction."
set over 0
set worst 0.0
dict for {iterm entry} $register_pins {
  set vertex [lindex [[lindex $entry 1] vertices] 0]
  set slew [expr {max([sta::Vertex_slew $vertex rise max], [sta::Vertex_slew $vertex fall max]) * 1e12}]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $slew_limit} {
    incr over
  }
}
set line [format "register clock pins over %s ps at SS: %d of %d, worst %.1f ps" $slew_limit $over [dict size $register_pins] $worst]
puts $handle $line
close $handle
set handle [open $summary a]
puts $handle "$line (reports/eco_clock_slew.txt)"
close $handle
puts [exec cat $summary]
