# Set-up shared by the hand-off's OpenSTA runs: one corner, the final netlist and its SPEF
source $::env(TECH_DIR)/tech.tcl
sta::set_thread_count $::env(THREADS)

# A pattern that matches nothing would drop a constraint with a warning only.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {[string match "* not found." $message]} {
    ::sta::sta_error $id $message
  }
  ::sta::sta_warn_only $id $message
}

# Liberty of the one corner
# The kit's Liberty has timing groups on output pins of a few cells (STA-1212), which STA skips.
suppress_msg 1212
if {[llength $::env(CORNERS)] != 1} {
  error "give exactly one corner in CORNERS, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
define_corners $corner
foreach lib [concat [set lib_$corner] $macro_libs] {
  read_liberty $lib
}

proc require_file {path what} {
  if {$path eq "" || ![file exists $path]} {
    error "no $what at '$path'"
  }
}

proc load_layout {netlist spef} {
  require_file $netlist netlist
  require_file $spef SPEF
  read_verilog $netlist
  link_design $::env(DESIGN_TOP)
  read_spef -corner $::corner $spef
}

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}
