# Clock insertion delay and skew per clock and per branch, one corner a run
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] timed_layout.tcl]
source [file join [file dirname [info script]] clock_branches.tcl]

# A branch is the ungated registers of a clock or the registers behind one
# clock gate. Each branch's mean, and each register, must lie this close to
# its clock's mean.
set branch_limit_ps $::env(CLOCK_BRANCH_LIMIT_PS)
set register_limit_ps $::env(CLOCK_REGISTER_LIMIT_PS)
set clocks {core_clk apb_clk}

set corner $::env(CORNERS)
set parasitics [read_timed_layout "clock skew"]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

puts "database: $::env(CHECK_DB), corner $corner, parasitics: $parasitics"
puts [format "%-42s %9s %9s %9s %9s %9s %9s %10s" branch registers "mean" "min" "max" spread "from mean" "worst slew"]
foreach clock $clocks {
  set branch_of [clock_branches $clock]
  set latencies [branch_latencies $clock $branch_of]
  if {[dict size $latencies] == 0} {
    fail "$clock reaches no register"
    continue
  }

  # every register of the clock, and the worst clock-pin slew of each branch
  set count 0
  set sum 0.0
  set all {}
  set slew {}
  set unclocked 0
  set macros [dict get $branch_of macros]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $macros $name]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq "" || ![dict exists $branch_of $name]} {
      incr unclocked
      continue
    }
    incr count
    set sum [expr {$sum + $arrival}]
    lappend all $arrival
    set branch [dict get $branch_of $name]
    set pin_slew [expr {[sta::Vertex_slew [lindex [$pin vertices] 0] rise max] * 1e12}]
    if {![dict exists $slew $branch] || $pin_slew > [dict get $slew $branch]} {
      dict set slew $branch $pin_slew
    }
  }
  if {$unclocked > 0} {
    fail "$clock: $unclocked register clock pins have no arrival or lie on no branch"
  }
  set mean [expr {$sum / $count}]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts [format "%-42s %9d %9.1f %9.1f %9.1f %9.1f %9s %10.1f" $clock $count $mean $low $high \
    [expr {$high - $low}] "" [tcl::mathfunc::max {*}[dict values $slew]]]
  foreach {branch figures} $latencies {
    lassign $figures branch_count branch_mean branch_low branch_high
    set offset [expr {$branch_mean - $mean}]
    puts [format "  %-40s %9d %9.1f %9.1f %9.1f %9.1f %+9.1f %10.1f" $branch $branch_count $branch_mean \
      $branch_low $branch_high [expr {$branch_high - $branch_low}] $offset [dict get $slew $branch]]
    if {abs($offset) > $branch_limit_ps} {
      fail [format "%s: branch %s has its mean %+.1f ps from the clock's at %s, the limit is %.0f ps" \
        $clock $branch $offset $corner $branch_limit_ps]
    }
  }
  foreach {offset bound} [list [expr {$low - $mean}] [format %.1f $low] [expr {$high - $mean}] [format %.1f $high]] {
    if {abs($offset) > $register_limit_ps} {
      fail [format "%s: a register is clocked at %s ps, %+.1f ps from the mean at %s, the limit is %.0f ps" \
        $clock $bound $offset $corner $register_limit_ps]
    }
  }

  # SRAM clock pins, which hang on register leaves
  set macro_arrivals {}
  set macro_slew 0.0
  foreach {name branch} $macros {
    set pin [get_pins $name/$::env(MACRO_CLOCK_PIN)]
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      fail "$clock: macro $name has no clock arrival"
      continue
    }
    lappend macro_arrivals $arrival
    set macro_slew [expr {max($macro_slew, [sta::Vertex_slew [lindex [$pin vertices] 0] rise max] * 1e12)}]
  }
  if {[llength $macro_arrivals] > 0} {
    puts [format "  %-40s %9d %9s %9.1f %9.1f %9.1f %9s %10.1f" "macros" [llength $macro_arrivals] "" \
      [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
      [expr {[tcl::mathfunc::max {*}$macro_arrivals] - [tcl::mathfunc::min {*}$macro_arrivals]}] "" $macro_slew]
  }
}

foreach message $failures {
  puts "FAIL clock skew: $message"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock skew check: passed at $corner, branches within $branch_limit_ps ps and registers within $register_limit_ps ps of the mean"
