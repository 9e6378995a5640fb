# Layer R and C for the flow's estimates, from OpenRCX on a routed block
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] layer_rc_measure.tcl]

foreach name {LAYER_RC_SOURCE_DB LAYER_RC_RUN LAYER_RC_OUT MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "layer rc generate: $name is not set"
  }
}
if {![file exists $::env(LAYER_RC_SOURCE_DB)]} {
  error "layer rc generate: no database $::env(LAYER_RC_SOURCE_DB)"
}
read_db $::env(LAYER_RC_SOURCE_DB)
set via_rcx [extract_routed_block]

# layers written, M1 up to the top signal layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
for {set level 1} {$level <= $top_level} {incr level} {
  lappend layers [[$tech findRoutingLayer $level] getName]
}

# The kit's correlated figures are the start, and a layer with too little
# measured wire keeps its own.
source $platform_dir/setRC.tcl
set kit [estimate_figures]

lassign [routed_nets signal] total routed
if {[llength $routed] == 0} {
  error "layer rc generate: $::env(LAYER_RC_SOURCE_DB) has no routed signal net"
}

# The check takes a net's wire on its other layers off at the flow's own
# figures, so the figures are measured again with themselves until they
# stand still. The check then reads them back exactly.
set figures $kit
set settled 0
for {set pass 1} {$pass <= 20 && !$settled} {incr pass} {
  set measured [measure_layers $routed $figures $via_rcx]
  set change 0.0
  foreach layer $layers {
    if {[layer_judged $measured $layer]} {
      lassign [layer_figure $measured $layer] r c
      set change [expr {max($change, abs($r / [dict get $figures $layer r] - 1), abs($c / [dict get $figures $layer c] - 1))}]
      dict set figures $layer r $r
      dict set figures $layer c $c
    }
  }
  puts [format "layer rc generate: pass %d, largest change %.2e" $pass $change]
  set settled [expr {$change < 1e-7}]
}
if {!$settled} {
  error "layer rc generate: the figures did not settle in 20 passes"
}
lassign [wire_mix $total $measured] mix_um mix_r mix_c

# Every routed signal net, on whatever layers it runs, against the figures
# and the via resistance. This is shown in the log only.
set model_r 0.0
set model_c 0.0
set rcx_r 0.0
set rcx_c 0.0
foreach net $routed {
  lassign $net main lengths vias resistance capacitance
  set rcx_r [expr {$rcx_r + $resistance}]
  set rcx_c [expr {$rcx_c + $capacitance}]
  dict for {layer um} $lengths {
    set model_r [expr {$model_r + [dict get $figures $layer r] * $um}]
    set model_c [expr {$model_c + [dict get $figures $layer c] * $um}]
  }
  dict for {cut count} $vias {
    set model_r [expr {$model_r + [dict get $via_rcx $cut] * $count}]
  }
}

# clock wire by layer
# The tree's figure weights the layers by its own routed wire. Global
# routing gives the clock M4 and up, but the routed tree runs on M2 and M3 too.
lassign [routed_nets clock] clock_total clock_routed
set clock_um [::tcl::mathop::+ 0.0 {*}[dict values $clock_total]]
if {$clock_um == 0} {
  error "layer rc generate: $::env(LAYER_RC_SOURCE_DB) has no routed clock net"
}
set clock_r 0.0
set clock_c 0.0
set clock_split {}
dict for {layer um} $clock_total {
  if {$layer ni $layers} {
    error "layer rc generate: clock wire on $layer, above the signal layers"
  }
}
foreach layer $layers {
  if {[dict exists $clock_total $layer]} {
    set share [expr {[dict get $clock_total $layer] / $clock_um}]
    lappend clock_split [format "%s %.0f%%" $layer [expr {100 * $share}]]
    set clock_r [expr {$clock_r + $share * [dict get $figures $layer r]}]
    set clock_c [expr {$clock_c + $share * [dict get $figures $layer c]}]
  }
}
set clock_measured [measure_layers $clock_routed $figures $via_rcx]

# table in the log
puts "database: $::env(LAYER_RC_SOURCE_DB), [llength $routed] routed signal nets, [format %.0f [::tcl::mathop::+ 0.0 {*}[dict values $total]]] um of wire"
puts "via resistance read by OpenRCX from the database (ohm): [join [lmap {cut ohm} $via_rcx {format "%s %.1f" $cut $ohm}] {, }]"
puts [format "%-5s %9s %6s %8s %9s %9s %8s %8s  %s" layer "wire um" nets "meas um" "R kit" "R new" "C kit" "C new" figure]
foreach layer $layers {
  set wire_um [expr {[dict exists $total $layer] ? [dict get $total $layer] : 0.0}]
  set count [expr {[dict exists $measured $layer] ? [dict get $measured $layer nets] : 0}]
  set um [expr {[dict exists $measured $layer] ? [dict get $measured $layer um] : 0.0}]
  if {[layer_judged $measured $layer]} {
    set source OpenRCX
  } elseif {$wire_um == 0} {
    set source "kit, no routed wire"
  } else {
    set source "kit, too little measured wire"
  }
  dict set notes $layer [format "%-5s %9.0f %6d %8.0f  %s" $layer $wire_um $count $um $source]
  puts [format "%-5s %9.0f %6d %8.0f %9.2f %9.2f %8.4f %8.4f  %s" $layer $wire_um $count $um \
    [dict get $kit $layer r] [dict get $figures $layer r] [dict get $kit $layer c] [dict get $figures $layer c] $source]
}
puts [format "signal mix over %.0f um: %.2f ohm/um, %.4f fF/um" $mix_um $mix_r $mix_c]
puts [format "every routed signal net: R %.1f Mohm extracted, %.1f from the figures and vias (%+.1f%%);\
  C %.1f pF extracted, %.1f from the figures (%+.1f%%)" [expr {$rcx_r * 1e-6}] [expr {$model_r * 1e-6}] \
  [expr {100 * ($model_r - $rcx_r) / $rcx_r}] [expr {$rcx_c * 1e-3}] [expr {$model_c * 1e-3}] \
  [expr {100 * ($model_c - $rcx_c) / $rcx_c}]]
puts [format "clock wire %.0f um on %d nets (%s): %.2f ohm/um, %.4f fF/um" $clock_um [llength $clock_routed] \
  [join $clock_split {, }] $clock_r $clock_c]
foreach layer [dict keys $clock_measured] {
  lassign [layer_figure $clock_measured $layer] r c
  puts [format "clock nets mainly on %s: %d nets, %.0f um, %.2f ohm/um, %.4f fF/um" $layer \
    [dict get $clock_measured $layer nets] [dict get $clock_measured $layer um] $r $c]
}

# The flow's units are kohm and fF per um.
proc rc_arguments {r c} {
  return [format "-resistance %.6g -capacitance %.6g" [expr {$r * 1e-3}] $c]
}

set out $::env(LAYER_RC_OUT)
set handle [open $out.new w]
puts $handle "# Generated by scripts/layout/layer_rc_generate.tcl (make layer-rc-generate) from run\
  $::env(LAYER_RC_RUN)'s [file tail $::env(LAYER_RC_SOURCE_DB)]. Do not edit by hand."
puts $handle "# OpenRCX with the kit's rules, on nets with at least [format %.0f $minimum_net_um] um of wire and\
  [format %.0f [expr {100 * $main_share}]]% of it on one layer."
puts $handle "# A layer with fewer than $minimum_layer_nets such nets or [format %.0f $minimum_layer_um] um keeps the kit's figures."
puts $handle "#"
puts $handle [format "# %-5s %9s %6s %8s  %s" layer "wire um" nets "meas um" figure]
foreach layer $layers {
  puts $handle "# [dict get $notes $layer]"
}
puts $handle ""
puts $handle "# layers"
foreach layer $layers {
  puts $handle "set_layer_rc -layer $layer [rc_arguments [dict get $figures $layer r] [dict get $figures $layer c]]"
}
puts $handle ""
puts $handle "# placement, the layers weighted by their routed wire"
puts $handle "set_wire_rc -signal [rc_arguments $mix_r $mix_c]"
puts $handle ""
puts $handle "# clock tree, the layers weighted by its routed wire ([join $clock_split {, }])"
puts $handle "set_wire_rc -clock [rc_arguments $clock_r $clock_c]"
close $handle
file rename -force $out.new $out
puts "layer rc generate: wrote $out"
