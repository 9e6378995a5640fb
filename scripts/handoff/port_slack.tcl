# Worst setup and hold slack at every data port, by the port's transition, for the timing view

# OpenSTA gives a port that no logic is connected to, such as an input that
# the logic leaves unused, a slack from a required time of zero, and a port
# held constant by case analysis a slack of zero. Both count as
# unconstrained, like a port with an infinite slack.
proc port_is_timed {port direction} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  if {$direction eq "output"} {
    set edges [$vertex in_edge_iterator]
  } else {
    set edges [$vertex out_edge_iterator]
  }
  set timed 0
  while {[$edges has_next]} {
    if {![[$edges next] is_disabled_constant]} {
      set timed 1
    }
  }
  $edges finish
  return $timed
}

proc port_slack {port side transition} {
  set slack [get_property $port slack_${side}_$transition]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return none
  }
  return [format %.3f $slack]
}

# One line a port: name, direction, then setup rise and fall, hold rise and
# fall in ps, or "none". Clock ports are left out.
proc write_port_slacks {file} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set handle [open $file w]
  foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$name in $clock_ports} {
      continue
    }
    set port [get_ports $name]
    set direction [get_property $port direction]
    set figures [list $name $direction]
    set timed [port_is_timed $port $direction]
    foreach side {max min} {
      foreach transition {rise fall} {
        if {$timed} {
          lappend figures [port_slack $port $side $transition]
        } else {
          lappend figures none
        }
      }
    }
    puts $handle [join $figures " "]
  }
  close $handle
}

# {name {direction setup_rise setup_fall hold_rise hold_fall}}
proc read_port_slacks {file} {
  set slacks {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 6} {
      dict set slacks [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $handle
  if {[dict size $slacks] == 0} {
    error "no port slack in $file"
  }
  return $slacks
}
