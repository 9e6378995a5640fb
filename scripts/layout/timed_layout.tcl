# One corner's timing of a layout database, for the clock checks

# Reads CHECK_DB at the one corner in CORNERS with the built tree, times it
# on CHECK_SPEF when given and on placement estimates otherwise, applies a
# bad case's CHECK_EDIT, and returns how the parasitics were taken.
proc read_timed_layout {check} {
  if {[llength $::env(CORNERS)] != 1} {
    error "$check: give exactly one corner in CORNERS, not '$::env(CORNERS)'"
  }
  if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "$check: no database (CHECK_DB)"
  }
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  read_constraints

  # A routed database is timed on its extracted SPEF, which the final stage
  # writes. Estimates would hide the routed clock wires.
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
      error "$check: no SPEF at $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
  } elseif {$routed} {
    error "$check: $::env(CHECK_DB) is routed, so its extracted SPEF must be given (CHECK_SPEF)"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  # A bad case edits the tree or the timing here.
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    uplevel #0 [list source $::env(CHECK_EDIT)]
  }
  return $parasitics
}
