# Clock arrivals behind the port budgets, and the flow's own slacks, one mode and corner a run
source [file join [file dirname [info script]] .. .. flow common.tcl]

if {[llength $::env(CORNERS)] != 1} {
  error "clock arrivals: give exactly one corner in CORNERS, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set mode $::env(HANDOFF_MODE)
foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC} {
  if {![file exists $::env($name)]} {
    error "clock arrivals: no file at $::env($name) ($name)"
  }
}

# The SPEF is read ahead of the SDC, as sign-off reads them, so that the
# sign-off helper picks its reference registers on the extracted layout.
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# reference register of each clock
# at_mean_arrival picks the same register that the SDC got. OpenSTA counts
# an input or output delay from that register's late arrival in setup and
# from its early arrival in hold.
set lines [list "mode $mode" "corner $corner"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  if {[lsearch $words -reference_pin] < 0} {
    error "clock arrivals: $clock has no reference register: $words"
  }
  set pin [lindex $words end]
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    error "clock arrivals: [get_full_name $pin] has no arrival of $clock"
  }
  lappend lines "clock $clock [get_full_name $pin] [ps [$early arrival]] [ps [$late arrival]] [format %.3f [mean_clock_arrival $clock]]"
}

# the flow's own slacks
lappend lines "setup_wns [ps [sta::worst_slack_cmd max]]"
lappend lines "setup_tns [ps [sta::total_negative_slack_cmd max]]"
lappend lines "hold_wns [ps [sta::worst_slack_cmd min]]"
lappend lines "hold_tns [ps [sta::total_negative_slack_cmd min]]"

file mkdir [file dirname $::env(HANDOFF_OUT)]
set handle [open $::env(HANDOFF_OUT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
