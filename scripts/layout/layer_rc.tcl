# Layer R and C of the flow's estimates against OpenRCX on the routed block
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] layer_rc_measure.tcl]

set limit_pct 5.0
set held_layers {M2 M3 M4 M5 M6 M7}
# M1 is held too once signals run this share of their wire on it.
set m1_share 0.01

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  error "layer rc: no database (CHECK_DB)"
}
read_db $::env(CHECK_DB)
set via_rcx [extract_routed_block]

# the flow's figures, as placement and global routing read them
read_constraints
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set estimate [estimate_figures]
set routing_layers [dict keys $estimate]

# Clock nets have their own wire figure and are left out.
lassign [routed_nets signal] total routed
set nets [llength $routed]
if {$nets == 0} {
  error "layer rc: $::env(CHECK_DB) has no routed signal net"
}
set measured [measure_layers $routed $estimate $via_rcx]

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
  lassign [layer_figure $measured $layer] r_rcx c_rcx
  set r_est [dict get $estimate $layer r]
  set c_est [dict get $estimate $layer c]
  set r_error [expr {100.0 * ($r_est - $r_rcx) / $r_rcx}]
  set c_error [expr {100.0 * ($c_est - $c_rcx) / $c_rcx}]
  set verdict "not held"
  if {$held} {
    set verdict pass
    if {![layer_judged $measured $layer]} {
      set verdict FAIL
      lappend failures [format "%s: %d nets and %.0f um measured of its %.0f um of wire, too little to judge (%d nets and %.0f um needed)" \
        $layer $count $um $wire_um $minimum_layer_nets $minimum_layer_um]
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
lassign [wire_mix $total $measured] weighted_um r_mix c_mix
if {$weighted_um > 0} {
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
