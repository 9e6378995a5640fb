# Clock latency and skew at the port registers, one corner a run
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] timed_layout.tcl]

# Port budgets count from the clock's mean arrival over all its registers, so
# a port register may sit no further than this from that mean.
set limit_ps 30.0
set groups {patch patch_* credit credit_* point point_* tri tri_* apb apb_p*}
set group_clock {patch core_clk credit core_clk point core_clk tri core_clk apb apb_clk}

set corner $::env(CORNERS)
set parasitics [read_timed_layout "port clock"]
report_worst_slack -max -digits 1

# latency of a register's clock pin, late and midway between early and late
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return {}
  }
  set late_ps [expr {[$late arrival] * 1e12}]
  return [list $late_ps [expr {($late_ps + [$early arrival] * 1e12) / 2}]]
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# every register of each clock, and its mean
set clock_of {}
set latency_of {}
set mean {}
set registers {}
foreach clock [lsort -unique [dict values $group_clock]] {
  set sum 0.0
  set count 0
  set unclocked {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set found [latency $pin]
    if {$found eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set name [get_full_name [$pin instance]]
    dict set clock_of $name $clock
    dict set latency_of $name $found
    set sum [expr {$sum + [lindex $found 1]}]
    incr count
  }
  if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins have no arrival of $clock ([lindex $unclocked 0] first)"
  }
  if {$count == 0} {
    fail "$clock reaches no register"
    continue
  }
  dict set mean $clock [expr {$sum / $count}]
  dict set registers $clock $count
}

puts "database: $::env(CHECK_DB), corner $corner, parasitics: $parasitics"
foreach clock [dict keys $mean] {
  puts [format "%s: %d registers, mean latency %.1f ps" $clock [dict get $registers $clock] [dict get $mean $clock]]
}
puts [format "%-7s %-8s %9s %11s %11s %8s %13s" group clock registers "latency min" "latency max" skew "from mean"]

# registers behind each port group, through the netlist
foreach {group pattern} $groups {
  set clock [dict get $group_clock $group]
  set inputs {}
  set outputs {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set cells {}
  if {[llength $inputs] > 0} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $outputs] > 0} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  set names [lsort -unique [lmap cell $cells {get_full_name $cell}]]

  set late {}
  set nominal {}
  set worst 0.0
  set worst_name ""
  foreach name $names {
    if {![dict exists $clock_of $name]} {
      continue
    }
    if {[dict get $clock_of $name] ne $clock} {
      fail "$group: $name is clocked by [dict get $clock_of $name], not $clock"
      continue
    }
    lassign [dict get $latency_of $name] late_ps nominal_ps
    lappend late $late_ps
    lappend nominal $nominal_ps
    set deviation [expr {$nominal_ps - [dict get $mean $clock]}]
    if {abs($deviation) >= abs($worst)} {
      set worst $deviation
      set worst_name $name
    }
  }
  if {[llength $late] == 0} {
    fail "$group: no register found behind $pattern"
    continue
  }
  puts [format "%-7s %-8s %9d %11.1f %11.1f %8.1f %+13.1f  %s" $group $clock [llength $late] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$nominal] - [tcl::mathfunc::min {*}$nominal]}] $worst $worst_name]
  if {abs($worst) > $limit_ps} {
    fail [format "%s: %s arrives %+.1f ps from the mean of %s at %s, the limit is %.0f ps" \
      $group $worst_name $worst $clock $corner $limit_ps]
  }
}

foreach message $failures {
  puts "FAIL port clock: $message"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "port clock check: passed at $corner, limit $limit_ps ps from the mean"
