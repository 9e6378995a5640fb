# Floorplan and scan targets, held against the placed design and the flow's settings
set root [file normalize [file join [file dirname [info script]] ..]]
source $::env(TECH_DIR)/tech.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# targets
# Utilization and chain count are the specification's. The layer limits
# come from the block's limits file, [routing].
set target_utilization 53.0
set utilization_tolerance 1.0
set chain_count 8
set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 apb_clk}
set limits [read [open $root/signoff/pemba_vsu.limits.toml]]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# settings
# Makefile assignments, read in order: a later plain assignment wins, a
# conditional one only fills a gap.
set settings {}
set setting_files [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.mk flow/layout.mk"}]
foreach file $setting_files {
  foreach line [split [read [open [file join $root $file]]] \n] {
    if {![regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$} $line -> name operator value]} {
      continue
    }
    if {$operator ne "?=" || ![dict exists $settings $name]} {
      dict set settings $name $value
    }
  }
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "settings: $name is not set"
    return ""
  }
  return [dict get $::settings $name]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

if {[setting CORE_UTILIZATION] != $target_utilization} {
  fail "settings: CORE_UTILIZATION is [setting CORE_UTILIZATION], the floorplan target is $target_utilization"
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER} {
  if {[layer_number [setting $name]] > [layer_number $top_layer]} {
    fail "settings: $name is [setting $name], signals must stay on M1 to $top_layer"
  }
}
foreach name {PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL} {
  foreach layer [setting $name] {
    if {[layer_number $layer] > [layer_number $top_layer]} {
      fail "settings: $name holds $layer, signals must stay on M1 to $top_layer"
    }
  }
}
if {[setting SUPPLY_LAYER] ne $top_supply_layer} {
  fail "settings: SUPPLY_LAYER is [setting SUPPLY_LAYER], supply pins must be on $top_supply_layer"
}
if {[setting SCAN_CHAINS] != $chain_count} {
  fail "settings: SCAN_CHAINS is [setting SCAN_CHAINS], the design has $chain_count chains"
}

# geometry shared by the checks below
proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
proc polygon_area {polygon} {
  set points [$polygon getPoints]
  set twice 0.0
  for {set index 0} {$index < [$points size]} {incr index} {
    set here [$points get $index]
    set next [$points get [expr {($index + 1) % [$points size]}]]
    set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  return [expr {abs($twice) / 2.0 / $::dbu / $::dbu}]
}
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# utilization of the L at the floorplan stage
# Standard cells count at their scan-swapped size, macros in full, taps not.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOW_DIR)/2_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set twins {}
foreach pair $scan_map {
  lassign $pair flop scan
  foreach tag {L R SL} {
    regsub {_[A-Z]+$} $flop _$tag flop_vt
    regsub {_[A-Z]+$} $scan _$tag scan_vt
    dict set twins $flop_vt $scan_vt
  }
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[dict exists $twins [$master getName]]} {
    set twin [$floorplan_db findMaster [dict get $twins [$master getName]]]
    if {$twin eq "NULL"} {
      fail "utilization: no scan twin [dict get $twins [$master getName]] in the database"
    } else {
      set master $twin
    }
  }
  set used [expr {$used + [area $master]}]
}
set utilization [expr {100.0 * $used / [polygon_area [$block getCoreAreaPolygon]]}]
puts [format "utilization of the L at the floorplan stage: %.2f%%" $utilization]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization: %.2f%% at the floorplan stage, target %.0f%% within %.0f point" \
    $utilization $target_utilization $utilization_tolerance]
}

# placed design, or a later one whose chains the tree stage stitched again
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_DIR)/4_place.odb"}]
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set half [expr {$width / 2}]
set leg [expr {$height / 2}]

# notch: no cell, row, pin or supply shape, and closed to signal wires
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $half $leg $width $height]} {
    fail "notch: instance [$inst getName] lies in it"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $half $leg $width $height]} {
    fail "notch: row [$row getName] reaches into it"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $half $leg $width $height]} {
        fail "notch: pin [$bterm getName] lies in it"
        break
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $half $leg $width $height]} {
        fail "notch: [$net getName] has a [[$box getTechLayer] getName] shape in it"
        break
      }
    }
  }
}
# signal wires come later, and the obstructions keep them out
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $half && [$box yMin] <= $leg
        && [$box xMax] >= $width && [$box yMax] >= $height} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "notch: no [$layer getName] obstruction covers it"
  }
}

# macros: orientation, inside the L, on the grid, keep-outs free of cells
set halo [ord::microns_to_dbu [setting MACRO_HALO_UM]]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "macros: [llength $macros] placed, the design has 10"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macros: $name has orientation [$inst getOrient], only R0 and MY are allowed"
  }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height
      || [overlaps $box $half $leg $width $height]} {
    fail "macros: $name lies outside the L"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macros: $name is off the manufacturing grid"
  }
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {$other ne $inst && [overlaps [$other getBBox] $x1 $y1 $x2 $y2]} {
      fail "macros: [$other getName] lies within the keep-out of $name"
    }
  }
}

# pins: side and layers of each interface
set horizontal [setting PIN_LAYERS_HORIZONTAL]
set vertical [setting PIN_LAYERS_VERTICAL]
set sides {
  patch_* west credit_* west apb_* west scan_* west
  core_clk west core_rst_n west
  point_* south tri_* notch
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          fail "pins: supply pin $name on [[$box getTechLayer] getName], not $top_supply_layer"
        }
      }
    }
    continue
  }
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {[llength $bpins] == 0} {
    fail "pins: $name is not placed"
    continue
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set layer_name [$layer getName]
    if {[layer_number $layer_name] > [layer_number $top_layer]} {
      fail "pins: $name on $layer_name, above $top_layer"
    }
    switch $side {
      west {
        set ok [expr {[$box xMin] == 0 && $layer_name in $horizontal}]
      }
      south {
        set ok [expr {[$box yMin] == 0 && [$box xMin] >= $width / 4 && [$box xMax] <= 3 * $width / 4
                      && $layer_name in $vertical}]
      }
      notch {
        set ok [expr {[$box xMax] == $half && [$box yMin] >= $leg && $layer_name in $horizontal}]
      }
      default {
        set ok 0
      }
    }
    if {!$ok} {
      fail "pins: $name at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) on $layer_name is not on the $side edge"
    }
  }
}
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
if {abs(([$clock_pin yMin] + [$clock_pin yMax]) / 2 - $leg) > [ord::microns_to_dbu 2.0]} {
  fail "pins: core_clk is not at the middle of the west edge"
}

# scan chains
# Each chain is followed in the netlist from scan_in to scan_out, through
# any buffers that placement added.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the register or port that drives a net, past buffers
# The depth bound only stops a loop. Repair buffers scan_en's fan-out as
# chains: 64 buffers deep from the port on r12's final netlist, 26 on r11's.
proc source_of {net} {
  for {set depth 0} {$depth < 512 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [$inst getName]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc named_first_stage {name} {
  foreach pattern [setting SCAN_FIRST_STAGES] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# a register whose D samples another clock domain or an asynchronous port
proc first_stage {inst clock} {
  if {[named_first_stage [$inst getName]]} {
    return 1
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
      if {[$bterm getName] in [setting SCAN_ASYNC_PORTS]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set driver [$iterm getInst]
      if {[$driver findITerm CLK] ne "NULL" && [$driver findITerm GCLK] eq "NULL"} {
        if {[clock_of $driver] ne $clock} {
          return 1
        }
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return 0
}

set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$::env(REPORT_DIR)/scan_chains.txt"}]
set chains {}
# Instance names keep their escapes, so the lines are split by pattern, not
# read as Tcl lists.
foreach line [split [read [open [file join $root $chain_file]]] \n] {
  if {![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> chain position name]} {
    continue
  }
  dict lappend chains $chain $name
}
if {[lsort -integer [dict keys $chains]] ne [lsort -integer [dict keys $chain_clocks]]} {
  fail "chains: [dict size $chains] chains ([lsort -integer [dict keys $chains]]), expected $chain_count (0 to [expr {$chain_count - 1}])"
}
set on_chain {}
set core_lengths {}
dict for {chain names} $chains {
  set clock [expr {[dict exists $chain_clocks $chain] ? [dict get $chain_clocks $chain] : ""}]
  set previous "scan_in\[$chain\]"
  set missing 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $chain: $name is not in the design"
      incr missing
      continue
    }
    dict incr on_chain $name
    if {[clock_of $inst] ne $clock} {
      fail "chain $chain: $name is clocked by [clock_of $inst], not $clock"
    }
    if {!$missing && [source_of [[$inst findITerm SI] getNet]] ne $previous} {
      fail "chain $chain: SI of $name comes from [source_of [[$inst findITerm SI] getNet]], not $previous"
    }
    if {[[$inst findITerm SE] getNet] eq "NULL" || [source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "chain $chain: SE of $name is not on scan_en"
    }
    set previous $name
  }
  set last [lindex $names end]
  set last_inst [$block findInst $last]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$last_inst ne "NULL" ? [first_stage $last_inst $clock] : [named_first_stage $last]} {
    fail "chain $chain: ends on $last, a synchronizer first stage"
  }
  if {$scan_out eq "NULL" || [source_of [$scan_out getNet]] ne $last} {
    fail "chain $chain: scan_out\[$chain\] is not driven by $last"
  }
  if {$clock eq "core_clk"} {
    lappend core_lengths [llength $names]
  }
}
if {[llength $core_lengths] > 0 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "chains: core_clk chains are unbalanced ([join $core_lengths {, }] registers)"
}
set off_chain {}
set repeated {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $on_chain $name]} {
    lappend off_chain $name
  } elseif {[dict get $on_chain $name] > 1} {
    lappend repeated $name
  }
}
if {[llength $off_chain] > 0} {
  fail "chains: [llength $off_chain] scan registers on no chain, [join [lrange $off_chain 0 2] {, }] among them"
}
if {[llength $repeated] > 0} {
  fail "chains: [llength $repeated] scan registers on more than one chain, [join [lrange $repeated 0 2] {, }] among them"
}

if {[llength $failures] > 0} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
