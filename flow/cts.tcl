# Clock tree: roots, trunk and gates from the floorplan, trees below, repair at both corners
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

# clock structure from the floorplan
# Each clock gets a root buffer at its port. core_clk then runs as a trunk
# of placed buffers to the tree's centre, which lies at the inside corner of
# the L, and from there it feeds its ungated registers and one feed for each
# clock gate. The gates move to their sinks. The trunks and feeds are ours,
# so the tree builder is given only the nets below them.
source [file join [file dirname [info script]] .. scripts layout clock_branches.tcl]
set buffer_distance [ord::microns_to_dbu $::env(CTS_BUFFER_DISTANCE)]
set core [$block getCoreArea]

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A buffer placed at a point, clamped into the core. Detailed placement
# legalizes it with the tree's own buffers.
proc place_clock_buffer {name master input output x y} {
  set core [[ord::get_db_block] getCoreArea]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Evenly spaced points on the way from one point to another, first across
# and then up or down, no further apart than the spacing and with the end
# point last.
proc path_points {from to spacing} {
  lassign $from x1 y1
  lassign $to x2 y2
  set across [expr {abs($x2 - $x1)}]
  set length [expr {$across + abs($y2 - $y1)}]
  set segments [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set points {}
  for {set index 1} {$index <= $segments} {incr index} {
    set distance [expr {double($length) * $index / $segments}]
    if {$distance <= $across} {
      lappend points [list [expr {$x1 + ($x2 > $x1 ? 1 : -1) * $distance}] $y1]
    } else {
      lappend points [list $x2 [expr {$y1 + ($y2 > $y1 ? 1 : -1) * ($distance - $across)}]]
    }
  }
  return $points
}

# centre of the sinks on a net, as the mean of their places
proc sink_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# The inside corner is the one vertex of the die's L that lies on no side
# of its bounding box.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set inside_corner ""
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] &&
      [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set inside_corner [list [$point getX] [$point getY]]
  }
}
if {$inside_corner eq ""} {
  error "cts: the die has no inside corner"
}

# spread words split among copies of their gate
# A word's flops sit where their data takes them, and in r25 202 of 408
# words spread over more than 30 um. Their gates drove them straight, and
# gave up to 179.9 ps of clock slew at TT against the 60 ps limit. The flops
# of such a word are split by halves across the longer side of their box
# until each part spans at most ENTRY_GATE_SPAN_UM (width plus height), and
# each part after the first gets a copy of the gate with the same inputs.
# A copy keeps one gate between core_clk and the flops, so the balance and
# the trim below treat it as one more entry gate.
proc sink_parts {iterms span {depth 8}} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$depth == 0 || $width + $height <= $span || [llength $iterms] < 2 * $::env(ENTRY_GATE_SPLIT_MIN_FLOPS)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] [[$iterm getInst] getName] $iterm}]
  set sorted [lmap entry [lsort -index 0 -integer [lsort -index 1 $keyed]] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  incr depth -1
  return [concat [sink_parts [lrange $sorted 0 $half-1] $span $depth] [sink_parts [lrange $sorted $half end] $span $depth]]
}

# a copy of an entry gate, with the same inputs, that takes over some of its flops
proc copy_entry_gate {gate sinks index} {
  set block [ord::get_db_block]
  set net [[$gate getFirstOutput] getNet]
  set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split$index]
  set copy_net [new_clock_net [$net getName]_split$index]
  foreach iterm [$gate getITerms] {
    set pin [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $pin connect $copy_net
    } elseif {[$iterm getNet] ne "NULL"} {
      $pin connect [$iterm getNet]
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setPlacementStatus PLACED
  return $copy
}

proc split_entry_gates {gates} {
  set span [ord::microns_to_dbu $::env(ENTRY_GATE_SPAN_UM)]
  set result {}
  set split 0
  set copies 0
  foreach gate $gates {
    lappend result $gate
    set net [[$gate getFirstOutput] getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set parts [sink_parts $sinks $span]
    if {[llength $parts] == 1} {
      continue
    }
    incr split
    set index 0
    foreach part [lrange $parts 1 end] {
      lappend result [copy_entry_gate $gate $part [incr index]]
      incr copies
    }
  }
  puts "cts: $split spread entry gates split, $copies copies, each part within $::env(ENTRY_GATE_SPAN_UM) um"
  return $result
}

# entry gate drives by load and delay
# The kit's gates differ in strength far more than in input load, and an
# ICGx2 gave its 16 flops up to 66 ps of slew at TT even where they sat
# within 15 um (r25's tree). A gate may only take a master whose output
# slew at the slow corner, at the load its net presents on placement
# estimates, stays within ENTRY_GATE_SLEW_PS. Among those, each gate takes
# the one whose delay comes nearest a delay common to all entry gates, so
# that their flops land together before any trim. The delays and slews come
# from the kit's Liberty (flow/clock_gate_table.py). The DC gates below x5
# are left out, since a plain gate of the same strength has a third of
# their input load.
source $::env(TECH_DIR)/clock_gates.tcl
set entry_gate_drives {x1 x2 x3 x4 x5 x5p33DC x6p67DC x8DC}

# delay and slew of a master at a load, from the table: {delay slew}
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

proc gate_load {gate} {
  set net [get_nets -of_objects [get_pins [$gate getName]/GCLK]]
  return [expr {[sta::Net_capacitance $net [sta::find_scene slow] max] * 1e15}]
}

# the masters that meet the slew at this load, as {master delay}, of
# one input class (DC or plain) when one is given
proc is_dc_gate {master} {
  return [string match *DC_* $master]
}

proc gate_choices {load {class ""}} {
  set choices {}
  foreach drive $::entry_gate_drives {
    if {$class ne "" && [is_dc_gate ICG${drive}_] != ($class eq "DC")} {
      continue
    }
    foreach flavour {R L SL} {
      set master ICG${drive}_ASAP7_75t_$flavour
      if {![dict exists $::clock_gate_table $master] || [[ord::get_db] findMaster $master] eq "NULL"} {
        continue
      }
      lassign [gate_timing $master $load] delay slew
      if {$slew <= $::env(ENTRY_GATE_SLEW_PS)} {
        lappend choices [list $master $delay]
      }
    }
  }
  return $choices
}

# The master nearest a delay, R before L before SL among near equals. A DC
# gate has almost three times the input load of a plain one, so it is taken
# only where it comes nearer by more than ENTRY_GATE_DC_PENALTY_PS.
proc nearest_gate {choices delay} {
  set best ""
  set best_error inf
  foreach choice $choices {
    lassign $choice master choice_delay
    set error [expr {abs($choice_delay - $delay)}]
    if {[is_dc_gate $master]} {
      set error [expr {$error + $::env(ENTRY_GATE_DC_PENALTY_PS)}]
    }
    if {$error < $best_error - 1.0} {
      set best $master
      set best_error $error
    }
  }
  return $best
}

# One gate's flops split in two by the longer side of their box, the second
# half on a copy of the gate at its own centre.
proc bisect_entry_gate {gate} {
  set net [[$gate getFirstOutput] getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set parts [sink_parts $sinks -1 1]
  if {[llength $parts] < 2} {
    return ""
  }
  set index 1
  while {[[ord::get_db_block] findInst [$gate getName]_split$index] ne "NULL"} {
    incr index
  }
  set copy [copy_entry_gate $gate [lindex $parts 1] $index]
  foreach inst [list $gate $copy] {
    lassign [sink_centre [[$inst getFirstOutput] getNet]] x y
    $inst setLocation $x $y
  }
  return $copy
}

proc size_entry_gates {gates} {
  set_propagated_clock [all_clocks]
  set splits 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set choices {}
    set heavy {}
    foreach gate $gates {
      set gate_choices [gate_choices [gate_load $gate]]
      if {[llength $gate_choices] == 0 && [llength [[[$gate getFirstOutput] getNet] getITerms]] > 2} {
        lappend heavy $gate
      }
      dict set choices [$gate getName] $gate_choices
    }
    if {[llength $heavy] == 0} {
      break
    }
    foreach gate $heavy {
      set copy [bisect_entry_gate $gate]
      if {$copy ne ""} {
        lappend gates $copy
        incr splits
      }
    }
  }

  # the common delay: the least that every gate can reach
  set target 0.0
  foreach gate $gates {
    set gate_choices [dict get $choices [$gate getName]]
    if {[llength $gate_choices] > 0} {
      set target [expr {max($target, [tcl::mathfunc::min {*}[lmap choice $gate_choices {lindex $choice 1}]])}]
    }
  }
  set short 0
  foreach gate $gates {
    set gate_choices [dict get $choices [$gate getName]]
    if {[llength $gate_choices] == 0} {
      set master ICGx8DC_ASAP7_75t_SL
      incr short
    } else {
      set master [nearest_gate $gate_choices $target]
    }
    if {$master ne [[$gate getMaster] getName]} {
      $gate swapMaster [[ord::get_db] findMaster $master]
    }
  }
  unset_propagated_clock [all_clocks]
  puts [format "cts: %d entry gates sized for %.1f ps of delay at the slow corner after %d more splits, %d over %s ps of slew" \
    [llength $gates] $target $splits $short $::env(ENTRY_GATE_SLEW_PS)]
  return $gates
}

# One clock from its port: root buffer, trunk to the centre, the ungated
# registers on a net of their own and a feed to each clock gate, whose
# gate then stands at the centre of its sinks. Returns the nets for the
# tree builder.
proc build_clock_structure {port centre} {
  global buffer_distance
  set block [ord::get_db_block]
  set master $::env(CTS_ROOT_BUFFER)
  set port_net [[$block findBTerm $port] getNet]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  set gates {}
  set entry_gates {}
  set registers {}
  foreach iterm [$port_net getITerms] {
    if {![is_clock_gate [$iterm getInst]]} {
      lappend registers $iterm
    } elseif {[is_entry_gate [$iterm getInst]]} {
      lappend entry_gates [$iterm getInst]
    } else {
      lappend gates [$iterm getInst]
    }
  }

  # root and trunk
  set net [new_clock_net ${port}_root]
  place_clock_buffer clock_root_$port $master $port_net $net {*}$pin_point
  set index 0
  if {abs([lindex $centre 0] - [lindex $pin_point 0]) + abs([lindex $centre 1] - [lindex $pin_point 1]) > $buffer_distance / 10} {
    foreach point [path_points $pin_point $centre $buffer_distance] {
      incr index
      set next [new_clock_net ${port}_trunk$index]
      place_clock_buffer clock_trunk${index}_$port $master $net $next {*}$point
      set net $next
    }
  }
  puts [format "cts: %s root at (%.1f, %.1f) um, %d trunk buffers to (%.1f, %.1f) um" $port \
    [ord::dbu_to_microns [lindex $pin_point 0]] [ord::dbu_to_microns [lindex $pin_point 1]] $index \
    [ord::dbu_to_microns [lindex $centre 0]] [ord::dbu_to_microns [lindex $centre 1]]]

  # ungated registers
  set register_net [new_clock_net ${port}_regs]
  place_clock_buffer clock_regs_$port $master $net $register_net {*}$centre
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $register_net
  }
  set tree_nets [list [$register_net getName]]

  # entry gates at their words, on a tree of their own
  # An entry gate drives one word's flops straight, with no tree below it.
  # Its clock pins get their own net from the centre, so the balance below
  # can move all entry gates ahead of the registers by the gates' delay.
  if {[llength $entry_gates] > 0} {
    set entry_gates [split_entry_gates $entry_gates]
    set gate_net [new_clock_net ${port}_gates]
    place_clock_buffer clock_gates_$port $master $net $gate_net {*}$centre
    foreach gate $entry_gates {
      lassign [sink_centre [[$gate getFirstOutput] getNet]] x y
      $gate setLocation $x $y
      foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq $port_net} {
          $iterm disconnect
          $iterm connect $gate_net
        }
      }
    }
    lappend tree_nets [$gate_net getName]
    puts "cts: $port feeds [llength $entry_gates] entry gates from its centre"
  }

  # clock gates at their sinks, each on its own feed from the centre
  foreach gate $gates {
    set gated_net [[$gate getFirstOutput] getNet]
    lassign [sink_centre $gated_net] x y
    $gate setLocation $x $y
    set clock_pin ""
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] eq $port_net} {
        set clock_pin $iterm
      }
    }
    $clock_pin disconnect
    set feed [new_clock_net [$gated_net getName]_feed0]
    place_clock_buffer clock_feed0_[$gated_net getName] $master $net $feed {*}$centre
    set feeds 0
    foreach point [lrange [path_points $centre [list $x $y] $buffer_distance] 0 end-1] {
      incr feeds
      set next [new_clock_net [$gated_net getName]_feed$feeds]
      place_clock_buffer clock_feed${feeds}_[$gated_net getName] $master $feed $next {*}$point
      set feed $next
    }
    $clock_pin connect $feed
    lappend tree_nets [$gated_net getName]
    puts [format "cts: %s at (%.1f, %.1f) um, %d sinks, %d feed buffers" [$gate getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {[llength [$gated_net getITerms]] - 1}] [expr {$feeds + 1}]]
  }
  return $tree_nets
}

# The centre sits two rows inside the core's inside corner, in the lower leg.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $inside_corner corner_x corner_y
set margin [expr {[$core xMin] - [$die xMin]}]
set centre [list [expr {$corner_x - $margin - 2 * $row_height}] [expr {$corner_y - $margin - 2 * $row_height}]]
set tree_nets [build_clock_structure core_clk $centre]

# apb_clk's registers sit by its pin, so its centre is the root.
set apb_box [[lindex [[$block findBTerm apb_clk] getBPins] 0] getBBox]
lappend tree_nets {*}[build_clock_structure apb_clk \
  [list [expr {([$apb_box xMin] + [$apb_box xMax]) / 2}] [expr {([$apb_box yMin] + [$apb_box yMax]) / 2}]]]

size_entry_gates [lmap inst [$block getInsts] {expr {[is_entry_gate $inst] ? $inst : [continue]}}]
detailed_placement

# sinks of the trees, each with its tree net, to find any that the tree
# builder leaves unconnected
set tree_sinks {}
foreach name $tree_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_sinks [list $iterm $name]
    }
  }
}

# trees below the structure
# Nets behind a clock gate get a tree only when they are listed.
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

# In r29's first tree one copy of a split entry gate came out of the tree
# builder with its clock pin on no net, and its twelve flops unclocked.
# Such a sink is hung on the leaf of its nearest neighbour from the same
# tree net, and the stage reports it.
set dropped 0
foreach entry $tree_sinks {
  lassign $entry iterm name
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  set nearest_distance inf
  foreach other $tree_sinks {
    lassign $other other_iterm other_name
    if {$other_name ne $name || [$other_iterm getNet] eq "NULL"} {
      continue
    }
    lassign [[$other_iterm getInst] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $other_iterm
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: [[$iterm getInst] getName] lost its clock in the tree builder and has no neighbour on $name"
  }
  $iterm connect [$nearest getNet]
  incr dropped
  puts [format "cts: %s/%s left unconnected by the tree builder, hung on %s beside %s, %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$nearest getNet] getName] \
    [[$nearest getInst] getName] [ord::dbu_to_microns $nearest_distance]]
}
puts "cts: $dropped tree sinks left unconnected by the tree builder and hung on a neighbour's leaf"

# SRAM clock pins on register leaves
# A leaf is a tree buffer that drives registers and was built under the net
# the macro had, so a gated branch is never chosen. An SRAM clock pin loads
# as much as 40 flops (25 fF), and two of them on one leaf of 21 flops gave
# its registers 120 ps of slew at the slow corner. So each SRAM gets a leaf
# of its own: a copy of the nearest register leaf's buffer, fed from the
# same level and placed at the SRAM's clock pin.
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
    if {[$load isInputSignal] && ![$master isBlock] && ![is_clock_gate [$load getInst]] &&
        [lsearch -exact $cts_buffers [$master getName]] < 0} {
      set drives_registers 1
      break
    }
  }
  if {$drives_registers} {
    lappend leaves [list $inst [[tree_root_net [$output getNet]] getName] [iterm_location $output]]
  }
}
# The SRAM leaves of a net hang on a copy of that net's driver, fed from the
# level above. Loaded on the net itself, four SRAM leaves slowed every leaf
# under it and put 150 registers up to 57 ps after core_clk's mean (run
# r10's first tree).
set macro_feeds [dict create]
proc macro_feed {feed} {
  if {[dict exists $::macro_feeds [$feed getName]]} {
    return [dict get $::macro_feeds [$feed getName]]
  }
  set output [$feed getFirstOutput]
  if {$output eq "NULL" || [lsearch -exact $::cts_buffers [[[$output getInst] getMaster] getName]] < 0} {
    return $feed
  }
  set driver [$output getInst]
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal]} {
      set upper [$pin getNet]
    }
  }
  lassign [$driver getLocation] x y
  set net [new_clock_net [$feed getName]_macros]
  place_clock_buffer clock_macro_feed[dict size $::macro_feeds] [[$driver getMaster] getName] $upper $net $x $y
  dict set ::macro_feeds [$feed getName] $net
  return $net
}

set macro_leaves 0
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  lassign [iterm_location $iterm] x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_root location
    if {$leaf_root ne $root_name} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf under $root_name for [$iterm getName]"
  }
  foreach leaf_pin [$best getITerms] {
    if {[$leaf_pin isInputSignal]} {
      set feed [$leaf_pin getNet]
    }
  }
  incr macro_leaves
  set net [new_clock_net [[[$best getFirstOutput] getNet] getName]_macro$macro_leaves]
  set feed [macro_feed $feed]
  place_clock_buffer clock_macro$macro_leaves [[$best getMaster] getName] $feed $net $x $y
  $iterm connect $net
  puts [format "cts: %s on a copy of %s, fed from %s, %.1f um away" [$iterm getName] [$best getName] \
    [$feed getName] [ord::dbu_to_microns $best_distance]]
}
detailed_placement

# leaf offsets from the clock's mean
# Mean late arrival of each leaf net's registers against their clock's
# mean, in ps, as a dict of leaf net name to offset.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc leaf_offsets {clock} {
  set branch_of [clock_branches $clock]
  set arrivals {}
  set sum 0.0
  set count 0
  sta::find_timing
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $branch_of [$inst getName]]} {
      continue
    }
    # A gate's own output net keeps the signal type that synthesis gave it,
    # so the leaf is the net on the clock pin, whatever its type.
    set arrival [clock_arrival $pin]
    dict lappend arrivals [[[sta::sta_to_db_pin $pin] getNet] getName] $arrival
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set offsets {}
  foreach {leaf_name values} $arrivals {
    dict set offsets $leaf_name [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values] - $mean}]
  }
  return $offsets
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  return [expr {$inst ne "NULL" && [lsearch -exact $::cts_buffers [[$inst getMaster] getName]] >= 0}]
}

# branch buffers pushed off an SRAM
# The tree builder moves a branch point that falls on a macro out of it,
# which can leave the buffer far from its loads. In a trial on r13's
# placement one buffer of the ungated tree stood 51 um south of the ring
# banks between which its nine leaves sit, and their registers came up to
# 44 ps after core_clk's mean at the slow corner, 28 ps of it in that
# buffer's output wire. A buffer with a leaf more than CTS_LEAF_SKEW_PS
# late that stands more than half the buffer distance from the centre of
# its loads is moved to that centre. It is then fed from a new copy of the
# buffer above it, placed on the way from their common driver and as far
# from it as the one above, so the net at that level keeps about its load.
set moved_buffers 0
foreach clock {core_clk apb_clk} {
  set late_nets {}
  foreach {leaf_name offset} [leaf_offsets $clock] {
    set output [[$block findNet $leaf_name] getFirstOutput]
    if {$offset > $::env(CTS_LEAF_SKEW_PS) && $output ne "NULL" && [is_tree_buffer [$output getInst]]} {
      lappend late_nets [[[buffer_input [$output getInst]] getNet] getName]
    }
  }
  foreach net_name [lsort -unique $late_nets] {
    set net [$block findNet $net_name]
    set buffer [[$net getFirstOutput] getInst]
    # root, trunk and feeds stay where the structure put them
    if {[lsearch -exact $tree_nets $net_name] >= 0 || ![is_tree_buffer $buffer]} {
      continue
    }
    lassign [sink_centre $net] x y
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $buffer_distance / 2} {
      continue
    }
    set upper_net [[buffer_input $buffer] getNet]
    set upper [[$upper_net getFirstOutput] getInst]
    if {![is_tree_buffer $upper] || [[buffer_input $upper] getNet] eq "NULL"} {
      continue
    }
    set tap_net [[buffer_input $upper] getNet]
    if {[$tap_net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [[[$tap_net getFirstOutput] getInst] getLocation] tap_x tap_y
    lassign [$upper getLocation] upper_x upper_y
    set reach [expr {abs($upper_x - $tap_x) + abs($upper_y - $tap_y)}]
    set length [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    set fraction [expr {min(1.0, double($reach) / max(1, $length))}]
    set feed [new_clock_net ${net_name}_feed]
    place_clock_buffer clock_branch_feed[incr moved_buffers] [[$upper getMaster] getName] $tap_net $feed \
      [expr {$tap_x + $fraction * ($x - $tap_x)}] [expr {$tap_y + $fraction * ($y - $tap_y)}]
    set input [buffer_input $buffer]
    $input disconnect
    $input connect $feed
    $buffer setLocation $x $y
    puts [format "cts: %s moved %.1f um to the centre of its loads, fed from a copy of %s" [$buffer getName] \
      [ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]] [$upper getName]]
  }
}
if {$moved_buffers > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# late leaves far from the buffer above them
# The tree builder can hang a leaf under a buffer that serves leaves far
# from it. In r20's tree two leaves of the point queue stood 82 um north
# of their level-3 buffer, whose other seven leaves sit around it, and
# their registers came +50 ps after core_clk's mean at SS before the late
# leaf swap below and +41 ps after it. Moving that buffer to the centre of
# its loads, as above, would not help, since the centre lies among the
# seven. A late leaf whose buffer stands more than the buffer distance
# from the buffer above it is fed, with the other such leaves of that
# buffer, from a new copy of that buffer, placed on the way from its own
# driver toward the far leaves' centre and as far from it as the buffer
# it copies, so the far leaves see about the delay of the near ones.
set far_copies 0
foreach clock {core_clk apb_clk} {
  set far {}
  foreach {leaf_name offset} [leaf_offsets $clock] {
    set output [[$block findNet $leaf_name] getFirstOutput]
    if {$offset <= $::env(CTS_LEAF_SKEW_PS) || $output eq "NULL" || ![is_tree_buffer [$output getInst]]} {
      continue
    }
    set leaf_buffer [$output getInst]
    set upper_net [[buffer_input $leaf_buffer] getNet]
    if {$upper_net eq "NULL" || [lsearch -exact $tree_nets [$upper_net getName]] >= 0 ||
        [$upper_net getFirstOutput] eq "NULL"} {
      continue
    }
    set upper [[$upper_net getFirstOutput] getInst]
    if {![is_tree_buffer $upper]} {
      continue
    }
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    lassign [$upper getLocation] upper_x upper_y
    if {abs($leaf_x - $upper_x) + abs($leaf_y - $upper_y) > $buffer_distance} {
      dict lappend far [$upper_net getName] $leaf_buffer
    }
  }
  dict for {upper_name leaf_buffers} $far {
    set upper_net [$block findNet $upper_name]
    set upper [[$upper_net getFirstOutput] getInst]
    # a buffer all of whose loads are far is left as it is
    set loads 0
    foreach iterm [$upper_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads <= [llength $leaf_buffers]} {
      continue
    }
    set tap_net [[buffer_input $upper] getNet]
    if {$tap_net eq "NULL" || [$tap_net getFirstOutput] eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach leaf_buffer $leaf_buffers {
      lassign [$leaf_buffer getLocation] leaf_x leaf_y
      set sum_x [expr {$sum_x + $leaf_x}]
      set sum_y [expr {$sum_y + $leaf_y}]
    }
    set x [expr {$sum_x / [llength $leaf_buffers]}]
    set y [expr {$sum_y / [llength $leaf_buffers]}]
    lassign [[[$tap_net getFirstOutput] getInst] getLocation] tap_x tap_y
    lassign [$upper getLocation] upper_x upper_y
    set reach [expr {abs($upper_x - $tap_x) + abs($upper_y - $tap_y)}]
    set length [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    set fraction [expr {min(1.0, double($reach) / max(1, $length))}]
    set copy_net [new_clock_net ${upper_name}_far]
    place_clock_buffer clock_far_copy[incr far_copies] [[$upper getMaster] getName] $tap_net $copy_net \
      [expr {$tap_x + $fraction * ($x - $tap_x)}] [expr {$tap_y + $fraction * ($y - $tap_y)}]
    foreach leaf_buffer $leaf_buffers {
      set input [buffer_input $leaf_buffer]
      $input disconnect
      $input connect $copy_net
    }
    puts [format "cts: %d far leaves of %s (%s) fed from a copy of it, %.1f um from its driver" \
      [llength $leaf_buffers] [$upper getName] [join [lmap leaf_buffer $leaf_buffers {$leaf_buffer getName}] {, }] \
      [ord::dbu_to_microns [expr {int($fraction * $length)}]]]
  }
}
if {$far_copies > 0} {
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $far_copies copies for far leaves"

# gated branches against the ungated one
# The tree builder balances each listed net on its own, so a gate's branch
# and the ungated registers differ by the gate, its feed and the depth of
# the two trees. Each branch gets the number of delay buffers at its feed
# that brings the branch means at the slow corner closest to their clock's
# mean. A buffer adds 25 to 28 ps there, so a branch can only be set to
# within about half of that.
proc branch_feed_pin {clock branch} {
  set block [ord::get_db_block]
  if {$branch eq $clock} {
    set inst [$block findInst clock_regs_$clock]
  } elseif {$branch eq "entry gates"} {
    set inst [$block findInst clock_gates_$clock]
  } else {
    set inst [$block findInst $branch]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  error "cts: no clock input on [$inst getName]"
}

# Delay buffers for each branch (at most limit each) that bring the branch
# means closest to the clock's mean, fewest buffers first among equals.
proc branch_delay_counts {figures step limit} {
  set size [llength $figures]
  set counts [lrepeat $size 0]
  set best $counts
  set best_cost inf
  set best_total 0
  while {1} {
    set sum 0.0
    set weight 0
    foreach figure $figures count $counts {
      lassign $figure branch_weight branch_mean
      set sum [expr {$sum + $branch_weight * ($branch_mean + $count * $step)}]
      incr weight $branch_weight
    }
    set mean [expr {$sum / $weight}]
    set cost 0.0
    foreach figure $figures count $counts {
      set cost [expr {max($cost, abs([lindex $figure 1] + $count * $step - $mean))}]
    }
    set total [tcl::mathop::+ {*}$counts]
    if {$cost < $best_cost - 0.5 || ($cost < $best_cost + 0.5 && $total < $best_total)} {
      set best $counts
      set best_cost $cost
      set best_total $total
    }
    set index 0
    while {$index < $size} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
      if {[lindex $counts $index] <= $limit} {
        break
      }
      lset counts $index 0
      incr index
    }
    if {$index == $size} {
      break
    }
  }
  return [list $best $best_cost]
}
# The entry gates share one feed, so their registers count as one branch
# here, weighted by their number; each gate is trimmed on its own later.
# The group is set ENTRY_GATE_LEAD_PS ahead of the clock's mean, because the
# trim can always slow a gate down but can't speed up one that is already
# the strongest of its class. Balanced on the mean, 122 of 647 gates, 99
# of them in the triangle queue, stayed up to 32.9 ps late at SS. Only
# core_clk's gates are trimmed, so apb_clk's one gate keeps no lead; with
# it, the gate's three registers stayed 20.0 ps early.
proc entry_gates_as_one {clock latencies} {
  set block [ord::get_db_block]
  set result {}
  set count 0
  set sum 0.0
  set low inf
  set high -inf
  foreach {branch figure} $latencies {
    set inst [$block findInst $branch]
    if {$inst eq "NULL" || ![is_entry_gate $inst]} {
      dict set result $branch $figure
      continue
    }
    lassign $figure branch_count branch_mean branch_low branch_high
    incr count $branch_count
    set sum [expr {$sum + $branch_count * $branch_mean}]
    set low [expr {min($low, $branch_low)}]
    set high [expr {max($high, $branch_high)}]
  }
  if {$count > 0} {
    set lead [expr {$clock eq "core_clk" ? $::env(ENTRY_GATE_LEAD_PS) : 0}]
    dict set result "entry gates" [list $count [expr {$sum / $count + $lead}] $low $high]
  }
  return $result
}

set delay_buffers 0
set step $::env(CTS_DELAY_STEP_PS)
foreach clock {core_clk apb_clk} {
  set branch_of [clock_branches $clock]
  for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
    set latencies [entry_gates_as_one $clock [branch_latencies $clock $branch_of]]
    set figures [lmap {branch figure} $latencies {lrange $figure 0 1}]
    set means [lmap figure $figures {lindex $figure 1}]
    set limit [expr {min(4, int(ceil(([tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]) / $step)) + 1)}]
    lassign [branch_delay_counts $figures $step $limit] counts cost
    foreach {branch figure} $latencies count $counts {
      puts [format "cts: %s round %d, %s: %d registers, mean %.1f ps, %d delay buffers" \
        $clock $round $branch [lindex $figure 0] [lindex $figure 1] $count]
      if {$count == 0} {
        continue
      }
      set pin [branch_feed_pin $clock $branch]
      lassign [[$pin getInst] getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        incr delay_buffers
        set input [$pin getNet]
        set output [new_clock_net ${clock}_delay$delay_buffers]
        $pin disconnect
        $pin connect $output
        place_clock_buffer clock_delay${delay_buffers}_$clock $::env(CTS_DELAY_BUFFER) $input $output $x $y
      }
    }
    puts [format "cts: %s round %d, branch means expected within %.1f ps of the clock's" $clock $round $cost]
    if {[tcl::mathop::+ {*}$counts] == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# leaves against their clock's mean
# Within one net the tree builder still leaves some leaves early, and a few
# registers hang one level up. The registers of such a net move behind
# delay buffers of their own, so that no leaf's mean lies more than
# CTS_LEAF_SKEW_PS before its clock's mean. The net's own driver stays as
# it is, since it may feed a lower level too. Late leaves are left to the
# step above: a stronger buffer there loads the level above, and with 38
# leaves resized every branch came 25 to 35 ps later.
# Registers hung on a net beside tree buffers sit a buffer level above
# their neighbours. In r27 lane 2's queue_write_reg, alone on a level-2
# net of its gate's tree, ended -34.2 ps from core_clk's mean at SS, but
# read only -20.0 ps at this step, because the entry gates still stand
# ENTRY_GATE_LEAD_PS ahead and the trim below moves the clock's mean
# later. Against its own branch's mean it read -46.0 ps. Such registers
# are therefore measured against their branch's mean as well, and they go
# behind delay buffers alone: a copy of the driver would load the level
# that feeds the other buffers, and a copy of a clock gate would lack its
# enables. A gate's net with no tree buffer on it is left to the entry
# gate trim.
set leaf_delays 0
set leaf_nets 0
foreach clock {core_clk apb_clk} {
  set branch_of [clock_branches $clock]
  set latencies [branch_latencies $clock $branch_of]
  set total 0
  set sum 0.0
  dict for {branch figure} $latencies {
    lassign $figure count mean
    incr total $count
    set sum [expr {$sum + $count * $mean}]
  }
  set clock_mean [expr {$sum / $total}]
  foreach {leaf_name offset} [leaf_offsets $clock] {
    set leaf [$block findNet $leaf_name]
    set driver [[$leaf getFirstOutput] getInst]
    set registers {}
    set tree_buffers 0
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_tree_buffer [$iterm getInst]]} {
        incr tree_buffers
      }
      if {![is_clock_repeater [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] == 0 || ([is_clock_gate $driver] && $tree_buffers == 0)} {
      continue
    }
    set name [[[lindex $registers 0] getInst] getName]
    if {$tree_buffers > 0 && [dict exists $branch_of $name]} {
      set branch_offset [expr {$offset + $clock_mean - [lindex [dict get $latencies [dict get $branch_of $name]] 1]}]
      puts [format "cts: %d registers beside %d tree buffers on %s, %+.1f ps from the clock's mean, %+.1f ps from their branch's" \
        [llength $registers] $tree_buffers $leaf_name $offset $branch_offset]
      set offset [expr {min($offset, $branch_offset)}]
    }
    if {$offset >= -$::env(CTS_LEAF_SKEW_PS)} {
      continue
    }
    lassign [[[lindex $registers 0] getInst] getLocation] x y
    set target [new_clock_net ${clock}_leaf[incr leaf_nets]]
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $target
    }

    # The buffer next to the registers of a leaf copies the leaf's driver,
    # the rest are delay buffers.
    set buffers [expr {max(1, int(round(-$offset / $step)))}]
    set master [expr {$tree_buffers > 0 ? $::env(CTS_DELAY_BUFFER) : [[$driver getMaster] getName]}]
    for {set index 1} {$index <= $buffers} {incr index} {
      incr delay_buffers
      incr leaf_delays
      if {$index == $buffers} {
        set input $leaf
      } else {
        set input [new_clock_net ${clock}_delay$delay_buffers]
      }
      place_clock_buffer clock_delay${delay_buffers}_$clock $master $input $target $x $y
      set master $::env(CTS_DELAY_BUFFER)
      set target $input
    }
  }
}
puts "cts: $delay_buffers delay buffers, $leaf_delays of them on $leaf_nets early leaves"

# late leaves by threshold voltage swaps
# A leaf far from the buffer above it still comes late. In r17's tree two
# leaves of the point queue hung 97 um from their level-3 buffer, and their
# registers read +35 ps from core_clk's mean at SS, against the skew
# check's 30 ps. The buffer of a leaf whose mean lies more than
# CTS_LEAF_SKEW_PS after its clock's mean is swapped to the next faster
# threshold voltage. The swap keeps the footprint and nearly the input
# load, so the level above does not slow down, as it did when late leaves
# were given stronger buffers.
estimate_parasitics -placement
set late_swaps 0
foreach clock {core_clk apb_clk} {
  foreach {leaf_name offset} [leaf_offsets $clock] {
    if {$offset <= $::env(CTS_LEAF_SKEW_PS)} {
      continue
    }
    set driver [[[$block findNet $leaf_name] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[is_clock_gate $driver] || ![regexp {^(.*)_(L|R)$} $master -> base flavour]} {
      continue
    }
    set faster ${base}_[expr {$flavour eq "R" ? "L" : "SL"}]
    if {[[ord::get_db] findMaster $faster] eq "NULL"} {
      continue
    }
    replace_cell [$driver getName] $faster
    incr late_swaps
    puts [format "cts: late leaf %s at %+.1f ps: %s %s to %s" $leaf_name $offset [$driver getName] $master $faster]
  }
}
estimate_parasitics -placement
puts "cts: $late_swaps late leaf buffers swapped to a faster threshold voltage"

# entry gates against their clock's mean
# The balance above sets the entry gates' registers on the clock's mean as a
# group, but each gate's delay follows its own load, so each is trimmed
# alone, in rounds timed on fresh estimates. A gate whose registers lie more
# than ENTRY_GATE_TRIM_PS after the mean at the slow corner moves one step
# up a ladder of the kit's gates that can still carry its flops (see
# gate_drive in the RTL package), from weak and R to strong and SL. One
# early by more than half a delay step gets a delay buffer at its clock pin,
# and one early by less moves a step down the ladder, or gets the small
# trim buffer when it stands on the lowest step.

# Offsets count from the mean of the registers behind no entry gate, which
# the trim does not move. Most registers sit behind entry gates, so against
# the mean of all registers each round would chase its own moves.
proc entry_gate_offsets {gates clock_pin_of} {
  sta::find_timing
  set behind_gates {}
  foreach gate $gates {
    foreach iterm [[[$gate getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set behind_gates [[$iterm getInst] getName] 1
      }
    }
  }
  set sum 0.0
  set count 0
  dict for {name pin} $clock_pin_of {
    if {![dict exists $behind_gates $name]} {
      set sum [expr {$sum + [clock_arrival $pin]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set offsets {}
  foreach gate $gates {
    set arrivals {}
    set slew 0.0
    foreach iterm [[[$gate getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $clock_pin_of [[$iterm getInst] getName]]} {
        set pin [dict get $clock_pin_of [[$iterm getInst] getName]]
        lappend arrivals [clock_arrival $pin]
        set slew [expr {max($slew, [sta::Vertex_slew [lindex [$pin vertices] 0] rise max] * 1e12)}]
      }
    }
    if {[llength $arrivals] > 0} {
      dict set offsets [$gate getName] [list [llength $arrivals] \
        [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals] - $mean}] $slew]
    }
  }
  return $offsets
}

set clock_pin_of {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set clock_pin_of [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}
set entry_gates [lmap inst [$block getInsts] {expr {[is_entry_gate $inst] ? $inst : [continue]}}]
set trim_limit $::env(ENTRY_GATE_TRIM_PS)
set trim_moves 0
set trim_delays 0
for {set round 1} {$round <= $::env(ENTRY_GATE_TRIM_ROUNDS)} {incr round} {
  set offsets [entry_gate_offsets $entry_gates $clock_pin_of]
  set worst 0.0
  set worst_slew 0.0
  set moves 0
  foreach gate $entry_gates {
    if {![dict exists $offsets [$gate getName]]} {
      continue
    }
    lassign [dict get $offsets [$gate getName]] flops offset slew
    set worst [expr {max($worst, abs($offset))}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {abs($offset) <= $trim_limit && $slew <= $::env(ENTRY_GATE_SLEW_PS)} {
      continue
    }

    # The table gives the change of delay between masters at this load.
    # Where the estimate's slew exceeds the limit, only a master that the
    # table finds stronger by that ratio will do. A gate keeps its input
    # class: in a trial that let late gates move up to the DC gates, 229
    # of 615 ended as ICGx8DC_SL, their extra input load slowed the tree
    # leaves that feed them to 216 ps of slew, and those gates came later
    # still (56.7 ps after the mean).
    set load [gate_load $gate]
    set current [[$gate getMaster] getName]
    lassign [gate_timing $current $load] current_delay current_slew
    set class [expr {[is_dc_gate $current] ? "DC" : "plain"}]
    set choices [gate_choices $load $class]
    if {$slew > $::env(ENTRY_GATE_SLEW_PS)} {
      set ceiling [expr {$current_slew * $::env(ENTRY_GATE_SLEW_PS) / $slew}]
      set choices [lmap choice $choices {
        expr {[lindex [gate_timing [lindex $choice 0] $load] 1] <= $ceiling ? $choice : [continue]}
      }]
    }
    if {[llength $choices] == 0} {
      set strongest [expr {$class eq "DC" ? "ICGx8DC_ASAP7_75t_SL" : "ICGx5_ASAP7_75t_SL"}]
      set choices [list [list $strongest [lindex [gate_timing $strongest $load] 0]]]
    }
    set wanted [expr {$current_delay - $offset}]
    set master [nearest_gate $choices $wanted]
    set missing [expr {$wanted - [lindex [gate_timing $master $load] 0]}]

    # a lead that no master takes up goes behind delay buffers
    set buffers {}
    if {$missing > $step / 2.0} {
      set count [expr {int(round($missing / $step))}]
      set buffers [lrepeat $count $::env(CTS_DELAY_BUFFER)]
      set master [nearest_gate $choices [expr {$wanted - $count * $step}]]
    } elseif {$missing > $trim_limit} {
      set buffers [list $::env(ENTRY_GATE_TRIM_BUFFER)]
    }
    if {$master ne $current} {
      replace_cell [$gate getName] $master
      incr moves
    }
    if {[llength $buffers] > 0} {
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_pin $iterm
        }
      }
      lassign [$gate getLocation] x y
      foreach buffer $buffers {
        set input [$clock_pin getNet]
        set output [new_clock_net [$gate getName]_delay[incr trim_delays]]
        $clock_pin disconnect
        $clock_pin connect $output
        place_clock_buffer clock_delay[incr delay_buffers]_core_clk $buffer $input $output $x $y
      }
      incr moves
    }
  }
  puts [format "cts: entry gate round %d, worst %.1f ps from the mean, worst slew %.1f ps, %d gates moved" \
    $round $worst $worst_slew $moves]
  incr trim_moves $moves
  if {$moves == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: [llength $entry_gates] entry gates, $trim_moves trim moves, $trim_delays delay buffers"
set worst_gate ""
set worst 0.0
set slew_gate ""
set worst_slew 0.0
set over 0
dict for {name figure} [entry_gate_offsets $entry_gates $clock_pin_of] {
  lassign $figure flops offset slew
  if {abs($offset) >= abs($worst)} {
    set worst $offset
    set worst_gate $name
  }
  if {$slew >= $worst_slew} {
    set worst_slew $slew
    set slew_gate $name
  }
  if {$slew > $::env(ENTRY_GATE_SLEW_PS)} {
    incr over
  }
}
puts [format "cts: entry gates after the trim, worst %+.1f ps from the mean (%s)" $worst $worst_gate]
puts [format "cts: entry gates after the trim, worst slew %.1f ps at the slow corner (%s), %d over %s ps" \
  $worst_slew $slew_gate $over $::env(ENTRY_GATE_SLEW_PS)]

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
# Shift mode sees none of the functional setup paths, and its hold buffers
# on SRAM inputs cost 13.2 ps of functional setup in a trial on the frozen
# RTL. Setup is repaired again without taking buffers out, so the shift
# repair's buffers stay, and shift hold is reported once more.
read_constraints
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal \
  -setup_margin $::env(SETUP_SLACK_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION_PCT) \
  -repair_tns $::env(REPAIR_TNS_PCT)
detailed_placement
estimate_parasitics -placement
check_shift_setup cts $function_setup $function_tns
read_shift_constraints
estimate_parasitics -placement
puts "cts: shift-mode hold after the setup repair"
report_worst_slack -min -digits 1 >> $shift_report
read_constraints
estimate_parasitics -placement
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
