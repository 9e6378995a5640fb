# Utilization of the L at each stage, the floorplan's held to 53% within one point
set target_pct 53.0
set tolerance_pct 1.0

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL utilization: $message"
}

if {![info exists ::env(CHECK_DB)] || [llength $::env(CHECK_DB)] == 0} {
  puts "FAIL utilization: no databases given (CHECK_DB)"
  exit 1
}
if {![info exists ::env(CHECK_HELD)] || [lsearch -exact $::env(CHECK_DB) $::env(CHECK_HELD)] < 0} {
  puts "FAIL utilization: the held database (CHECK_HELD) is not among the databases given"
  exit 1
}

proc polygon_area {polygon dbu} {
  set points [$polygon getPoints]
  set twice 0.0
  for {set index 0} {$index < [$points size]} {incr index} {
    set here [$points get $index]
    set next [$points get [expr {($index + 1) % [$points size]}]]
    set twice [expr {$twice + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY]}]
  }
  return [expr {abs($twice) / 2.0 / $dbu / $dbu}]
}

puts [format "%-16s %8s %10s %9s %9s %9s %10s %7s" \
  stage cells "cells um2" "macro um2" "tap um2" "fill um2" "core um2" "util %"]
foreach path $::env(CHECK_DB) {
  set stage [file rootname [file tail $path]]
  if {![file exists $path]} {
    fail "$stage: no database at $path"
    continue
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]

  # A bad case edits the design in memory here; nothing is written back.
  if {$path eq $::env(CHECK_HELD) && [info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
  }

  # Taps, fill and decap are not counted. Every other core cell is, at
  # its own size, and macros count in full.
  set cells 0
  set area [dict create cells 0.0 macros 0.0 taps 0.0 fill 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict set area taps [expr {[dict get $area taps] + $size}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict set area fill [expr {[dict get $area fill] + $size}]
    } else {
      dict set area cells [expr {[dict get $area cells] + $size}]
      incr cells
    }
  }
  set core [polygon_area [$block getCoreAreaPolygon] $dbu]
  if {$core <= 0} {
    fail "$stage: the database has no core area"
    continue
  }
  set utilization [expr {100.0 * ([dict get $area cells] + [dict get $area macros]) / $core}]
  puts [format "%-16s %8d %10.1f %9.1f %9.1f %9.1f %10.1f %7.2f" $stage $cells \
    [dict get $area cells] [dict get $area macros] [dict get $area taps] [dict get $area fill] $core $utilization]
  if {$path eq $::env(CHECK_HELD)} {
    set held [list $stage $utilization]
  }
  odb::dbDatabase_destroy $database
}

# The starting utilization is the floorplan's, on the scan-swapped netlist.
# The other stages are printed beside it and not judged.
if {[info exists held]} {
  lassign $held stage utilization
  puts [format "starting utilization (%s): %.2f%%, target %.0f%% within %.0f point" \
    $stage $utilization $target_pct $tolerance_pct]
  if {abs($utilization - $target_pct) > $tolerance_pct} {
    fail [format "%.2f%% at %s, outside %.0f%% within %.0f point" $utilization $stage $target_pct $tolerance_pct]
  }
}
if {$failures > 0} {
  puts "utilization check: $failures failures"
  exit 1
}
puts "utilization check: passed"
