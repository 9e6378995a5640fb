# Changed nets of the routed ECO, routed in a session of their own
#
# The ECO's third step (flow/eco_route.tcl) writes the patched block as DEF
# with the changed nets unrouted, their global-route guides and their names.
# This session reads them and writes the routed block back as DEF, from
# which that step takes the changed nets' wiring alone.
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set eco_dir $::env(FLOW_DIR)/eco_route
read_def $eco_dir/patched.def
set block [ord::get_db_block]

set handle [open $eco_dir/nets.txt]
set routed_names [split [string trim [read $handle]] \n]
close $handle
set to_route {}
foreach name $routed_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route nets: net $name is not in the patched DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco route nets: net $name still has a wire"
  }
  lappend to_route $net
}
read_guides $eco_dir/guides.txt
foreach net $to_route {
  if {[llength [$net getGuides]] == 0} {
    error "eco route nets: net [$net getName] has no global-route guide"
  }
}

# held nets
# Given routed nets, this router routes every one again over the wires it
# has (2.1 million violations at 60% of its first pass, run r08), so every
# net that is not routed here is made special. Its wire is copied shape by
# shape into special wiring, which the router keeps and routes around.
# Nets farther than ECO_ROUTE_WINDOW_UM from every net to route keep no
# shapes, to save the router's memory. Nothing of these nets goes back into
# the block.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend shapes [list via $via $x $y]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $path_shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths

  # The path iterator leaves out the router's patches (RECT in DEF). The
  # decoder gives each patch's layer and point, and the wire's own entries
  # its four offsets: opcode 14 under the mask 31 in OpenDB's wire coding.
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set patches 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [$decoder getPoint] x y
      lassign [lindex $offsets $patches] dx0 dy0 dx1 dy1
      lappend shapes [list rect [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
        [expr {$x + $dx1}] [expr {$y + $dy1}]]
      incr patches
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {$patches != [llength $offsets]} {
    error "eco route nets: [[$wire getNet] getName] has [llength $offsets] patches in its wire and $patches decoded"
  }
  return $shapes
}

set window [expr {round($::env(ECO_ROUTE_WINDOW_UM) * [$block getDbUnitsPerMicron])}]
set areas {}
foreach net $to_route {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend areas [list [expr {$x0 - $window}] [expr {$y0 - $window}] [expr {$x1 + $window}] [expr {$y1 + $window}]]
}
set route_names {}
foreach net $to_route {
  dict set route_names [$net getName] 1
}
set held 0
set shown 0
set shown_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_names [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    # The pins' box stands for the wire's, which leaves it by a few
    # tracks at most.
    set box [$net getTermBBox]
    set near 0
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {$near} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          lassign $shape kind layer sx0 sy0 sx1 sy1
          odb::dbSBox_create $swire $layer $sx0 $sy0 $sx1 $sy1 NONE
        }
        incr shown_shapes
      }
      incr shown
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route nets: $held nets held as special, $shown of them with their $shown_shapes shapes;\
  [llength $to_route] nets to route"

# route
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -verbose 1

foreach net $to_route {
  if {[$net getWire] eq "NULL"} {
    error "eco route nets: net [$net getName] was not routed"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] && ![dict exists $route_names [$net getName]]} {
    foreach swire [$net getSWires] {
      if {[$net getSigType] ni {POWER GROUND}} {
        odb::dbSWire_destroy $swire
      }
    }
  }
}
write_def $eco_dir/routed.def
