# SLVT share of the standard cells, held to the specification's 35%
set limit_pct 35.0

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL slvt: no database (CHECK_DB=[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}])"
  exit 1
}
set database [odb::dbDatabase_create]
odb::read_db $database $::env(CHECK_DB)
set block [[$database getChip] getBlock]

# A bad case edits the design in memory here; nothing is written back.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# classes
# Taps (CORE WELLTAP) and fill and decap (CORE SPACER) are left out, and so
# are macros. Every other CORE cell counts, tie cells and clock buffers too.
set counts [dict create cells 0 slvt 0 taps 0 spacers 0 macros 0 other 0]
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr counts taps
  } elseif {$type eq "CORE_SPACER"} {
    dict incr counts spacers
  } elseif {[string match CORE* $type]} {
    dict incr counts cells
    if {[regexp {_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
  } else {
    dict incr counts other
  }
}

# report
set cells [dict get $counts cells]
set slvt [dict get $counts slvt]
puts "database: $::env(CHECK_DB)"
puts [format "%-28s %8d  (LVT %d, RVT %d, SLVT %d)" "standard cells" $cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
puts [format "%-28s %8d" "taps, not counted" [dict get $counts taps]]
puts [format "%-28s %8d" "fill and decap, not counted" [dict get $counts spacers]]
puts [format "%-28s %8d" "macros, not counted" [dict get $counts macros]]
if {[dict get $counts other] > 0} {
  puts "FAIL slvt: [dict get $counts other] instances of a class that is neither a core cell nor a macro"
  exit 1
}
if {$cells == 0} {
  puts "FAIL slvt: no standard cells in the database"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT share: %d of %d standard cells, %.1f%%, limit %.0f%%" $slvt $cells $share $limit_pct]
if {$share > $limit_pct} {
  puts [format "FAIL slvt: %.1f%% of the standard cells are SLVT, the limit is %.0f%%" $share $limit_pct]
  exit 1
}
puts "slvt check: passed"
