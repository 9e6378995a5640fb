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
extract_routed_block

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
set measured [measure_layers $routed]

# A held layer passes when its R and C estimates lie within the limit of
# the extracted figures. A layer with under the minimum wire or nets is
# reported as too little wire to judge, with its wire, and does not pass.
set signal_um [tcl::mathfunc::max 1e-9 [::tcl::mathop::+ {*}[dict values $total]]]
if {[dict exists $total M1] && [dict get $total M1] >= $m1_share * $signal_um} {
  set held_layers [linsert $held_layers 0 M1]
}
set failures {}
set passed {}
puts "database: $::env(CHECK_DB), $nets routed signal nets, [format %.0f $signal_um] um of wire"
puts "measure: OpenRCX's segments on each layer, their R and C (coupling at a Miller factor of one) over their wire;\
  se is the robust standard error of that ratio over the nets, shown and not judged"
puts [format "%-5s %9s %6s %9s %9s %7s %5s %8s %8s %7s %5s  %s" layer "wire um" nets \
  "R est" "R rcx" "R err" "se" "C est" "C rcx" "C err" "se" verdict]
puts [format "%-5s %9s %6s %9s %9s %7s %5s %8s %8s %7s %5s" "" "" "" ohm/um ohm/um % % fF/um fF/um % %]
foreach layer $routing_layers {
  set wire_um [expr {[dict exists $total $layer] ? [dict get $total $layer] : 0.0}]
  set held [expr {$layer in $held_layers}]
  if {![layer_judged $measured $layer]} {
    set count [expr {[dict exists $measured $layer] ? [dict get $measured $layer nets] : 0}]
    if {$held && $wire_um > 0} {
      lappend failures [format "%s: too little wire to judge: %.0f um of wire on %d nets (a verdict takes %.0f um on %d nets)" \
        $layer $wire_um $count $minimum_layer_um $minimum_layer_nets]
    }
    if {$wire_um > 0 || $held} {
      puts [format "%-5s %9.0f %6d %9s %9s %7s %5s %8s %8s %7s %5s  %s" $layer $wire_um $count - - - - - - - - \
        [expr {!$held ? "not held" : $wire_um > 0 ? "TOO LITTLE WIRE" : "no wire"}]]
    }
    continue
  }
  set count [dict get $measured $layer nets]
  lassign [layer_figure $measured $layer] r_rcx c_rcx
  set r_est [dict get $estimate $layer r]
  set c_est [dict get $estimate $layer c]
  set r_error [expr {100.0 * ($r_est - $r_rcx) / $r_rcx}]
  set c_error [expr {100.0 * ($c_est - $c_rcx) / $c_rcx}]
  set r_se [expr {100.0 * [dict get $measured $layer r_error]}]
  set c_se [expr {100.0 * [dict get $measured $layer c_error]}]
  set verdict "not held"
  if {$held} {
    set verdict pass
    foreach {quantity error est rcx unit} [list R $r_error $r_est $r_rcx ohm/um C $c_error $c_est $c_rcx fF/um] {
      if {abs($error) > $limit_pct} {
        set verdict FAIL
        lappend failures [format "%s: %s estimate %.4g %s is %+.1f%% from extraction (%.4g), the limit is %.0f%%" \
          $layer $quantity $est $unit $error $rcx $limit_pct]
      }
    }
    if {$verdict eq "pass"} {
      lappend passed $layer
    }
  }
  puts [format "%-5s %9.0f %6d %9.2f %9.2f %+7.1f %5.1f %8.4f %8.4f %+7.1f %5.1f  %s" $layer $wire_um $count \
    $r_est $r_rcx $r_error $r_se $c_est $c_rcx $c_error $c_se $verdict]
}

# Placement uses one average for every layer. It is shown against the
# extracted layers weighted by their share of the routed wire, and not held.
set scene [sta::cmd_scene]
set average_r [expr {[est::wire_signal_resistance $scene] * 1e-6}]
set average_c [expr {[est::wire_signal_capacitance $scene] * 1e9}]
lassign [wire_mix $total $measured] weighted_um r_mix c_mix
if {$weighted_um > 0} {
  puts [format "%-5s %9.0f %6s %9.2f %9.2f %+7.1f %5s %8.4f %8.4f %+7.1f %5s  %s" mix $weighted_um - \
    $average_r $r_mix [expr {100.0 * ($average_r - $r_mix) / $r_mix}] - \
    $average_c $c_mix [expr {100.0 * ($average_c - $c_mix) / $c_mix}] - "placement, not held"]
}

foreach message $failures {
  puts "FAIL layer rc: $message"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "layer rc check: passed, [join $passed {, }] within $limit_pct% of extraction"
