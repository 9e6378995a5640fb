# Scan chains stitched again after the tree, so neighbours share a clock branch
source [file join [file dirname [info script]] scan.tcl]

# clock net that drives a register, and the net above it that a clock gate
# or the port drives
proc clock_leaf {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc clock_branch {inst} {
  set net [clock_leaf $inst]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set cell [$driver getInst]
    set inputs [signal_inputs $cell]
    if {[$cell findITerm CLK] ne "NULL" || [llength $inputs] != 1} {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "scan_reorder: no clock gate or port above [$inst getName] within 64 cells"
}

proc location_of {inst} {
  return [list [center_x $inst] [center_y $inst]]
}

# Greedy nearest-neighbour walk from a point: items are {key x y}.
proc walk {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] key x y
    lappend order $key
    set items [lreplace $items $best $best]
  }
  return [list $order $x $y]
}

proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location_of $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# branch by branch, leaf by leaf, register by register
proc branch_order {registers x y} {
  set branches {}
  foreach inst $registers {
    dict lappend branches [[clock_branch $inst] getName] $inst
  }
  set items {}
  dict for {name insts} $branches {
    lappend items [list $name {*}[centroid $insts]]
  }
  lassign [walk $items $x $y] branch_names
  set sequence {}
  foreach name $branch_names {
    set leaves {}
    foreach inst [dict get $branches $name] {
      dict lappend leaves [[clock_leaf $inst] getName] $inst
    }
    set items {}
    dict for {leaf insts} $leaves {
      lappend items [list $leaf {*}[centroid $insts]]
    }
    lassign [walk $items $x $y] leaf_names
    foreach leaf $leaf_names {
      set items {}
      foreach inst [dict get $leaves $leaf] {
        lappend items [list $inst {*}[location_of $inst]]
      }
      lassign [walk $items $x $y] insts x y
      lappend sequence {*}$insts
    }
  }
  return $sequence
}

# Remove buffers left with no load once the scan inputs have moved, and the
# buffers that fed only them.
proc remove_unloaded {nets} {
  set removed 0
  set destroyed {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    set inputs [signal_inputs $cell]
    if {[$cell findITerm CLK] ne "NULL" || [llength $inputs] != 1 || [[$cell getMaster] isBlock]} {
      continue
    }
    set input_net [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    dict set destroyed $net 1
    incr removed
    if {$input_net ne "NULL"} {
      lappend nets $input_net
    }
  }
  return $removed
}

# The net that feeds a chain's first scan input: the port's own net, or the
# output of the one buffer that placement put on the port.
proc chain_head {index} {
  set net [port_net "scan_in\[$index\]"]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set cell [[lindex $loads 0] getInst]
    if {[$cell findITerm SI] eq "NULL" && [llength [signal_inputs $cell]] == 1} {
      return [[output_of $cell] getNet]
    }
  }
  return $net
}

proc register_output {inst index position} {
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] "scan_chain_${index}_$position"]
  }
  return [$output getNet]
}

# The last QN goes to scan_out's port buffer, or to the port itself.
proc connect_tail {index net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$driver ne "NULL" && [[$driver getInst] findITerm SI] eq "NULL" &&
      [llength [signal_inputs [$driver getInst]]] == 1} {
    set input [lindex [signal_inputs [$driver getInst]] 0]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    return $old
  }
  $bterm disconnect
  $bterm connect $net
  return $port_net
}

proc link_kind {from to} {
  if {[clock_leaf $from] eq [clock_leaf $to]} {
    return leaf
  }
  if {[clock_branch $from] eq [clock_branch $to]} {
    return branch
  }
  return other
}

proc link_counts {chains} {
  set counts {leaf 0 branch 0 other 0}
  foreach chain $chains {
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      dict incr counts [link_kind $from $to]
    }
  }
  return $counts
}

proc read_chains {chain_file} {
  set block [ord::get_db_block]
  set chains {}
  set handle [open $chain_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> chain position name]} {
      dict lappend chains $chain [$block findInst $name]
    }
  }
  close $handle
  return [dict values $chains]
}

# Placement stitches by location, before the tree exists, and in run r08
# the capturing clock of the worst scan hold paths arrived 48 to 59 ps after
# the launching one. Registers are sorted here by gated branch (the net that
# the clock port or a clock gate drives), then by leaf, then by place, and
# the sequence is cut into chains of equal length. Each chain keeps its own
# ports and the port buffers that placement put on them.
proc scan_reorder {old_file chain_file} {
  set block [ord::get_db_block]
  set before [link_counts [read_chains $old_file]]
  set core_clock $::env(SCAN_CORE_CLOCK)
  set apb_clock $::env(SCAN_APB_CLOCK)
  set core_registers {}
  set apb_registers {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    switch -- [clock_root $inst] \
      $core_clock {lappend core_registers $inst} \
      $apb_clock {lappend apb_registers $inst} \
      default {error "scan_reorder: [$inst getName] is clocked by neither $core_clock nor $apb_clock"}
  }

  # from the scan pins on the west edge
  set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set sequence [branch_order $core_registers $x $y]
  set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
  set total [llength $sequence]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set part [lrange $sequence [expr {$chain * $total / $core_chains}] \
      [expr {($chain + 1) * $total / $core_chains - 1}]]
    lappend chains [safe_end $part $core_clock]
  }
  lappend chains [safe_end [branch_order $apb_registers $x $y] $apb_clock]

  # heads first, while the old chains still lead from the ports
  set heads {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lappend heads [chain_head $index]
  }
  set released {}
  set index 0
  foreach chain $chains {
    set previous [lindex $heads $index]
    set position 0
    foreach inst $chain {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} {
        lappend released [$input getNet]
        $input disconnect
      }
      $input connect $previous
      set previous [register_output $inst $index $position]
      incr position
    }
    set old [connect_tail $index $previous]
    if {$old ne "NULL"} {
      lappend released $old
    }
    incr index
  }
  set removed [remove_unloaded [lsort -unique $released]]

  set handle [open $chain_file w]
  set index 0
  foreach chain $chains {
    set position 0
    foreach inst $chain {
      puts $handle "$index $position [$inst getName]"
      incr position
    }
    puts "scan_reorder: chain $index, [llength $chain] registers"
    incr index
  }
  close $handle

  set after [link_counts $chains]
  puts "scan_reorder: $removed buffers left without load removed"
  foreach kind {leaf branch other} title {"one leaf" "one branch, two leaves" "two branches"} {
    puts [format "scan_reorder: neighbours on %-22s %6d before, %6d after" $title \
      [dict get $before $kind] [dict get $after $kind]]
  }
}
