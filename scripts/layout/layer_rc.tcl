# Layer R and C of the flow's estimates against OpenRCX on the routed block
source [file join [file dirname [info script]] .. .. flow common.tcl]

set limit_pct 5.0
set held_layers {M2 M3 M4 M5 M6 M7}
# A net is measured on its main layer when that layer carries this share of
# its wire and the net is long enough that pins and vias stay small.
set main_share 0.9
set minimum_net_um 10.0
# Each held layer needs this much measured wire to be judged at all.
set minimum_layer_um 200.0
set minimum_layer_nets 20
# M1 is held too once signals run this share of their wire on it.
set m1_share 0.01

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  error "layer rc: no database (CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# extraction
# It runs before the flow's figures are set, so that nothing of the
# estimate can reach it. The kit's rules hold no via resistance, and
# OpenRCX takes each cut layer's from the database, which is noted here.
for {set level 1} {$level < [$tech getRoutingLayerCount]} {incr level} {
  set cut [[$tech findRoutingLayer $level] getUpperLayer]
  dict set via_rcx [$cut getName] [$cut getResistance]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules

# the flow's figures, as placement and global routing read them
read_constraints
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set routing_layers {}
for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  lassign [est::dblayer_wire_rc $layer] resistance capacitance
  # ohm/m and F/m to ohm/um and fF/um
  dict set estimate [$layer getName] r [expr {$resistance * 1e-6}]
  dict set estimate [$layer getName] c [expr {$capacitance * 1e9}]
  lappend routing_layers [$layer getName]
}

# wire of each signal net by layer, along the centre line, and its vias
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

set dbu [$block getDbUnitsPerMicron]
set total {}
set measured {}
set nets 0
foreach net [$block getNets] {
  # Clock nets have their own wire figure and are left out.
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  incr nets
  lassign [wire_of [$net getWire]] lengths vias
  set length_um 0.0
  set main ""
  set main_um 0.0
  dict for {layer length} $lengths {
    set um [expr {double($length) / $dbu}]
    dict set lengths $layer $um
    set length_um [expr {$length_um + $um}]
    dict set total $layer [expr {[dict exists $total $layer] ? [dict get $total $layer] + $um : $um}]
    if {$um > $main_um} {
      set main $layer
      set main_um $um
    }
  }
  if {$length_um < $minimum_net_um || $main_um < $main_share * $length_um} {
    continue
  }

  # Wire on the other layers is taken off at the estimate's figures and the
  # vias at the extraction's, which leaves the main layer's share of the net.
  set resistance [$net getTotalResistance]
  set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  dict for {layer um} $lengths {
    if {$layer ne $main} {
      set resistance [expr {$resistance - [dict get $estimate $layer r] * $um}]
      set capacitance [expr {$capacitance - [dict get $estimate $layer c] * $um}]
    }
  }
  dict for {cut count} $vias {
    set resistance [expr {$resistance - [dict get $via_rcx $cut] * $count}]
  }
  foreach {key value} [list um $main_um r $resistance c $capacitance nets 1] {
    dict set measured $main $key [expr {[dict exists $measured $main $key] ? [dict get $measured $main $key] + $value : $value}]
  }
}
if {$nets == 0} {
  error "layer rc: $::env(CHECK_DB) has no routed signal net"
}

# table
set signal_um [tcl::mathfunc::max 1e-9 [::tcl::mathop::+ {*}[dict values $total]]]
if {[dict exists $total M1] && [dict get $total M1] >= $m1_share * $signal_um} {
  set held_layers [linsert $held_layers 0 M1]
}
set failures {}
puts "database: $::env(CHECK_DB), $nets routed signal nets, [format %.0f $signal_um] um of wire"
puts "measured nets: at least [format %.0f $minimum_net_um] um, [format %.0f [expr {100 * $main_share}]]% of it on one layer"
puts [format "%-5s %9s %6s %8s %9s %9s %7s %8s %8s %7s  %s" layer "wire um" nets "meas um" \
  "R est" "R rcx" "R err" "C est" "C rcx" "C err" verdict]
puts [format "%-5s %9s %6s %8s %9s %9s %7s %8s %8s %7s" "" "" "" "" ohm/um ohm/um % fF/um fF/um %]
foreach layer $routing_layers {
  set wire_um [expr {[dict exists $total $layer] ? [dict get $total $layer] : 0.0}]
  set held [expr {$layer in $held_layers}]
  if {![dict exists $measured $layer]} {
    if {$held} {
      lappend failures "$layer: no net runs mostly on it, so it cannot be judged"
    }
    if {$wire_um > 0 || $held} {
      puts [format "%-5s %9.0f %6d %8s %9s %9s %7s %8s %8s %7s  %s" $layer $wire_um 0 - - - - - - - \
        [expr {$held ? "FAIL" : "not held"}]]
    }
    continue
  }
  set count [dict get $measured $layer nets]
  set um [dict get $measured $layer um]
  set r_rcx [expr {[dict get $measured $layer r] / $um}]
  set c_rcx [expr {[dict get $measured $layer c] / $um}]
  set r_est [dict get $estimate $layer r]
  set c_est [dict get $estimate $layer c]
  set r_error [expr {100.0 * ($r_est - $r_rcx) / $r_rcx}]
  set c_error [expr {100.0 * ($c_est - $c_rcx) / $c_rcx}]
  set verdict "not held"
  if {$held} {
    set verdict pass
    if {$um < $minimum_layer_um || $count < $minimum_layer_nets} {
      set verdict FAIL
      lappend failures [format "%s: %d nets and %.0f um measured, too little to judge (%d nets and %.0f um needed)" \
        $layer $count $um $minimum_layer_nets $minimum_layer_um]
    }
    foreach {quantity error est rcx unit} [list R $r_error $r_est $r_rcx ohm/um C $c_error $c_est $c_rcx fF/um] {
      if {abs($error) > $limit_pct} {
        set verdict FAIL
        lappend failures [format "%s: %s estimate %.4g %s is %+.1f%% from extraction (%.4g), the limit is %.0f%%" \
          $layer $quantity $est $unit $error $rcx $limit_pct]
      }
    }
  }
  puts [format "%-5s %9.0f %6d %8.0f %9.2f %9.2f %+7.1f %8.4f %8.4f %+7.1f  %s" $layer $wire_um $count $um \
    $r_est $r_rcx $r_error $c_est $c_rcx $c_error $verdict]
}

# Placement uses one average for every layer. It is shown against the
# extracted layers weighted by their share of the routed wire, and not held.
set scene [sta::cmd_scene]
set average_r [expr {[est::wire_signal_resistance $scene] * 1e-6}]
set average_c [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set weighted_um 0.0
set weighted_r 0.0
set weighted_c 0.0
dict for {layer um} $total {
  if {[dict exists $measured $layer]} {
    set weighted_um [expr {$weighted_um + $um}]
    set weighted_r [expr {$weighted_r + $um * [dict get $measured $layer r] / [dict get $measured $layer um]}]
    set weighted_c [expr {$weighted_c + $um * [dict get $measured $layer c] / [dict get $measured $layer um]}]
  }
}
if {$weighted_um > 0} {
  set r_mix [expr {$weighted_r / $weighted_um}]
  set c_mix [expr {$weighted_c / $weighted_um}]
  puts [format "%-5s %9.0f %6s %8s %9.2f %9.2f %+7.1f %8.4f %8.4f %+7.1f  %s" mix $weighted_um - - \
    $average_r $r_mix [expr {100.0 * ($average_r - $r_mix) / $r_mix}] \
    $average_c $c_mix [expr {100.0 * ($average_c - $c_mix) / $c_mix}] "placement, not held"]
}

foreach message $failures {
  puts "FAIL layer rc: $message"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "layer rc check: passed, every held layer within $limit_pct%"
