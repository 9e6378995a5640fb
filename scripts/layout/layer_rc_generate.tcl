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

# The fit does not read the figures, so the check, fitting the same
# database, reads them back exactly.
set measured [fit_layers $routed $via_rcx]
set figures $kit
foreach layer $layers {
  if {[layer_judged $measured $layer]} {
    lassign [layer_figure $measured $layer] r c
    dict set figures $layer r $r
    dict set figures $layer c $c
  }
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

# table in the log
puts "database: $::env(LAYER_RC_SOURCE_DB), [llength $routed] routed signal nets, [format %.0f [::tcl::mathop::+ 0.0 {*}[dict values $total]]] um of wire"
puts "via resistance read by OpenRCX from the database (ohm): [join [lmap {cut ohm} $via_rcx {format "%s %.1f" $cut $ohm}] {, }]"
puts [format "%-5s %9s %6s %8s %9s %9s %6s %8s %8s %6s  %s" layer "wire um" nets "fit um" "R kit" "R new" "R se%" "C kit" "C new" "C se%" figure]
foreach layer $layers {
  set wire_um [expr {[dict exists $total $layer] ? [dict get $total $layer] : 0.0}]
  set fitted [dict exists $measured $layer]
  set count [expr {$fitted ? [dict get $measured $layer nets] : 0}]
  set um [expr {$fitted ? [dict get $measured $layer um] : 0.0}]
  set r_se [expr {$fitted ? [format %.2f [expr {100 * [dict get $measured $layer r_error]}]] : "-"}]
  set c_se [expr {$fitted ? [format %.2f [expr {100 * [dict get $measured $layer c_error]}]] : "-"}]
  if {[layer_judged $measured $layer]} {
    set source OpenRCX
  } elseif {$wire_um == 0} {
    set source "kit, no routed wire"
  } else {
    set source "kit, too little wire to fit"
  }
  dict set notes $layer [format "%-5s %9.0f %6d %8.0f %6s %6s  %s" $layer $wire_um $count $um $r_se $c_se $source]
  puts [format "%-5s %9.0f %6d %8.0f %9.2f %9.2f %6s %8.4f %8.4f %6s  %s" $layer $wire_um $count $um \
    [dict get $kit $layer r] [dict get $figures $layer r] $r_se [dict get $kit $layer c] [dict get $figures $layer c] $c_se $source]
}
puts [format "signal mix over %.0f um: %.2f ohm/um, %.4f fF/um" $mix_um $mix_r $mix_c]
puts [format "every routed signal net: R %.1f Mohm extracted, %.1f from the figures and vias (%+.1f%%);\
  C %.1f pF extracted, %.1f from the figures (%+.1f%%)" [expr {$rcx_r * 1e-6}] [expr {$model_r * 1e-6}] \
  [expr {100 * ($model_r - $rcx_r) / $rcx_r}] [expr {$rcx_c * 1e-3}] [expr {$model_c * 1e-3}] \
  [expr {100 * ($model_c - $rcx_c) / $rcx_c}]]
puts [format "clock wire %.0f um on %d nets (%s): %.2f ohm/um, %.4f fF/um" $clock_um [llength $clock_routed] \
  [join $clock_split {, }] $clock_r $clock_c]

# The flow's units are kohm and fF per um.
proc rc_arguments {r c} {
  return [format "-resistance %.6g -capacitance %.6g" [expr {$r * 1e-3}] $c]
}

set out $::env(LAYER_RC_OUT)
set handle [open $out.new w]
puts $handle "# Generated by scripts/layout/layer_rc_generate.tcl (make layer-rc-generate) from run\
  $::env(LAYER_RC_RUN)'s [file tail $::env(LAYER_RC_SOURCE_DB)]. Do not edit by hand."
puts $handle "# OpenRCX with the kit's rules; each layer's R and C per um fitted by least squares over every routed"
puts $handle "# signal net of at least [format %.0f $minimum_net_um] um, as the sum of its layers' wire times their figures."
puts $handle "# A layer with under $minimum_layer_nets nets or [format %.0f $minimum_layer_um] um in the fit keeps the kit's figures;"
puts $handle "# se is the fit's standard error."
puts $handle "#"
puts $handle [format "# %-5s %9s %6s %8s %6s %6s  %s" layer "wire um" nets "fit um" "R se%" "C se%" figure]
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
