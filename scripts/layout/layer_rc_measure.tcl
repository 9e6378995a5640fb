# Layer R and C per um from OpenRCX on a routed block, for the layer RC check and its generator

# A net is measured on its main layer when that layer carries this share of
# its wire and the net is long enough that pins and vias stay small.
set main_share 0.9
set minimum_net_um 10.0
# A layer needs this much measured wire to be judged at all.
set minimum_layer_um 200.0
set minimum_layer_nets 20

# Extracts the loaded block with the kit's rules and returns the via
# resistance of each cut layer in ohm. The kit's rules hold no via
# resistance, so OpenRCX takes each cut layer's from the database. It must
# run before any figure of ours is set, so that nothing of the estimate can
# reach it.
proc extract_routed_block {} {
  set tech [ord::get_db_tech]
  set via_rcx {}
  for {set level 1} {$level < [$tech getRoutingLayerCount]} {incr level} {
    set cut [[$tech findRoutingLayer $level] getUpperLayer]
    dict set via_rcx [$cut getName] [$cut getResistance]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  return $via_rcx
}

# layer figures as the estimate reads them, in ohm/um and fF/um
proc estimate_figures {} {
  set tech [ord::get_db_tech]
  set figures {}
  for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    lassign [est::dblayer_wire_rc $layer] resistance capacitance
    dict set figures [$layer getName] r [expr {$resistance * 1e-6}]
    dict set figures [$layer getName] c [expr {$capacitance * 1e9}]
  }
  return $figures
}

# wire of a net by layer, along the centre line, and its vias by cut layer
proc wire_of {wire} {
  set lengths {}
  set vias {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set x [$point getX]
    set y [$point getY]
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set point [odb::dbWirePathShape_point_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
      } else {
        set layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
        set length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
      }
      set x [$point getX]
      set y [$point getY]
    }
  }
  return [list $lengths $vias]
}

# Routed signal or clock nets after extraction. Returns the wire in um by
# layer summed over them, and for each net its main layer, its um by layer,
# its vias and its extracted R (ohm) and C with coupling (fF).
proc routed_nets {kind} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total {}
  set nets {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {[$net isSpecial] || $type in {POWER GROUND} || [$net getWire] eq "NULL" ||
        ($kind eq "clock") != ($type eq "CLOCK")} {
      continue
    }
    lassign [wire_of [$net getWire]] lengths vias
    set main ""
    set main_um 0.0
    dict for {layer length} $lengths {
      set um [expr {double($length) / $dbu}]
      dict set lengths $layer $um
      dict set total $layer [expr {[dict exists $total $layer] ? [dict get $total $layer] + $um : $um}]
      if {$um > $main_um} {
        set main $layer
        set main_um $um
      }
    }
    lappend nets [list $main $lengths $vias [$net getTotalResistance] \
      [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]]
  }
  return [list $total $nets]
}

# R and C of the nets that run mainly on one layer, summed by that layer
# Wire on the other layers is taken off at the given figures and the vias
# at the extraction's, which leaves the main layer's share of each net.
proc measure_layers {nets figures via_rcx} {
  set measured {}
  foreach net $nets {
    lassign $net main lengths vias resistance capacitance
    set length_um [::tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    if {$main eq "" || $length_um < $::minimum_net_um} {
      continue
    }
    set main_um [dict get $lengths $main]
    if {$main_um < $::main_share * $length_um} {
      continue
    }
    dict for {layer um} $lengths {
      if {$layer ne $main} {
        set resistance [expr {$resistance - [dict get $figures $layer r] * $um}]
        set capacitance [expr {$capacitance - [dict get $figures $layer c] * $um}]
      }
    }
    dict for {cut count} $vias {
      set resistance [expr {$resistance - [dict get $via_rcx $cut] * $count}]
    }
    foreach {key value} [list um $main_um r $resistance c $capacitance nets 1] {
      dict set measured $main $key [expr {[dict exists $measured $main $key] ? [dict get $measured $main $key] + $value : $value}]
    }
  }
  return $measured
}

# per um figures of a measured layer, and whether there is enough to judge
proc layer_figure {measured layer} {
  set um [dict get $measured $layer um]
  return [list [expr {[dict get $measured $layer r] / $um}] [expr {[dict get $measured $layer c] / $um}]]
}

proc layer_judged {measured layer} {
  return [expr {[dict exists $measured $layer] &&
                [dict get $measured $layer um] >= $::minimum_layer_um &&
                [dict get $measured $layer nets] >= $::minimum_layer_nets}]
}

# The measured layers weighted by their share of the routed wire, which is
# what placement's single figure stands for. Returns um, ohm/um and fF/um.
proc wire_mix {total measured} {
  set weighted_um 0.0
  set weighted_r 0.0
  set weighted_c 0.0
  dict for {layer um} $total {
    if {[dict exists $measured $layer]} {
      lassign [layer_figure $measured $layer] r c
      set weighted_um [expr {$weighted_um + $um}]
      set weighted_r [expr {$weighted_r + $um * $r}]
      set weighted_c [expr {$weighted_c + $um * $c}]
    }
  }
  if {$weighted_um == 0} {
    return [list 0.0 0.0 0.0]
  }
  return [list $weighted_um [expr {$weighted_r / $weighted_um}] [expr {$weighted_c / $weighted_um}]]
}
