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

# Wire RC, dont-use and the functional constraints, once the design is loaded.
proc read_constraints {} {
  # the kit's correlated figures from its setRC.tcl
  set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
  set_layer_rc -via V1 -resistance 1.72E-02
  set_layer_rc -via V2 -resistance 1.72E-02
  set_layer_rc -via V3 -resistance 1.72E-02
  set_layer_rc -via V4 -resistance 1.18E-02
  set_layer_rc -via V5 -resistance 1.18E-02
  set_layer_rc -via V6 -resistance 8.20E-03
  set_layer_rc -via V7 -resistance 8.20E-03
  set_layer_rc -via V8 -resistance 6.30E-03
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
  # The tree is routed from M4 up, mostly on M5, and the kit's clock figure
  # (51 ohm/um, a mix of lower layers) would overstate its delay.
  set_wire_rc -clock -layer M5

  set_dont_use $::dont_use

  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  read_sdc $::env(SDC_FUNC)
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
