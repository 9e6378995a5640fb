# Floorplan: L outline, macros, pins, rows and taps
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 1_synth

set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc dbu {value} {
  return [ord::microns_to_dbu $value]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

foreach lib [[ord::get_db] getLibs] {
  if {[set row_site [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set row_height [um [$row_site getHeight]]
set site_width [um [$row_site getWidth]]

# cell area after the scan swap
set twins [scan_twins]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $twins [$master getName]]]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
puts [format "floorplan: cells %.1f um2, scan swap adds %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $macro_area]

# outline
# The box is two legs high, and the notch takes its northeast quarter. The
# core is the L shrunk by the margin, so its area for a half width h is
# h * (3 * leg - 4 * margin) - 2 * margin * (2 * leg - 2 * margin).
set margin $::env(CORE_MARGIN_UM)
set leg [snap $::env(LEG_HEIGHT_UM) $row_height]
set height [expr {2 * $leg}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set needed [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set half [expr {($needed + 2 * $margin * (2 * $leg - 2 * $margin)) / (3 * $leg - 4 * $margin)}]
set half [snap $half $site_width]

# From RTL freeze on the box width is fixed, and the utilization follows.
if {$::env(OUTLINE_WIDTH_UM) ne ""} {
  set half [snap [expr {$::env(OUTLINE_WIDTH_UM) / 2.0}] $site_width]
}
set width [expr {2 * $half}]
set core_area [expr {$half * (3 * $leg - 4 * $margin) - 2 * $margin * (2 * $leg - 2 * $margin)}]
set die_area [expr {0.75 * $width * $height}]

set die [list 0 0 $width 0 $width $leg $half $leg $half $height 0 $height]
set core [list \
  $margin $margin \
  [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$leg - $margin}] \
  [expr {$half - $margin}] [expr {$leg - $margin}] \
  [expr {$half - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]
initialize_floorplan -site $site -die_area $die -core_area $core

puts [format "floorplan: box %.3f x %.3f um, notch from (%.3f, %.3f)" $width $height $half $leg]
puts [format "floorplan: die %.1f um2, core %.1f um2, utilization %.1f%%" \
  $die_area $core_area [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]

# tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# macros
# Macro origins sit on 2.16 um in y (rows and M4 tracks, so the pins land on
# tracks) and on the site grid in x. Every macro hugs a core edge closer than
# its halo, so no sliver of row is left between them.
set halo $::env(MACRO_HALO_UM)
set channel_table $::env(TABLE_CHANNEL_UM)
set channel_bank $::env(BANK_CHANNEL_UM)
set y_grid 2.16

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

set tables [macros_of fakeram_256x128]
set banks [macros_of fakeram7_256x32]
if {[llength $tables] != 2 || [llength $banks] != 8} {
  error "floorplan: expected 2 fakeram_256x128 and 8 fakeram7_256x32, found [llength $tables] and [llength $banks]"
}
set table_width [um [[[lindex $tables 0] getMaster] getWidth]]
set table_height [um [[[lindex $tables 0] getMaster] getHeight]]
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]

# Edge-share tables, southwest: face to face on the south edge, pins toward
# the edge unit in the channel between them. The patch queue and the factor
# decoder keep the column west of them, beside the patch pins.
set table_y [snap_up $margin $y_grid]
set table_x [snap [expr {$margin + $::env(PATCH_COLUMN_UM)}] $site_width]
put_macro [lindex $tables 0] $table_x $table_y MY
put_macro [lindex $tables 1] [snap [expr {$table_x + $table_width + $channel_table}] $site_width] $table_y R0

# Ring banks. A stitch job reads side s of two adjacent rings, one from banks
# 0-3 (even ring slots) and one from banks 4-7 (odd ring slots), so with one
# group in each leg every lane at the inside corner fetches its outer and its
# inner chain over equal distances, and the two reads of a job never queue
# in the same leg's channel. Consecutive rings are generated by different
# lanes at once, so the writes split across the legs the same way.
proc bank_number {inst} {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> number]} {
    error "floorplan: no bank number in [$inst getName]"
  }
  return $number
}
set south_banks {}
set north_banks {}
foreach inst $banks {
  if {[bank_number $inst] < 4} {
    lappend south_banks $inst
  } else {
    lappend north_banks $inst
  }
}

# Each group is two face-to-face pairs, back to back, right-aligned: the
# southeast group hangs from the notch's inner horizontal edge toward the
# east edge, the northwest group hangs from the north edge against the notch.
proc place_bank_group {group right top} {
  global bank_width bank_height halo channel_bank y_grid site_width
  set y [snap_up [expr {$top - $halo - $bank_height}] $y_grid]
  if {$y + $bank_height > $top} {
    set y [expr {$y - $y_grid}]
  }
  set x [expr {$right - 2 * $halo - 4 * $bank_width - 2 * $channel_bank}]
  set x [snap [expr {$x - $halo}] $site_width]
  foreach inst $group orient {MY R0 MY R0} {
    put_macro $inst $x $y $orient
    if {$orient eq "MY"} {
      set x [snap [expr {$x + $bank_width + $channel_bank}] $site_width]
    } else {
      set x [snap [expr {$x + $bank_width + 2 * $halo}] $site_width]
    }
  }
}
place_bank_group $south_banks [expr {$width - $margin}] [expr {$leg - $margin}]
place_bank_group $north_banks [expr {$half - $margin}] [expr {$height - $margin}]

# macros stay inside the L's core and apart by their halos
proc inside {box x1 y1 x2 y2} {
  return [expr {[$box xMin] >= [dbu $x1] && [$box yMin] >= [dbu $y1] &&
                [$box xMax] <= [dbu $x2] && [$box yMax] <= [dbu $y2]}]
}
set macros [concat $tables $banks]
foreach inst $macros {
  set box [$inst getBBox]
  if {![inside $box $margin $margin [expr {$width - $margin}] [expr {$leg - $margin}]] &&
      ![inside $box $margin $margin [expr {$half - $margin}] [expr {$height - $margin}]]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: [$inst getName] has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + [dbu [expr {2 * $halo}]] &&
        [$other_box xMin] < [$box xMax] + [dbu [expr {2 * $halo}]] &&
        [$box yMin] < [$other_box yMax] + [dbu [expr {2 * $halo}]] &&
        [$other_box yMin] < [$box yMax] + [dbu [expr {2 * $halo}]]} {
      error "floorplan: [$inst getName] and [$other getName] are closer than two halos"
    }
  }
}

# Room for hold buffers: fakeram inputs need about five buffers each, so
# global placement keeps a band beside each pin edge free. The blockage is
# soft because the legalizer treats a partial one as hard (DPL-0004 on every
# row end inside it), and the hold buffers must be legalized there later.
set hold_room $::env(HOLD_ROOM_UM)
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[um [$box xMin]] - $halo - $hold_room}]
    set x2 [expr {[um [$box xMin]] - $halo}]
  } else {
    set x1 [expr {[um [$box xMax]] + $halo}]
    set x2 [expr {[um [$box xMax]] + $halo + $hold_room}]
  }
  create_blockage -region [list $x1 [um [$box yMin]] $x2 [um [$box yMax]]] -soft
}

# notch
# In polygon mode the floorplan covers the notch itself with a placement
# blockage and an obstruction on every layer, so no cell, wire or strap can
# go there. Both are checked rather than trusted.
set notch_x [dbu $half]
set notch_y [dbu $leg]
proc covers_notch {box} {
  global notch_x notch_y width height
  return [expr {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y &&
                [$box xMax] >= [dbu $width] && [$box yMax] >= [dbu $height]}]
}
set notch_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_notch [$blockage getBBox]]} {
    set notch_blocked 1
  }
}
if {!$notch_blocked} {
  error "floorplan: no placement blockage over the notch"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set obstructed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers_notch $box]} {
      set obstructed 1
    }
  }
  if {!$obstructed} {
    error "floorplan: no [$layer getName] obstruction over the notch"
  }
}

# pins
# Pins are spread evenly over a stretch of one edge, alternating between two
# layers and snapped to their tracks. place_pins stops with a vector range
# error on the polygon die, so the pins are placed one by one.
set pin_length 0.24
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc on_track {layer_name value direction} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$direction eq "y"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set index [lsearch -sorted -integer -bisect $tracks [ord::microns_to_dbu $value]]
  set index [expr {max(0, $index)}]
  set below [lindex $tracks $index]
  set above [lindex $tracks [expr {min($index + 1, [llength $tracks] - 1)}]]
  set target [ord::microns_to_dbu $value]
  if {abs($above - $target) < abs($target - $below)} {
    return [ord::dbu_to_microns $above]
  }
  return [ord::dbu_to_microns $below]
}

proc spread_pins {names edge position from to layers} {
  global pin_length
  set count [llength $names]
  if {$count == 0} {
    error "floorplan: no ports for the $edge edge at $from to $to"
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    switch $edge {
      west {
        set location [list [expr {$position + $pin_length / 2}] [on_track $layer $along y]]
        set size [list $pin_length $width]
      }
      notch {
        set location [list [expr {$position - $pin_length / 2}] [on_track $layer $along y]]
        set size [list $pin_length $width]
      }
      south {
        set location [list [on_track $layer $along x] [expr {$position + $pin_length / 2}]]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

set horizontal $::env(PIN_LAYERS_HORIZONTAL)
set vertical $::env(PIN_LAYERS_VERTICAL)

# west edge, south leg: patch input
spread_pins [ports_matching {patch_*}] west 0 [expr {0.05 * $leg}] [expr {0.92 * $leg}] $horizontal

# west edge, middle: the core clock and its reset
spread_pins {core_clk} west 0 [expr {$leg - 0.5}] [expr {$leg + 0.5}] [lrange $horizontal 0 0]
spread_pins {core_rst_n} west 0 [expr {$leg + 0.5}] [expr {$leg + 1.5}] [lrange $horizontal 0 0]

# west edge, north leg: credits, scan, then the register file's APB port
spread_pins [ports_matching {credit_*}] west 0 [expr {$leg + 3}] [expr {$leg + 8}] $horizontal
spread_pins [ports_matching {scan_*}] west 0 [expr {$leg + 12}] [expr {$leg + 22}] $horizontal
spread_pins [ports_matching {apb_*}] west 0 [expr {$height - 44}] [expr {$height - 4}] $horizontal

# south edge, middle: domain points
spread_pins [ports_matching {point_*}] south 0 [expr {$half - 45}] [expr {$half + 45}] $vertical

# notch inner vertical edge, below the northwest banks: triangles
spread_pins [ports_matching {tri_*}] notch $half [expr {$leg + 3}] [expr {$leg + 48}] $horizontal

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# taps
# Every row is capped by a tap at both ends, short rows beside the macros
# too, and gets taps in a checkerboard in between.
tapcell \
  -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $halo \
  -halo_width_y $halo

# notch stays empty
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    error "floorplan: [$inst getName] lies in the notch"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    error "floorplan: row [$row getName] reaches into the notch"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      error "floorplan: pin [$bterm getName] lies in the notch"
    }
  }
}

# scan swap
# The starting utilization is measured on the scan-swapped netlist, so the
# swap closes this stage. The constraints name ports and clocks only, so
# they survive the rebuilt flops, and the placer sees the scan cells.
scan_swap

report_design_area
write_db $::env(FLOW_DIR)/2_floorplan.odb
