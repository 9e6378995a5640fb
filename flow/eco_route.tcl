# ECO on the routed block, third step: hold and slew misses that the
# threshold voltage swaps could not mend get buffers, and only the nets that
# the new cells touch are routed again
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

# repair
# Slew first, with the functional case on scan_en lifted as at global route,
# then hold in function and shift mode. repair_timing keeps setup as it is
# while it mends hold.
global_route -start_incremental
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
puts [exec cat $summary]
