# ECO on the routed block, first half: clock branch balance and setup
# repair on extracted parasitics by threshold voltage swaps only, written to
# a list that eco_apply.tcl applies to the routed database. A swap keeps the
# cell's footprint and pins, so the routes stand as they are.
#
# An ECO that inserts buffers needs the changed nets routed again, and the
# detailed router of this OpenROAD then routed the whole block over the
# routes it already had (2,136,030 violations at 60% of its first pass, run
# r08), so no cell is added or moved here. Hold is reported, not repaired.
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_route
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set flow_dir $::env(FLOW_DIR)

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUSTMENT_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUSTMENT_M3)

proc report_figures {file title} {
  set handle [open $file a]
  puts $handle "$title"
  puts $handle [format "  setup WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $handle [format "  setup TNS %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $handle [format "  hold WNS %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  close $handle
}

# extracted parasitics, the same for both corners, as the final stage reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/7_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $flow_dir/7_route.spef
}
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure as they are read, so they are read again on the
# extracted wires, as sign-off reads them.
read_constraints
set summary $report_dir/eco_summary.txt
file delete $summary
report_figures $summary "routed, extracted (before the ECO)"
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
  > $report_dir/eco_before_hold.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} > $report_dir/eco_before_setup.txt

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# threshold voltage swaps
# A swap marks the cell's nets for the global router, which must then hold
# an incremental session (the swap crashed in addDirtyNet without one). The
# repair routes the marked nets again and takes their detailed wires off (13
# nets were left unrouted that way in run r08), so this database is not
# kept: the swaps alone go on.
global_route -start_incremental

# clock branch balance by threshold voltage swaps
# The tree stage balances the gated branches on its own estimate, and a
# routed feed can come out faster or slower than that (r14: the point
# gate's branch read -8.1 ps after the tree and -15.7 ps routed at SS). A
# branch whose mean lies more than ECO_CLOCK_BRANCH_LIMIT_PS from its
# clock's mean at SS gets its feed buffers, then its gate, swapped one
# threshold voltage at a time toward the mean. A swap is kept only if it
# brings the branch closer at SS and takes no other branch or register
# further past its limit at SS or FF.
source [file join [file dirname [info script]] .. scripts layout clock_branches.tcl]

# Both corners are loaded, and STA gives each clock pin one late arrival
# per corner with no corner attached, so the slow corner's is taken as the
# latest and the fast corner's as the earliest.
if {[lsort $::env(CORNERS)] ne {fast slow}} {
  error "eco: the clock branch step needs exactly the slow and fast corners, not '$::env(CORNERS)'"
}
proc corner_arrivals {pin} {
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    lappend arrivals [expr {[[$paths next] arrival] * 1e12}]
  }
  $paths finish
  if {[llength $arrivals] == 0} {
    return {}
  }
  if {[llength $arrivals] != 2} {
    error "eco: [get_full_name $pin] has [llength $arrivals] late clock arrivals, not one per corner"
  }
  return [list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
}

# Mean, earliest and latest register, and each branch's mean, at SS and FF,
# as the clock skew check counts them
proc clock_figures {clock branch_of} {
  sta::find_timing
  set macros [dict get $branch_of macros]
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $macros $name] || ![dict exists $branch_of $name]} {
      continue
    }
    set pair [corner_arrivals $pin]
    if {$pair ne ""} {
      dict lappend arrivals [dict get $branch_of $name] $pair
    }
  }
  set figures {}
  foreach corner {slow fast} index {0 1} {
    set all {}
    set means {}
    foreach {branch pairs} $arrivals {
      set values [lmap pair $pairs {lindex $pair $index}]
      lappend all {*}$values
      dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict set figures $corner registers [list [expr {[tcl::mathfunc::min {*}$all] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$all] - $mean}]]
    dict for {branch value} $means {
      dict set figures $corner branches $branch [expr {$value - $mean}]
    }
  }
  return $figures
}

# The cells whose whole fan-out is one gate's branch: the repeaters of its
# feed, from the centre down, then the gate itself.
proc branch_feeds {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set feeds {}
  set stack [list [list [$bterm getNet] {}]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net chain
    set stack [lrange $stack 0 end-1]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      set chain {}
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_clock_gate $inst]} {
        dict set feeds [$inst getName] [concat $chain [list $inst]]
        lappend stack [list [[$inst getFirstOutput] getNet] {}]
      } elseif {[is_clock_repeater $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] [concat $chain [list $inst]]]
        }
      }
    }
  }
  return $feeds
}

# the next flavour toward slower (R) or faster (SL), if the kit has it and it may be used
proc next_flavour {master slower} {
  if {![regexp {^(.*)_(SL|L|R)$} $master -> base flavour]} {
    return {}
  }
  set order {SL L R}
  set index [expr {[lsearch $order $flavour] + ($slower ? 1 : -1)}]
  if {$index < 0 || $index > 2} {
    return {}
  }
  set name ${base}_[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return {}
  }
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return {}
    }
  }
  return $name
}

# A swap may not take a branch or register past its limit, nor one that is
# already past further out than the mean's own shift allows. Moving one
# branch moves its clock's mean, and with it every other branch a little:
# on r15, speeding up patch queue entry 1's branch from +14.8 to +9.7 ps at
# SS was undone because entry 3, then at +14.9 ps, moved out with the mean,
# and neither came below the limit. ECO_CLOCK_MEAN_SHIFT_PS is that
# allowance. Returns the empty string when the swap holds, or the reason.
# An empty branch judges only the others, for the leaf step below.
proc swap_holds {before after branch limit} {
  set shift $::env(ECO_CLOCK_MEAN_SHIFT_PS)
  if {$branch ne "" && abs([dict get $after slow branches $branch]) >= abs([dict get $before slow branches $branch])} {
    return "branch not closer at SS"
  }
  foreach corner {slow fast} {
    dict for {other offset} [dict get $after $corner branches] {
      set was [dict get $before $corner branches $other]
      if {!($corner eq "slow" && $other eq $branch) && abs($offset) > max($limit, abs($was) + $shift)} {
        return [format "branch %s at %s from %+.1f to %+.1f ps" $other $corner $was $offset]
      }
    }
    foreach side {earliest latest} offset [dict get $after $corner registers] was [dict get $before $corner registers] {
      if {abs($offset) > max($::env(CLOCK_REGISTER_LIMIT_PS), abs($was) + $shift)} {
        return [format "%s register at %s from %+.1f to %+.1f ps" $side $corner $was $offset]
      }
    }
  }
  return ""
}

# Worst slew at SS, in ps, at the register clock pins that a cell drives.
# A swap toward R slows a gate's edge as well as its delay: an x8DC gate
# from SL to R gives about 30% more slew, and sign-off judges the pins at
# TT against 60 ps. A swap that takes these pins past ECO_CLOCK_SLEW_PS at
# SS, further than they were, is undone.
proc driven_clock_slew {inst} {
  sta::find_timing
  set worst 0.0
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $worst
  }
  foreach iterm [[$output getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [is_clock_repeater $load] || [[$load getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [[get_pins [$load getName]/[[$iterm getMTerm] getName]] vertices] 0]
    set worst [expr {max($worst, [sta::Vertex_slew $vertex rise max] * 1e12, [sta::Vertex_slew $vertex fall max] * 1e12)}]
  }
  return $worst
}

proc slew_holds {inst before} {
  set after [driven_clock_slew $inst]
  if {$after > $::env(ECO_CLOCK_SLEW_PS) && $after > $before + 0.1} {
    return [format "clock pin slew from %.1f to %.1f ps at SS" $before $after]
  }
  return ""
}

set branch_limit $::env(ECO_CLOCK_BRANCH_LIMIT_PS)
set clock_lines {}
foreach clock $::env(CLOCK_PORTS) {
  set branch_of [clock_branches $clock]
  set feeds [branch_feeds $clock]
  set start [clock_figures $clock $branch_of]
  set figures $start
  dict for {branch offset} [dict get $figures slow branches] {
    if {![dict exists $feeds $branch]} {
      continue
    }
    set tried {}
    while {abs([dict get $figures slow branches $branch]) > $branch_limit} {
      set slower [expr {[dict get $figures slow branches $branch] < 0}]
      set kept 0
      foreach inst [dict get $feeds $branch] {
        set old [[$inst getMaster] getName]
        set new [next_flavour $old $slower]
        if {$new eq "" || [dict exists $tried [$inst getName]/$new]} {
          continue
        }
        dict set tried [$inst getName]/$new 1
        set slew_before [driven_clock_slew $inst]
        replace_cell [$inst getName] $new
        set after [clock_figures $clock $branch_of]
        set reason [swap_holds $figures $after $branch $branch_limit]
        if {$reason eq ""} {
          set reason [slew_holds $inst $slew_before]
        }
        set kept [expr {$reason eq ""}]
        puts [format "eco: clock branch %s: %s %s to %s, %+.1f to %+.1f ps at SS, %+.1f to %+.1f ps at FF, %s" \
          $branch [$inst getName] $old $new \
          [dict get $figures slow branches $branch] [dict get $after slow branches $branch] \
          [dict get $figures fast branches $branch] [dict get $after fast branches $branch] \
          [expr {$kept ? "kept" : "undone: $reason"}]]
        if {$kept} {
          set figures $after
          break
        }
        replace_cell [$inst getName] $old
      }
      if {!$kept} {
        break
      }
    }
  }
  dict for {branch offset} [dict get $start slow branches] {
    lappend clock_lines [format "%-52s %+6.1f to %+6.1f ps at SS, %+6.1f to %+6.1f ps at FF" $branch \
      $offset [dict get $figures slow branches $branch] \
      [dict get $start fast branches $branch] [dict get $figures fast branches $branch]]
  }
}
set handle [open $summary a]
puts $handle "clock branches from their clock's mean, before and after the swaps (limit $branch_limit ps at SS)"
foreach line $clock_lines {
  puts "eco: clock branch $line"
  puts $handle "  $line"
}
close $handle
report_figures $summary "after the clock branch swaps"

# clock leaf trim by threshold voltage swaps
# A balanced branch can still hold a register far from the clock's mean,
# under a leaf buffer whose routed wire came out slower or faster than the
# tree's estimate. On r16 the clock skew check read one register of lane 1
# +32.6 ps from core_clk's mean at SS on the final layout, against 30 ps,
# after the branch step had brought lane 1's mean from +15.4 to +10.8 ps.
# A register further than ECO_CLOCK_REGISTER_LIMIT_PS from its clock's mean
# at SS or FF gets the repeater that drives its clock pin swapped one
# threshold voltage toward the mean. A swap is kept only if that register
# comes closer at the corner where it is furthest out, and no branch or
# other register moves further past its limit than the mean's shift allows.
# The step runs at the top level beside the cells-as-routed dict "before",
# so its own names carry "leaf_" (a first version overwrote that dict, and
# the swap check then failed the stage on every cell as new).

# Each register's offset from its clock's mean at SS and FF, with the
# repeater that drives its clock pin (NULL if none): a list of
# {name driver slow fast}, furthest out first.
proc register_offsets {clock branch_of} {
  sta::find_timing
  set macros [dict get $branch_of macros]
  set rows {}
  set sums {0.0 0.0}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {[dict exists $macros $name] || ![dict exists $branch_of $name]} {
      continue
    }
    set pair [corner_arrivals $pin]
    if {$pair eq ""} {
      continue
    }
    set driver NULL
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set candidate [$iterm getInst]
          if {[is_clock_repeater $candidate] && ![is_clock_gate $candidate]} {
            set driver $candidate
          }
        }
      }
    }
    lappend rows [list $name $driver {*}$pair]
    lset sums 0 [expr {[lindex $sums 0] + [lindex $pair 0]}]
    lset sums 1 [expr {[lindex $sums 1] + [lindex $pair 1]}]
  }
  set count [llength $rows]
  set slow_mean [expr {[lindex $sums 0] / $count}]
  set fast_mean [expr {[lindex $sums 1] / $count}]
  set offsets [lmap row $rows {
    lassign $row name driver slow fast
    list $name $driver [expr {$slow - $slow_mean}] [expr {$fast - $fast_mean}]
  }]
  return [lsort -decreasing -command {apply {{a b} {
    expr {max(abs([lindex $a 2]), abs([lindex $a 3])) - max(abs([lindex $b 2]), abs([lindex $b 3])) > 0 ? 1 : -1}
  }}} $offsets]
}

set register_limit $::env(ECO_CLOCK_REGISTER_LIMIT_PS)
set leaf_lines {}
foreach clock $::env(CLOCK_PORTS) {
  set branch_of [clock_branches $clock]
  set tried {}
  for {set swap 0} {$swap < $::env(ECO_CLOCK_LEAF_SWAPS)} {incr swap} {
    # the furthest register past the limit whose driver has a swap left to try
    set chosen {}
    foreach row [register_offsets $clock $branch_of] {
      lassign $row name driver slow fast
      if {max(abs($slow), abs($fast)) <= $register_limit} {
        break
      }
      if {$driver eq "NULL"} {
        continue
      }
      set corner [expr {abs($slow) >= abs($fast) ? "slow" : "fast"}]
      set offset [expr {$corner eq "slow" ? $slow : $fast}]
      set old [[$driver getMaster] getName]
      set new [next_flavour $old [expr {$offset < 0}]]
      if {$new ne "" && ![dict exists $tried [$driver getName]/$new]} {
        set chosen [list $name $driver $corner $offset $old $new]
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    lassign $chosen name driver corner offset old new
    dict set tried [$driver getName]/$new 1
    set leaf_before [clock_figures $clock $branch_of]
    set slew_before [driven_clock_slew $driver]
    replace_cell [$driver getName] $new
    set leaf_after [clock_figures $clock $branch_of]
    set now {}
    foreach row [register_offsets $clock $branch_of] {
      if {[lindex $row 0] eq $name} {
        set now [lindex $row [expr {$corner eq "slow" ? 2 : 3}]]
        break
      }
    }
    set reason [swap_holds $leaf_before $leaf_after "" $branch_limit]
    if {$reason eq "" && abs($now) >= abs($offset)} {
      set reason "register not closer at $corner"
    }
    if {$reason eq ""} {
      set reason [slew_holds $driver $slew_before]
    }
    set line [format "%s: %s %s to %s, %+.1f to %+.1f ps at %s, %s" $name [$driver getName] $old $new \
      $offset $now [expr {$corner eq "slow" ? "SS" : "FF"}] [expr {$reason eq "" ? "kept" : "undone: $reason"}]]
    puts "eco: clock leaf $line"
    lappend leaf_lines $line
    if {$reason ne ""} {
      replace_cell [$driver getName] $old
    }
  }
  set left [lsearch -all -inline -not -exact [lmap row [register_offsets $clock $branch_of] {
    lassign $row name driver slow fast
    expr {max(abs($slow), abs($fast)) > $register_limit ? [format "%s %+.1f ps at SS, %+.1f ps at FF" $name $slow $fast] : ""}
  }] ""]
  foreach entry $left {
    lappend leaf_lines "left past the limit: $entry"
  }
}
set handle [open $summary a]
puts $handle "clock leaves: registers further than $register_limit ps from their clock's mean at SS or FF"
if {[llength $leaf_lines] == 0} {
  puts $handle "  none"
}
foreach line $leaf_lines {
  puts $handle "  $line"
}
close $handle
report_figures $summary "after the clock leaf swaps"

# clock pin slew by threshold voltage swaps
# A cell whose register clock pins read more than ECO_CLOCK_SLEW_PS at SS
# is swapped one threshold voltage toward SL, if that keeps every branch
# and register within the limits above.
set slew_lines {}
foreach clock $::env(CLOCK_PORTS) {
  set branch_of [clock_branches $clock]
  set drivers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set output [[$iterm getNet] getFirstOutput]
    if {$output ne "NULL"} {
      dict set drivers [[$output getInst] getName] [$output getInst]
    }
  }
  dict for {name driver} $drivers {
    set slew_before [driven_clock_slew $driver]
    if {$slew_before <= $::env(ECO_CLOCK_SLEW_PS)} {
      continue
    }
    set old [[$driver getMaster] getName]
    set new [next_flavour $old 0]
    if {$new eq ""} {
      lappend slew_lines [format "%s %s: %.1f ps at SS, no faster flavour" $name $old $slew_before]
      continue
    }
    set slew_figures [clock_figures $clock $branch_of]
    replace_cell $name $new
    set reason [swap_holds $slew_figures [clock_figures $clock $branch_of] "" $branch_limit]
    set slew_after [driven_clock_slew $driver]
    if {$reason eq "" && $slew_after >= $slew_before} {
      set reason "slew not lower"
    }
    lappend slew_lines [format "%s %s to %s: %.1f to %.1f ps at SS, %s" $name $old $new $slew_before $slew_after \
      [expr {$reason eq "" ? "kept" : "undone: $reason"}]]
    if {$reason ne ""} {
      replace_cell $name $old
    }
  }
}
set handle [open $summary a]
puts $handle "clock pin slew: cells driving register clock pins over $::env(ECO_CLOCK_SLEW_PS) ps at SS"
if {[llength $slew_lines] == 0} {
  puts $handle "  none"
}
foreach line $slew_lines {
  puts "eco: clock slew $line"
  puts $handle "  $line"
}
close $handle

# setup repair on the balanced clock
# The sequence alone does not hold the repair to swaps: on r13 its last
# phase also sized one cell up and swapped the pins of another, so both
# are turned off.
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_last_gasp \
  -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
  -repair_tns $::env(REPAIR_TNS_PCT)

# Every change must be a swap in place with the same footprint; anything
# else would need new routes, and the stage fails on it.
set swapped 0
set swaps {}
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend problems "new cell $name"
    continue
  }
  lassign [dict get $before $name] master location
  set now [$inst getMaster]
  if {$location ne [$inst getLocation]} {
    lappend problems "moved cell $name"
  }
  if {$master ne [$now getName]} {
    set old [[ord::get_db] findMaster $master]
    if {[$old getWidth] != [$now getWidth] || [$old getHeight] != [$now getHeight]
        || [regsub {_(SL|L|R)$} $master {}] ne [regsub {_(SL|L|R)$} [$now getName] {}]} {
      lappend problems "cell $name changed from $master to [$now getName], not a swap in place"
    }
    incr swapped
    lappend swaps [list $name [$now getName]]
  }
}
if {[llength $before] / 2 != [llength [$block getInsts]]} {
  lappend problems "cell count changed from [expr {[llength $before] / 2}] to [llength [$block getInsts]]"
}
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "eco: $problem"
  }
  error "eco: [llength $problems] changes are not threshold voltage swaps in place"
}

# Each line is written as a Tcl list because eco_apply.tcl reads it as one.
# A plain line lost the backslashes of an escaped name (the feed buffer
# clock_feed0_u_patch_queue.g_entry\[0\].entry_clk), which was then not found.
set handle [open $flow_dir/7_eco_swaps.txt w]
foreach swap $swaps {
  puts $handle $swap
}
close $handle
set handle [open $summary a]
puts $handle "ECO: $swapped cells to swap to another threshold voltage, none added or moved"
puts $handle "after the swaps, on the repair's own parasitics"
puts $handle [format "  setup WNS %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
close $handle
