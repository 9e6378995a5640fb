# Layer R and C per um from OpenRCX on a routed block, for the layer RC check and its generator

# Every routed signal net with at least this much wire enters the fit, so
# that pins and vias stay small beside its wire.
set minimum_net_um 10.0
# A layer's fit is taken only with this much fitted wire on this many nets.
# The check then judges it by the fit's standard error as well.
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

# Per um R and C of each layer, fitted over the nets by least squares.
# Each net's extracted C (coupling included) is taken as the sum over its
# layers of wire length times the layer's figure, as the flow's estimate
# takes it; its extracted R likewise, after its vias at the extraction's
# resistance. Every layer that carries fitted wire is a term of the fit,
# judged or not, so that no layer's wire is counted on another. Returns by
# layer: um and nets of fitted wire, r and c, r_error and c_error, the
# plain standard errors, and r_robust_error and c_robust_error, the robust
# ones, each as a share of the figure.
proc fit_layers {nets via_rcx} {
  set rows {}
  set layers {}
  foreach net $nets {
    lassign $net main lengths vias resistance capacitance
    if {[::tcl::mathop::+ 0.0 {*}[dict values $lengths]] < $::minimum_net_um} {
      continue
    }
    dict for {cut count} $vias {
      set resistance [expr {$resistance - [dict get $via_rcx $cut] * $count}]
    }
    lappend rows [list $lengths $resistance $capacitance]
    foreach layer [dict keys $lengths] {
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  set layers [lsort $layers]
  set count [llength $layers]
  if {[llength $rows] <= $count} {
    error "layer rc: [llength $rows] nets of at least $::minimum_net_um um, too few to fit $count layers"
  }
  # normal equations
  set normal [lrepeat $count [lrepeat $count 0.0]]
  foreach quantity {r c} {
    set moment($quantity) [lrepeat $count 0.0]
    set square($quantity) 0.0
  }
  set fitted {}
  foreach row $rows {
    lassign $row lengths resistance capacitance
    set vector [lmap layer $layers {expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}}]
    for {set i 0} {$i < $count} {incr i} {
      set a [lindex $vector $i]
      if {$a == 0} {
        continue
      }
      set layer [lindex $layers $i]
      dict set fitted $layer um [expr {[dict exists $fitted $layer um] ? [dict get $fitted $layer um] + $a : $a}]
      dict set fitted $layer nets [expr {[dict exists $fitted $layer nets] ? [dict get $fitted $layer nets] + 1 : 1}]
      for {set j 0} {$j < $count} {incr j} {
        lset normal $i $j [expr {[lindex $normal $i $j] + $a * [lindex $vector $j]}]
      }
      lset moment(r) $i [expr {[lindex $moment(r) $i] + $a * $resistance}]
      lset moment(c) $i [expr {[lindex $moment(c) $i] + $a * $capacitance}]
    }
    set square(r) [expr {$square(r) + $resistance * $resistance}]
    set square(c) [expr {$square(c) + $capacitance * $capacitance}]
  }
  set inverse [invert_matrix $normal]
  set freedom [expr {[llength $rows] - $count}]
  foreach quantity {r c} {
    set solution [lmap row $inverse {
      set sum 0.0
      foreach a $row b $moment($quantity) {
        set sum [expr {$sum + $a * $b}]
      }
      set sum
    }]
    # residual sum of squares: y.y - x.(A^T y)
    set explained 0.0
    foreach x $solution b $moment($quantity) {
      set explained [expr {$explained + $x * $b}]
    }
    set variance [expr {max(0.0, $square($quantity) - $explained) / $freedom}]
    # The plain standard error takes every net's residual to have one
    # variance, but a long net's residual is larger than a short one's. The
    # robust (heteroscedasticity-consistent, HC0) error takes each net's own:
    # inverse * (sum of e^2 a a^T) * inverse. On r14 to r16 it was about
    # three times the plain one on M2, whose wire mostly shares short nets
    # with M3.
    set meat [lrepeat $count [lrepeat $count 0.0]]
    foreach row $rows {
      lassign $row lengths resistance capacitance
      set vector [lmap layer $layers {expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}}]
      set residual [expr {$quantity eq "r" ? $resistance : $capacitance}]
      foreach a $vector x $solution {
        set residual [expr {$residual - $a * $x}]
      }
      set weight [expr {$residual * $residual}]
      for {set i 0} {$i < $count} {incr i} {
        set a [lindex $vector $i]
        if {$a == 0} {
          continue
        }
        for {set j 0} {$j < $count} {incr j} {
          lset meat $i $j [expr {[lindex $meat $i $j] + $weight * $a * [lindex $vector $j]}]
        }
      }
    }
    foreach layer $layers x $solution i [lsearch -all $layers *] {
      if {$x <= 0} {
        error "layer rc: the fit gives $layer a $quantity of $x"
      }
      # diagonal of inverse * meat * inverse
      set robust 0.0
      for {set k 0} {$k < $count} {incr k} {
        for {set l 0} {$l < $count} {incr l} {
          set robust [expr {$robust + [lindex $inverse $i $k] * [lindex $meat $k $l] * [lindex $inverse $l $i]}]
        }
      }
      dict set fitted $layer $quantity $x
      dict set fitted $layer ${quantity}_error [expr {sqrt($variance * [lindex $inverse $i $i]) / $x}]
      dict set fitted $layer ${quantity}_robust_error [expr {sqrt($robust) / $x}]
    }
  }
  return $fitted
}

# inverse of a symmetric positive definite matrix by Gauss-Jordan elimination
proc invert_matrix {matrix} {
  set size [llength $matrix]
  set work {}
  for {set i 0} {$i < $size} {incr i} {
    set unit [lrepeat $size 0.0]
    lset unit $i 1.0
    lappend work [concat [lindex $matrix $i] $unit]
  }
  for {set i 0} {$i < $size} {incr i} {
    set best $i
    for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
      if {abs([lindex $work $k $i]) > abs([lindex $work $best $i])} {
        set best $k
      }
    }
    set row [lindex $work $best]
    lset work $best [lindex $work $i]
    set pivot [lindex $row $i]
    if {abs($pivot) < 1e-12} {
      error "layer rc: the fit's normal matrix is singular"
    }
    set row [lmap value $row {expr {$value / $pivot}}]
    lset work $i $row
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} {
        continue
      }
      set factor [lindex $work $k $i]
      if {$factor != 0} {
        lset work $k [lmap value [lindex $work $k] own $row {expr {$value - $factor * $own}}]
      }
    }
  }
  return [lmap row $work {lrange $row $size end}]
}

# per um figures of a fitted layer, and whether it has enough wire for a fit
proc layer_figure {fitted layer} {
  return [list [dict get $fitted $layer r] [dict get $fitted $layer c]]
}

proc layer_judged {fitted layer} {
  return [expr {[dict exists $fitted $layer] &&
                [dict get $fitted $layer um] >= $::minimum_layer_um &&
                [dict get $fitted $layer nets] >= $::minimum_layer_nets}]
}

# The fitted layers weighted by their share of the routed wire, which is
# what placement's single figure stands for. Returns um, ohm/um and fF/um.
proc wire_mix {total fitted} {
  set weighted_um 0.0
  set weighted_r 0.0
  set weighted_c 0.0
  dict for {layer um} $total {
    if {[dict exists $fitted $layer]} {
      lassign [layer_figure $fitted $layer] r c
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
