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
read_spef -corner $corner $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Shift mode is timed as the flow times it, with scan_en's constant moved
# from its port to the scan flops' own enables. Held at the port, it holds
# every clock gate's test enable at 1, and this STA then passes no clock
# through the gate, so the registers behind the gates would go untimed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
  if {[llength $enables] == 0} {
    error "clock arrivals: no scan flop enable found"
  }
  set_case_analysis 1 $enables
  puts "clock arrivals: scan_en held at [llength $enables] scan flop enables"
}

# reference register of each clock
# The SDC took its arrivals with every register clocked, so they are asked
# again only once shift mode's constant is off the clock gates, and each
# answer must be the register the SDC got. OpenSTA counts an input or output
# delay from that register's late arrival in setup and from its early
# arrival in hold.
set references {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set got [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $got] != 1} {
    error "clock arrivals: the SDC took [llength $got] reference registers for $clock"
  }
  set words [at_mean_arrival $clock]
  if {[lsearch $words -reference_pin] < 0} {
    error "clock arrivals: $clock has no reference register: $words"
  }
  set pin [lindex $words end]
  set taken [string range [lindex $got 0] [string length "$clock,"] end]
  if {[get_full_name $pin] ne $taken} {
    error "clock arrivals: $clock now reaches [get_full_name $pin] nearest its mean, the SDC took $taken"
  }
  dict set references $clock [list $pin [format %.3f [mean_clock_arrival $clock]]]
}

# the flow's own slacks
# They come first, because the arrivals below are read straight from the
# search, which a change of case analysis leaves to the next timing query.
set slacks [list \
  "setup_wns [ps [sta::worst_slack_cmd max]]" \
  "setup_tns [ps [sta::total_negative_slack_cmd max]]" \
  "hold_wns [ps [sta::worst_slack_cmd min]]" \
  "hold_tns [ps [sta::total_negative_slack_cmd min]]"]

set lines [list "mode $mode" "corner $corner"]
dict for {clock reference} $references {
  lassign $reference pin mean
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    error "clock arrivals: [get_full_name $pin] has no arrival of $clock"
  }
  lappend lines "clock $clock [get_full_name $pin] [ps [$early arrival]] [ps [$late arrival]] $mean"
}

lappend lines {*}$slacks

file mkdir [file dirname $::env(HANDOFF_OUT)]
set handle [open $::env(HANDOFF_OUT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
