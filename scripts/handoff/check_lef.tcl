# The LEF abstract read back: size, pins and obstructions, and nothing of it in the notch
source [file join [file dirname [info script]] geometry.tcl]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

foreach name {HANDOFF_LEF HANDOFF_DEF} {
  if {![file exists $::env($name)]} {
    error "check abstract: no file at '$::env($name)' ($name)"
  }
}
source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
read_lef $::env(HANDOFF_LEF)
set top $::env(DESIGN_TOP)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "check abstract: $::env(HANDOFF_LEF) has no macro $top"
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
proc rect_text {rect} {
  lassign $rect x1 y1 x2 y2
  return "([um $x1], [um $y1]) to ([um $x2], [um $y2])"
}

# The outline, the port count and the layers of the signal wiring come from
# the final DEF, which the abstract must describe.
set handle [open $::env(HANDOFF_DEF)]
set points {}
set def_ports ""
set scale ""
set section ""
set wiring {}
while {[gets $handle line] >= 0} {
  if {$section eq "NETS"} {
    if {[regexp {^END NETS} $line]} {
      set section done
    } elseif {[regexp {(?:ROUTED|NEW) (\w+)} $line -> layer]} {
      dict incr wiring $layer
    }
    continue
  }
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> scale]} {
    continue
  }
  if {[regexp {^DIEAREA (.*);} $line -> text]} {
    foreach {x y} [regsub -all {[()]} $text ""] {
      lappend points [list $x $y]
    }
  }
  if {[regexp {^PINS (\d+) ;} $line -> def_ports]} {
    continue
  }
  if {[regexp {^NETS \d+ ;} $line]} {
    set section NETS
  }
}
close $handle
if {$section ne "done"} {
  error "check abstract: no NETS section in $::env(HANDOFF_DEF)"
}
if {$scale eq "" || [llength $points] < 2 || $def_ports eq ""} {
  error "check abstract: no units, DIEAREA or PINS in $::env(HANDOFF_DEF)"
}
# DEF and the database share one grid only if their units agree.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {$scale != $dbu} {
  error "check abstract: the DEF has $scale units per micron, the technology $dbu"
}
if {[llength $points] == 2} {
  lassign $points low high
  set points [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
}
set outline [polygon_rects $points]
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set notch [list $box]
foreach rect $outline {
  set notch [subtract $notch $rect]
}
set outline_area [tcl::mathop::+ {*}[lmap rect $outline {rect_area $rect}]]

# size
lassign $box x1 y1 x2 y2
puts "macro $top: size [um [$master getWidth]] x [um [$master getHeight]] um, class [$master getType]"
if {[$master getWidth] != $x2 - $x1 || [$master getHeight] != $y2 - $y1} {
  fail "size [um [$master getWidth]] x [um [$master getHeight]] differs from the die's box [um [expr {$x2 - $x1}]] x [um [expr {$y2 - $y1}]]"
}
foreach rect $notch {
  puts "notch: [rect_text $rect]"
}

# An edge of the outline, by the coordinates it lies on, if the rectangle touches it.
proc edge_of {rect} {
  global points
  lassign $rect x1 y1 x2 y2
  foreach from [lrange $points 0 end] to [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $from px1 py1
    lassign $to px2 py2
    if {$px1 == $px2 && ($x1 == $px1 || $x2 == $px1)
        && $y1 >= min($py1, $py2) && $y2 <= max($py1, $py2)} {
      return "x = [um $px1]"
    }
    if {$py1 == $py2 && ($y1 == $py1 || $y2 == $py1)
        && $x1 >= min($px1, $px2) && $x2 <= max($px1, $px2)} {
      return "y = [um $py1]"
    }
  }
  return ""
}

# shapes read and shapes in the notch, by kind
set notch_count [dict create pin {0 0} supply {0 0} obstruction {0 0}]

proc check_shape {kind what rect} {
  global box notch notch_count
  lassign $box bx1 by1 bx2 by2
  lassign $rect x1 y1 x2 y2
  lassign [dict get $notch_count $kind] read inside
  incr read
  if {$x1 < $bx1 || $y1 < $by1 || $x2 > $bx2 || $y2 > $by2} {
    fail "$what at [rect_text $rect] lies outside the macro"
  }
  foreach area $notch {
    if {[overlap_area $rect $area] > 0} {
      fail "$what at [rect_text $rect] lies in the notch"
      incr inside
      break
    }
  }
  dict set notch_count $kind [list $read $inside]
}

# pins
set signal_count 0
set supply_layers {}
set layer_count {}
set edge_count {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      check_shape [expr {$type in {POWER GROUND} ? "supply" : "pin"}] "pin $name on $layer" $rect
      incr shapes
      if {$type in {POWER GROUND}} {
        dict set supply_layers $name $layer 1
        continue
      }
      dict incr layer_count $layer
      set edge [edge_of $rect]
      if {$edge eq ""} {
        fail "pin $name on $layer at [rect_text $rect] is not on the outline's edge"
      } else {
        dict incr edge_count $edge
      }
    }
  }
  if {$shapes == 0} {
    fail "pin $name has no shape"
  }
  if {$type ni {POWER GROUND}} {
    incr signal_count
  }
}
puts "signal pins: $signal_count, by layer: $layer_count"
puts "signal pins by edge: $edge_count"
foreach supply [lsort [dict keys $supply_layers]] {
  puts "supply pin $supply on [lsort [dict keys [dict get $supply_layers $supply]]]"
}
set port_count [llength [$master getMTerms]]
if {$port_count != $def_ports} {
  fail "the abstract has $port_count pins, the final DEF $def_ports"
}
set pin_layer $::env(SUPPLY_LAYER)
set below [[[[[ord::get_db_tech] findLayer $pin_layer] getLowerLayer] getLowerLayer] getName]
foreach supply {VDD VSS} {
  foreach layer [list $below $pin_layer] {
    if {![dict exists $supply_layers $supply $layer]} {
      fail "supply pin $supply has no shape on $layer"
    }
  }
}

# The supply layers are left open for the chip above the straps, so no
# signal of the block may run on them.
puts "signal wiring segments by layer: $wiring"
foreach layer [list $below $pin_layer] {
  if {[dict exists $wiring $layer]} {
    fail "[dict get $wiring $layer] signal wire segments run on $layer, which the abstract leaves unobstructed"
  }
}

# obstructions
set obstruction_area {}
set obstruction_count {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  set rect [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  check_shape obstruction "obstruction on $layer" $rect
  dict incr obstruction_count $layer
  if {![dict exists $obstruction_area $layer]} {
    dict set obstruction_area $layer 0
  }
  dict set obstruction_area $layer [expr {[dict get $obstruction_area $layer] + [rect_area $rect]}]
}
foreach layer [dict keys $obstruction_count] {
  puts [format "obstructions on %-3s %4d rectangles, %.2f%% of the outline" \
    $layer [dict get $obstruction_count $layer] [expr {100.0 * [dict get $obstruction_area $layer] / $outline_area}]]
}
set reached 0
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {$name eq "M1"} {
    set reached 1
  }
  if {$reached && [$layer getType] eq "ROUTING" && ![dict exists $obstruction_count $name]} {
    fail "no obstruction on $name, which carries the block's signals"
  }
  if {$name eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}

dict for {kind counts} $notch_count {
  puts "in the notch: [lindex $counts 1] of [lindex $counts 0] $kind shapes"
}
if {[lindex [dict get $notch_count obstruction] 0] == 0 || [lindex [dict get $notch_count supply] 0] == 0} {
  fail "the abstract has no obstruction or no supply shape to judge"
}

foreach message $failures {
  puts "FAIL check abstract: $message"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "check abstract: $::env(HANDOFF_LEF) passed, no pin, supply or obstruction shape in the notch"
