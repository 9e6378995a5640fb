# Scan: flops swapped for their scan twins, chains stitched by location

# flop master to scan master, in every flavour that is read
proc scan_twins {} {
  global scan_map vt_list
  set tags {LVT L RVT R SLVT SL}
  set twins {}
  foreach pair $scan_map {
    lassign $pair flop scan
    foreach vt $vt_list {
      regsub {_[A-Z]+$} $flop _[dict get $tags $vt] flop_vt
      regsub {_[A-Z]+$} $scan _[dict get $tags $vt] scan_vt
      if {[[ord::get_db] findMaster $flop_vt] ne "NULL" && [[ord::get_db] findMaster $scan_vt] ne "NULL"} {
        dict set twins $flop_vt $scan_vt
      }
    }
  }
  return $twins
}

# Every DFFHQN becomes the SDFH of the same drive. odb's swapMaster refuses
# masters with different pin lists (ODB-0045), so each flop is rebuilt under
# its own name with its nets, place and orientation. A constraint on an old
# instance would go with it, but the block's constraints name only ports
# and clocks.
proc scan_swap {} {
  set block [ord::get_db_block]
  set twins [scan_twins]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
      continue
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master_name]] $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation $x $y
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# clock port of a register, back through clock gates, buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength [signal_inputs $driver]] == 1} {
      set net [[lindex [signal_inputs $driver] 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# A chain must not end on the first stage of a synchronizer, so a register
# that samples another clock domain or an asynchronous port is never last.
# Names catch the synchronizers, and the fan-in of D catches any other.
proc first_stage {inst clock} {
  foreach pattern $::env(SCAN_FIRST_STAGES) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending] > 0 && [dict size $seen] < 4000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::env(SCAN_ASYNC_PORTS)} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] isBlock]} {
        continue
      }
      if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm GCLK] eq "NULL"} {
        if {[clock_root $driver] ne $clock} {
          return 1
        }
        continue
      }
      foreach input [signal_inputs $driver] {
        lappend pending [$input getNet]
      }
    }
  }
  return 0
}

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} {
  return [expr {[center_x $a] - [center_x $b]}]
}

proc by_y {a b} {
  return [expr {[center_y $a] - [center_y $b]}]
}

# Registers are cut into horizontal bands of equal count, one band a chain.
# Each band is walked in thin strips, east then west, an even number of
# them, so every chain starts and ends near the scan pins on the west edge.
proc chain_order {insts count} {
  set strip [ord::microns_to_dbu $::env(SCAN_STRIP_UM)]
  set sorted [lsort -command by_y $insts]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $sorted $first $last]
    set band_height [expr {[center_y [lindex $band end]] - [center_y [lindex $band 0]]}]
    set strips [expr {max(2, 2 * round($band_height / (2.0 * $strip)))}]
    set size [llength $band]
    set order {}
    for {set index 0} {$index < $strips} {incr index} {
      set part [lrange $band [expr {$index * $size / $strips}] [expr {($index + 1) * $size / $strips - 1}]]
      if {$index % 2 == 0} {
        lappend order {*}[lsort -command by_x $part]
      } else {
        lappend order {*}[lsort -decreasing -command by_x $part]
      }
    }
    lappend chains $order
  }
  return $chains
}

# Move the last register that is no first stage to the end of the chain.
proc safe_end {chain clock} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index] $clock]} {
      set inst [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "scan: every register of a chain on $clock is a first stage"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SI from scan_in or the previous QN, SE on scan_en, the last QN to scan_out.
# scan_out was tied low in the RTL, so its port leaves the tie's net.
proc stitch {index chain} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${index}_$position"]
    }
    set previous [$output getNet]
    incr position
  }
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {[$bterm getNet] ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $previous
}

proc scan_stitch {chain_file} {
  set block [ord::get_db_block]
  set core_clock $::env(SCAN_CORE_CLOCK)
  set apb_clock $::env(SCAN_APB_CLOCK)
  set scan_masters [dict values [scan_twins]]
  set core_registers {}
  set apb_registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    switch -- [clock_root $inst] \
      $core_clock {lappend core_registers $inst} \
      $apb_clock {lappend apb_registers $inst} \
      default {error "scan: [$inst getName] is clocked by neither $core_clock nor $apb_clock"}
  }

  set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
  set chains {}
  foreach chain [chain_order $core_registers $core_chains] {
    lappend chains [safe_end $chain $core_clock]
  }
  lappend chains [safe_end [lindex [chain_order $apb_registers 1] 0] $apb_clock]

  set handle [open $chain_file w]
  set index 0
  foreach chain $chains {
    stitch $index $chain
    set position 0
    foreach inst $chain {
      puts $handle "$index $position [$inst getName]"
      incr position
    }
    puts "scan: chain $index, [llength $chain] registers"
    incr index
  }
  close $handle

  # the tie that held scan_out low may now drive nothing
  global tie_high tie_low
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
      continue
    }
    set net [[output_of $inst] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
