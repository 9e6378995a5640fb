# LEF abstract of the final layout, with the notch left free for the neighbour
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] geometry.tcl]

proc require_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    error "abstract: no $what at '$path'"
  }
}

require_file $::env(HANDOFF_DB) "final database"
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top $::env(DESIGN_TOP)

proc um {value} {
  set text [format %.3f [ord::dbu_to_microns $value]]
  return [string trimright [string trimright $text 0] .]
}

proc rect_line {box} {
  lassign $box x1 y1 x2 y2
  return "RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# the outline as rectangles
set points {}
set vector [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  lappend points [list [$point getX] [$point getY]]
}
set outline [polygon_rects $points]
if {[llength $outline] == 0} {
  error "abstract: the die polygon gives no area"
}
# LEF places the macro's origin at its lower left corner, as the database
# does once the die starts at zero.
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "abstract: the die starts at ([um [$die xMin]], [um [$die yMin]]), not at the origin"
}
puts "abstract: outline of [llength $outline] rectangles in a box of [um [$die dx]] x [um [$die dy]] um"

# signal pins
set clock_ports $::env(CLOCK_PORTS)
set pin_shapes {}
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend shapes $layer $rect
      dict lappend pin_shapes $layer $rect
    }
  }
  if {[dict size $shapes] == 0} {
    error "abstract: port $name has no pin shape"
  }
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
  dict set pins $name [list $direction $use $shapes]
}

# supply pins
# The straps on the top two layers are the block's supply pins. Only the
# top layer's are pins in the database, so the layer below comes from the
# grid's own wires.
set pin_layer [$tech findLayer $::env(SUPPLY_LAYER)]
set supply_layers [list [[[$pin_layer getLowerLayer] getLowerLayer] getName] [$pin_layer getName]]
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} {
        continue
      }
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $shapes $layer]} {
      error "abstract: [$bterm getName] has no strap on $layer"
    }
  }
  dict set supplies [$bterm getName] [list [$bterm getSigType] $shapes]
}
if {[dict size $supplies] == 0} {
  error "abstract: the block has no supply port"
}

# obstructions
# Every layer that carries the block's signals or its grid below the supply
# pins is covered over the L, the cut above the top signal layer included.
# Pin shapes are cut out of their layer so that they are reached from outside.
set obstructed {}
set reached 0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {$name eq "M1"} {
    set reached 1
  }
  if {!$reached || [$layer getType] ni {ROUTING CUT}} {
    continue
  }
  lappend obstructed $name
  if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"
      && [[$layer getLowerLayer] getName] eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}
set obstructions {}
foreach layer $obstructed {
  set rects $outline
  if {[dict exists $pin_shapes $layer]} {
    foreach cut [dict get $pin_shapes $layer] {
      set rects [subtract $rects $cut]
    }
  }
  dict set obstructions $layer $rects
}

# LEF
file mkdir [file dirname $::env(HANDOFF_LEF)]
set handle [open $::env(HANDOFF_LEF) w]
puts $handle "VERSION 5.8 ;"
puts $handle {BUSBITCHARS "[]" ;}
puts $handle {DIVIDERCHAR "/" ;}
puts $handle ""
puts $handle "MACRO $top"
puts $handle "  CLASS BLOCK ;"
puts $handle "  FOREIGN $top 0 0 ;"
puts $handle "  ORIGIN 0 0 ;"
puts $handle "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $handle "  SYMMETRY X Y ;"
foreach name [lsort -dictionary [dict keys $pins]] {
  lassign [dict get $pins $name] direction use shapes
  puts $handle "  PIN $name"
  puts $handle "    DIRECTION $direction ;"
  puts $handle "    USE $use ;"
  puts $handle "    PORT"
  dict for {layer rects} $shapes {
    puts $handle "      LAYER $layer ;"
    foreach rect $rects {
      puts $handle "        [rect_line $rect]"
    }
  }
  puts $handle "    END"
  puts $handle "  END $name"
}
dict for {name supply} $supplies {
  lassign $supply use shapes
  puts $handle "  PIN $name"
  puts $handle "    DIRECTION INOUT ;"
  puts $handle "    USE $use ;"
  puts $handle "    PORT"
  foreach layer $supply_layers {
    puts $handle "      LAYER $layer ;"
    foreach rect [dict get $shapes $layer] {
      puts $handle "        [rect_line $rect]"
    }
  }
  puts $handle "    END"
  puts $handle "  END $name"
}
puts $handle "  OBS"
dict for {layer rects} $obstructions {
  puts $handle "    LAYER $layer ;"
  foreach rect $rects {
    puts $handle "      [rect_line $rect]"
  }
}
puts $handle "  END"
puts $handle "END $top"
puts $handle ""
puts $handle "END LIBRARY"
close $handle

puts "abstract: $::env(HANDOFF_LEF), [dict size $pins] signal pins, supply pins [dict keys $supplies] on $supply_layers"
dict for {layer rects} $obstructions {
  puts "abstract: $layer obstructed by [llength $rects] rectangles"
}
