# Set-up shared by the OpenROAD stages
source $::env(TECH_DIR)/tech.tcl
source [file join [file dirname [info script]] .. scripts layout endpoint_slack.tcl]
set_thread_count $::env(THREADS)

# STA only warns when a pattern matches nothing, which would silently drop a
# constraint, so such a warning stops the stage instead.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {[string match "* not found." $message]} {
    ::sta::sta_error $id $message
  }
  ::sta::sta_warn_only $id $message
}

# physical views, replaced by the database's own when a stage reads one
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# corners
# The kit's Liberty has timing groups on output pins of a few cells (STA-1212), which STA skips.
suppress_message STA 1212
# The typical fakeram views serve every corner, so each is read again under the same name (STA-1140).
suppress_message STA 1140
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib [concat [set lib_$corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# wire RC, once the design is loaded
set layer_rc_figures [file join [file dirname [info script]] layer_rc.tcl]
proc read_wire_rc {} {
  source $::layer_rc_figures
  # The kit's via figures stay. Its rules for OpenRCX hold no via resistance,
  # so the extraction reads these same figures back from the database.
  set_layer_rc -via V1 -resistance 1.72E-02
  set_layer_rc -via V2 -resistance 1.72E-02
  set_layer_rc -via V3 -resistance 1.72E-02
  set_layer_rc -via V4 -resistance 1.18E-02
  set_layer_rc -via V5 -resistance 1.18E-02
  set_layer_rc -via V6 -resistance 8.20E-03
  set_layer_rc -via V7 -resistance 8.20E-03
  set_layer_rc -via V8 -resistance 6.30E-03
}

# Wire RC, dont-use and the functional constraints
proc read_constraints {} {
  read_wire_rc
  set_dont_use $::dont_use

  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  read_sdc $::env(SDC_FUNC)
}

# Shift-mode constraints over the functional ones. read_sdc adds to what is
# in force, so the functional false paths on the scan ports are taken off
# first, and clocks, case analysis, port delays and crossing bounds are
# replaced by the shift file's.
#
# The shift SDC holds scan_en at 1 on its port, as sign-off reads it. This
# STA then passes no clock edge through an integrated clock gate whose test
# enable is held at 1, so every register behind a gate went untimed in the
# flow's shift mode, and its hold repair never saw them: sign-off found
# scan-input hold misses behind the patch queue's gates (-48.4 ps at SS on
# entries[969], run r11). The constant is therefore held at
# the scan flops' own enables instead, and the gates pass the clock. On r11's
# routed database this gives the same three misses as sign-off.
proc read_shift_constraints {} {
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  read_sdc $::env(SDC_SHIFT)
  unset_case_analysis [get_ports scan_en]
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
  if {[llength $enables] == 0} {
    error "shift constraints: no scan flop enable found"
  }
  set_case_analysis 1 $enables
}

# Fails the stage when the shift-mode hold repair moved functional setup,
# read once the functional constraints are back.
proc check_shift_setup {stage setup tns} {
  set after [sta::worst_slack_cmd max]
  set after_tns [sta::total_negative_slack_cmd max]
  puts [format "%s: setup %.1f ps, TNS %.1f ps after the shift-mode hold repair (%.1f ps, %.1f ps before)" \
    $stage [expr {$after * 1e12}] [expr {$after_tns * 1e12}] [expr {$setup * 1e12}] [expr {$tns * 1e12}]]
  if {$after < $setup - $::env(SHIFT_SETUP_LOSS_PS) * 1e-12} {
    error [format "%s: the shift-mode hold repair cost %.1f ps of functional setup" $stage [expr {($setup - $after) * 1e12}]]
  }
}

proc load_stage {name} {
  if {$name eq "1_synth"} {
    read_verilog $::env(FLOW_DIR)/1_synth.v
    link_design $::env(DESIGN_TOP)
  } else {
    read_db $::env(FLOW_DIR)/$name.odb
  }
  read_constraints
}

# Fails the stage on an unclocked register, a loop that STA had to cut or an
# unconstrained endpoint. Port delays are left to signoff's early run, which
# also knows the ports that an exception makes asynchronous.
proc check_constraints {} {
  set problems {}
  foreach error [sta::check_timing_cmd 0 0 1 1 0 1 1] {
    lappend problems {*}$error
  }
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach pin [lrange $error 1 end] {
      # A chain's first flop takes scan_in on SI, which function mode leaves untimed on purpose.
      if {![string match */SI $pin]} {
        lappend problems "unconstrained endpoint $pin"
      }
    }
  }
  foreach line $problems {
    puts "check_constraints: $line"
  }
  if {[llength $problems] > 0} {
    error "check_constraints: [llength $problems] problems in the constraints"
  }
}
