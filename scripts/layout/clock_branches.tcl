# Clock branches below a clock port, and the latency of their registers

# A cell with one signal input and one output passes the clock on.
proc is_clock_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc is_clock_gate {inst} {
  return [string match $::env(CLOCK_GATE_MASTERS) [[$inst getMaster] getName]]
}

# An entry gate drives the flops of one array word and nothing else.
proc is_entry_gate {inst} {
  if {![is_clock_gate $inst]} {
    return 0
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [is_clock_gate $load] || [is_clock_repeater $load]} {
      return 0
    }
    incr sinks
  }
  return [expr {$sinks <= $::env(ENTRY_GATE_MAX_SINKS)}]
}

# Walks the clock from its port down through repeaters and gates. The
# registers straight below the port form the branch named after the clock,
# and those below a gate form a branch named after the gate. Returns a dict
# of instance name to branch, with macros under the key "macros".
proc clock_branches {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock branches: no clock port $port"
  }
  set branch_of {}
  set macros {}
  set stack [list [list [$bterm getNet] $port]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net branch
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $branch
      } elseif {[is_clock_gate $inst]} {
        set output [[$inst getFirstOutput] getNet]
        lappend stack [list $output [$inst getName]]
      } elseif {[is_clock_repeater $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] $branch]
        }
      } else {
        dict set branch_of [$inst getName] $branch
      }
    }
  }
  dict set branch_of macros $macros
  return $branch_of
}

# late arrival of the clock at a pin, in ps, or nothing if it has none
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [expr {[$path arrival] * 1e12}]
}

# mean late arrival of each branch's registers: a dict of branch to
# {count mean min max}
proc branch_latencies {clock branch_of} {
  sta::find_timing
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $branch_of $name]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      dict lappend arrivals [dict get $branch_of $name] $arrival
    }
  }
  set result {}
  foreach branch [dict keys $arrivals] {
    set values [dict get $arrivals $branch]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set result $branch [list [llength $values] [expr {$sum / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $result
}
