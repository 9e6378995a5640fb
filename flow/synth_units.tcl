# Cells by unit: the flow's synthesis with the hierarchy kept, for reports only
yosys -import
source $::env(TECH_DIR)/tech.tcl

foreach lib [concat $macro_libs $lib_slow] {
  read_liberty -lib $lib
}
read_slang --top $::env(DESIGN_TOP) --best-effort-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN_TOP)

# The same steps as flow/synth.tcl, each module mapped on its own. The
# counts differ a little from the flat netlist, which optimizes across
# units, so they serve to compare units between two RTL versions.
yosys proc
memory_collect
memory_map
synth -top $::env(DESIGN_TOP) -noabc
opt -purge
set first_vt [lindex $vt_list 0]
set flop_lib [lsearch -inline -glob $lib_slow *_SEQ_${first_vt}_SS_*]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
set abc_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach lib [lsearch -all -inline -glob $lib_slow *_${vt}_SS_*] {
    lappend abc_libs -liberty $lib
  }
}
abc -D $::env(SYNTH_DELAY_PS) {*}$abc_libs {*}$dont_use_args
opt_clean -purge
tee -o $::env(SYNTH_UNITS_REPORT) stat
