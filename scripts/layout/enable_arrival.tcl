# Latest arrival of each array's write enable on a routed layout, at one corner
#
# A held bit is a multiplexer in front of its flop's D pin. For every flop of
# an array the pins two cell levels back from D are gathered, and a net that
# reaches at least ENABLE_SHARE flops of the array is taken as its write
# enable (or a buffered copy of it), when those flops hold at least
# ENABLE_SHARE different bits and all of them in one word, since a data net
# or a data select reaches the same bits of many words. Synthesis flattens the inner
# indices, so the bit is the last index modulo the word's width. The latest arrival over those
# nets is reported in ps from the clock's edge at the port, with the number
# of enable nets, and so is the arrival at the decision itself: the first
# driver ahead of the enable's buffer tree, since a clock gate's enable has
# one load and needs no such tree.
source [file join [file dirname [info script]] .. handoff sta_setup.tcl]
load_layout $::env(CHECK_NETLIST) $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set share $::env(ENABLE_SHARE)

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [get_property $inst ref_name]]
}

proc decision_pin {driver} {
  while {[regexp {^BUF} [get_property [get_cells -of_objects $driver] ref_name]]} {
    set inst [get_cells -of_objects $driver]
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} { break }
    set upper [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$upper eq ""} { break }
    set driver $upper
  }
  return $driver
}

proc latest_arrival {pin} {
  set latest -1e9
  foreach edge {rise fall} {
    # the property is in the SDC's unit, ps
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc fanin_nets {pin depth} {
  set nets {}
  set frontier [list $pin]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach load $frontier {
      set net [get_nets -quiet -of_objects $load]
      if {$net eq ""} { continue }
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      foreach driver $drivers {
        set inst [get_cells -of_objects $driver]
        if {[is_register $inst]} { continue }
        lappend nets [get_full_name $net]
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  foreach load $frontier {
    set net [get_nets -quiet -of_objects $load]
    if {$net ne ""} { lappend nets [get_full_name $net] }
  }
  return [lsort -unique $nets]
}

puts [format "%-24s %6s %6s %10s %10s  %s" array flops nets "enable ps" "decision" "latest enable net"]
foreach {label pattern width} $::env(ARRAYS) {
  set flops [get_cells -quiet $pattern]
  if {[llength $flops] == 0} {
    error "enable-arrival: no flops match $pattern"
  }
  array unset reach
  array unset words
  foreach flop $flops {
    set name [get_full_name $flop]
    if {![regexp {\[(\d+)\]_reg$} $name -> index]} {
      set index 0
    }
    set bit [expr {$index % $width}]
    regsub {\[\d+\]_reg$} $name "\[[expr {$index / $width}]\]" word
    foreach net [fanin_nets [get_pins $name/D] 2] {
      set reach($net,$bit) 1
      set words($net,$word) 1
    }
  }
  array unset bits
  array unset word_count
  foreach key [array names reach] {
    incr bits([lindex [split $key ,] 0])
  }
  foreach key [array names words] {
    incr word_count([lindex [split $key ,] 0])
  }
  set worst -1e9
  set worst_net ""
  set count 0
  foreach net [array names bits] {
    if {$bits($net) < $share || $word_count($net) != 1} { continue }
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {$driver eq ""} { continue }
    if {[is_register [get_cells -of_objects $driver]]} { continue }
    incr count
    set arrival [latest_arrival $driver]
    if {$arrival > $worst} {
      set worst $arrival
      set worst_net $net
      set decision [latest_arrival [decision_pin $driver]]
    }
  }
  if {$count == 0} {
    puts [format "%-24s %6d %6d %10s %10s  %s" $label [llength $flops] 0 - - "no enable net (loaded every cycle, or no multiplexer)"]
  } else {
    puts [format "%-24s %6d %6d %10.1f %10.1f  %s" $label [llength $flops] $count $worst $decision $worst_net]
  }
}
