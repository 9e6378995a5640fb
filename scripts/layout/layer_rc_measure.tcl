# Layer R and C per um from OpenRCX on a routed block, for the layer RC check and its generator

# A layer is judged only with this much wire on this many nets.
set minimum_layer_um 200.0
set minimum_layer_nets 20

# Extracts the loaded block with the kit's rules, one RC segment for each
# wire shape and one for each via. OpenRCX otherwise merges segments up to
# 50 ohm and folds each via into the wire after it, across layers, so that
# no segment could be put on one layer. It must run before any figure of
# ours is set, so that nothing of the estimate can reach it.
proc extract_routed_block {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules -max_res 0 -no_merge_via_res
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

# Shapes of a wire by the id that OpenRCX gives its segments (the path
# shape's junction id): "wire LAYER um" along the centre line, or "via CUT 0".
proc wire_shapes {wire dbu} {
  set shapes {}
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
      set id [odb::dbWirePathShape_junction_id_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict set shapes $id [list via [[[$via getBottomLayer] getUpperLayer] getName] 0.0]
      } else {
        set um [expr {double(abs([$point getX] - $x) + abs([$point getY] - $y)) / $dbu}]
        dict set shapes $id [list wire [[odb::dbWirePathShape_layer_get $path_shape] getName] $um]
      }
      set x [$point getX]
      set y [$point getY]
    }
  }
  return $shapes
}

# Routed signal or clock nets after extraction, each RC segment put on the
# layer of its shape. A segment's capacitance is taken with its coupling
# at a Miller factor of one, as the estimate counts it. Returns the wire in
# um by layer summed over the nets, and for each net a dict by layer of
# {um ohm fF} and by cut layer of {vias ohm}. Fails when a segment has no
# shape, or the segments' sums miss the net's totals.
proc routed_nets {kind} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total {}
  set nets {}
  set net_r 0.0
  set net_c 0.0
  set segment_r 0.0
  set segment_c 0.0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {[$net isSpecial] || $type in {POWER GROUND} || [$net getWire] eq "NULL" ||
        ($kind eq "clock") != ($type eq "CLOCK")} {
      continue
    }
    set shapes [wire_shapes [$net getWire] $dbu]
    set layers {}
    set cuts {}
    foreach segment [$net getRSegs] {
      set id [$segment getShapeId]
      if {![dict exists $shapes $id]} {
        error "layer rc: net [$net getName]: RC segment [$segment getId] has no wire shape (id $id)"
      }
      lassign [dict get $shapes $id] what layer um
      set ohm [$segment getResistance 0]
      set ff [$segment getCapacitance 0 1.0]
      set segment_r [expr {$segment_r + $ohm}]
      set segment_c [expr {$segment_c + $ff}]
      if {$what eq "via"} {
        lassign [expr {[dict exists $cuts $layer] ? [dict get $cuts $layer] : {0 0.0}}] count sum
        dict set cuts $layer [list [incr count] [expr {$sum + $ohm}]]
      } else {
        lassign [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : {0.0 0.0 0.0}}] sum_um sum_r sum_c
        dict set layers $layer [list [expr {$sum_um + $um}] [expr {$sum_r + $ohm}] [expr {$sum_c + $ff}]]
      }
    }
    dict for {layer figures} $layers {
      set um [lindex $figures 0]
      dict set total $layer [expr {[dict exists $total $layer] ? [dict get $total $layer] + $um : $um}]
    }
    set net_r [expr {$net_r + [$net getTotalResistance]}]
    set net_c [expr {$net_c + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    lappend nets [list [$net getName] $layers $cuts]
  }
  foreach {quantity nets_sum segments_sum} [list R $net_r $segment_r C $net_c $segment_c] {
    if {abs($segments_sum - $nets_sum) > 1e-3 * abs($nets_sum)} {
      error [format "layer rc: the %s nets' segments sum to %s %.6g, their totals to %.6g" $kind $quantity $segments_sum $nets_sum]
    }
  }
  return [list $total $nets]
}

# Per um R and C of each layer: the sums of its segments over the sums of
# their wire, which is the block's own figure and has no error of fit.
# Beside it, the robust standard error of that ratio over the nets, as a
# share, shows how far the figure rests on few nets. Returns by layer: um,
# nets, r, c, r_error and c_error.
proc measure_layers {nets} {
  set sums {}
  foreach net $nets {
    dict for {layer figures} [lindex $net 1] {
      dict lappend sums $layer $figures
    }
  }
  set measured {}
  foreach layer [lsort [dict keys $sums]] {
    set rows [dict get $sums $layer]
    set um 0.0
    set ohm 0.0
    set ff 0.0
    foreach row $rows {
      lassign $row a r c
      set um [expr {$um + $a}]
      set ohm [expr {$ohm + $r}]
      set ff [expr {$ff + $c}]
    }
    if {$um <= 0} {
      continue
    }
    set r [expr {$ohm / $um}]
    set c [expr {$ff / $um}]
    set r_square 0.0
    set c_square 0.0
    foreach row $rows {
      lassign $row a ohm_net ff_net
      set r_square [expr {$r_square + ($ohm_net - $r * $a) ** 2}]
      set c_square [expr {$c_square + ($ff_net - $c * $a) ** 2}]
    }
    dict set measured $layer [dict create um $um nets [llength $rows] r $r c $c \
      r_error [expr {$r > 0 ? sqrt($r_square) / $um / $r : 0.0}] \
      c_error [expr {$c > 0 ? sqrt($c_square) / $um / $c : 0.0}]]
  }
  return $measured
}

# Via resistance by cut layer, ohm a via, from the nets' via segments
proc measure_vias {nets} {
  set sums {}
  foreach net $nets {
    dict for {cut figures} [lindex $net 2] {
      lassign $figures count ohm
      lassign [expr {[dict exists $sums $cut] ? [dict get $sums $cut] : {0 0.0}}] all sum
      dict set sums $cut [list [expr {$all + $count}] [expr {$sum + $ohm}]]
    }
  }
  set vias {}
  foreach cut [lsort [dict keys $sums]] {
    lassign [dict get $sums $cut] count ohm
    dict set vias $cut [list $count [expr {$ohm / $count}]]
  }
  return $vias
}

proc layer_figure {measured layer} {
  return [list [dict get $measured $layer r] [dict get $measured $layer c]]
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
