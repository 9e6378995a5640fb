# Layer R and C for the flow's estimates, pooled from OpenRCX on one or more
# routed runs (each dumped by layer_rc_dump.tcl)
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] layer_rc_measure.tcl]

foreach name {LAYER_RC_RUNS LAYER_RC_DUMP_DIR LAYER_RC_OUT MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "layer rc generate: $name is not set"
  }
}

# Reads one run's dump. Returns its database, md5, signal nets and clock nets.
proc read_dump {run} {
  set path [file join $::env(LAYER_RC_DUMP_DIR) $run.txt]
  if {![file exists $path]} {
    error "layer rc generate: no dump for run $run at $path (make layer-rc-dump LAYER_RC_RUN=$run)"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  lassign [lindex $lines 0] tag name db digest
  if {$tag ne "run" || $name ne $run} {
    error "layer rc generate: $path is not run $run's dump: '[lindex $lines 0]'"
  }
  if {[lindex $lines end] ne "end"} {
    error "layer rc generate: $path is cut short"
  }
  set signal {}
  set clock {}
  foreach line [lrange $lines 1 end-1] {
    if {[llength $line] != 4 || [lindex $line 0] ni {signal clock}} {
      error "layer rc generate: $path: unparsed line '$line'"
    }
    lappend [lindex $line 0] [lrange $line 1 end]
  }
  if {[llength $signal] == 0 || [llength $clock] == 0} {
    error "layer rc generate: $path has no routed signal or clock net"
  }
  return [list $db $digest $signal $clock]
}

# wire in um by layer, summed over nets
proc wire_by_layer {nets} {
  set total {}
  foreach net $nets {
    dict for {layer figures} [lindex $net 1] {
      set um [lindex $figures 0]
      dict set total $layer [expr {[dict exists $total $layer] ? [dict get $total $layer] + $um : $um}]
    }
  }
  return $total
}

set runs [string trim $::env(LAYER_RC_RUNS)]
if {[llength [lsort -unique $runs]] != [llength $runs]} {
  error "layer rc generate: a run is named twice in '$runs'"
}
set routed {}
set clock_routed {}
set sources {}
foreach run $runs {
  lassign [read_dump $run] db digest signal clock
  dict set sources $run [list $db $digest [measure_layers $signal] [wire_by_layer $signal]]
  lappend routed {*}$signal
  lappend clock_routed {*}$clock
}
set total [wire_by_layer $routed]
set clock_total [wire_by_layer $clock_routed]

# layers written, M1 up to the top signal layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
for {set level 1} {$level <= $top_level} {incr level} {
  lappend layers [[$tech findRoutingLayer $level] getName]
}

# The kit's correlated figures are the start, and a layer with too little
# measured wire keeps its own. They are read from the kit's file, since no
# design is loaded here (in kohm and fF per um there).
proc kit_figures {path layers} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set figures {}
  foreach line [split $text \n] {
    if {![regexp {^\s*set_layer_rc\s+-layer\s} $line]} {
      continue
    }
    if {![regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
          -> layer r c] || ![string is double -strict $r] || ![string is double -strict $c]} {
      error "layer rc generate: $path: unparsed line '$line'"
    }
    dict set figures $layer r [expr {$r * 1e3}]
    dict set figures $layer c [expr {double($c)}]
  }
  foreach layer $layers {
    if {![dict exists $figures $layer]} {
      error "layer rc generate: $path has no figures for $layer"
    }
  }
  return $figures
}
set kit [kit_figures $platform_dir/setRC.tcl $layers]

# Each layer's figure is its segments' sums over their wire, pooled over
# the runs, so that a layer with little wire rests on more than one routing.
set measured [measure_layers $routed]
set via_rcx [measure_vias $routed]
set figures $kit
foreach layer $layers {
  if {[layer_judged $measured $layer]} {
    lassign [layer_figure $measured $layer] r c
    dict set figures $layer r $r
    dict set figures $layer c $c
  }
}
lassign [wire_mix $total $measured] mix_um mix_r mix_c

# clock wire by layer
# The tree's figure weights the layers by its own routed wire. Global
# routing gives the clock M4 and up, but the routed tree runs on M2 and M3 too.
set clock_um [::tcl::mathop::+ 0.0 {*}[dict values $clock_total]]
if {$clock_um == 0} {
  error "layer rc generate: the runs have no routed clock wire"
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
dict for {run source} $sources {
  lassign $source db digest
  puts "run $run: $db (md5 $digest)"
}
puts "pooled over [llength $runs] run(s): [llength $routed] routed signal nets, [format %.0f [::tcl::mathop::+ 0.0 {*}[dict values $total]]] um of wire"
puts "via resistance in OpenRCX's via segments (ohm a via): [join [lmap {cut sums} $via_rcx {format "%s %.1f" $cut [lindex $sums 1]}] {, }]"
puts [format "%-5s %9s %6s %9s %9s %6s %8s %8s %6s  %s" layer "wire um" nets "R kit" "R new" "R se%" "C kit" "C new" "C se%" figure]
foreach layer $layers {
  set wire_um [expr {[dict exists $total $layer] ? [dict get $total $layer] : 0.0}]
  set found [dict exists $measured $layer]
  set count [expr {$found ? [dict get $measured $layer nets] : 0}]
  set r_se [expr {$found ? [format %.2f [expr {100 * [dict get $measured $layer r_error]}]] : "-"}]
  set c_se [expr {$found ? [format %.2f [expr {100 * [dict get $measured $layer c_error]}]] : "-"}]
  if {[layer_judged $measured $layer]} {
    set source OpenRCX
  } elseif {$wire_um == 0} {
    set source "kit, no routed wire"
  } else {
    set source "kit, too little wire"
  }
  dict set notes $layer [format "%-5s %9.0f %6d %6s %6s  %s" $layer $wire_um $count $r_se $c_se $source]
  puts [format "%-5s %9.0f %6d %9.2f %9.2f %6s %8.4f %8.4f %6s  %s" $layer $wire_um $count \
    [dict get $kit $layer r] [dict get $figures $layer r] $r_se [dict get $kit $layer c] [dict get $figures $layer c] $c_se $source]
}
puts [format "signal mix over %.0f um: %.2f ohm/um, %.4f fF/um" $mix_um $mix_r $mix_c]
puts [format "clock wire %.0f um on %d nets (%s): %.2f ohm/um, %.4f fF/um" $clock_um [llength $clock_routed] \
  [join $clock_split {, }] $clock_r $clock_c]

# each layer's C by run beside the pooled figure, to show its spread
proc by_run_line {layer} {
  set cells {}
  dict for {run source} $::sources {
    set measured [lindex $source 2]
    if {[dict exists $measured $layer]} {
      lappend cells [format "%8.4f %6.0f" [dict get $measured $layer c] [dict get $measured $layer um]]
    } else {
      lappend cells [format "%8s %6s" - 0]
    }
  }
  if {[layer_judged $::measured $layer]} {
    set pooled [format %8.4f [dict get $::measured $layer c]]
  } else {
    set pooled [format %8s -]
  }
  return [format "%-5s %s %s" $layer [join $cells " "] $pooled]
}
set by_run_head [format "%-5s %s %8s" layer [join [lmap run $runs {format "%8s %6s" "C $run" um}] " "] pooled]
puts "C by run, fF/um and um of wire:"
puts $by_run_head
foreach layer $layers {
  puts [by_run_line $layer]
}

# The flow's units are kohm and fF per um.
proc rc_arguments {r c} {
  return [format "-resistance %.6g -capacitance %.6g" [expr {$r * 1e-3}] $c]
}

set out $::env(LAYER_RC_OUT)
set handle [open $out.new w]
puts $handle "# Generated by scripts/layout/layer_rc_generate.tcl (make layer-rc-dump, then make layer-rc-generate)\
  from the routed databases of run(s) [join $runs {, }]. Do not edit by hand."
dict for {run source} $sources {
  lassign $source db digest
  puts $handle "#   $run: [file tail $db], md5 $digest"
}
puts $handle "# OpenRCX with the kit's rules, one RC segment a shape; each layer's R and C per um are its routed"
puts $handle "# signal segments' sums over their wire, pooled over the runs, coupling at a Miller factor of one."
puts $handle "# A layer with under $minimum_layer_nets nets or [format %.0f $minimum_layer_um] um of wire keeps the kit's figures;"
puts $handle "# se is the robust standard error of the ratio over the nets."
puts $handle "#"
puts $handle [format "# %-5s %9s %6s %6s %6s  %s" layer "wire um" nets "R se%" "C se%" figure]
foreach layer $layers {
  puts $handle "# [dict get $notes $layer]"
}
puts $handle "#"
puts $handle "# C by run, fF/um and um of wire"
puts $handle "# $by_run_head"
foreach layer $layers {
  puts $handle "# [by_run_line $layer]"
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
