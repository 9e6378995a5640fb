# Flat synthesis of the block at the slow corner
yosys -import
source $::env(TECH_DIR)/tech.tcl

set top $::env(DESIGN_TOP)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# kit cells and macros as black boxes
foreach lib [concat $macro_libs $lib_slow] {
  read_liberty -lib $lib
}

# design
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Arrays are mapped to flops before synth, one word to each index of the
# RTL, because sign-off's register comparison pairs flops by name. Left to
# synth, an array written in a loop gets its ports merged and its words
# widened (memory_share, opt_mem_widen), and tag[33] ends up in tag[1].
yosys proc
flatten
memory_collect
memory_map

# Generic synthesis without its ABC pass and without the kit's adder map, so
# that the one ABC run below maps everything for delay.
synth -top $top -flatten -noabc
opt -purge

# register names kept for equivalence
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops: DFFHQN in the first flavour, synchronous resets and enables become logic
set first_vt [lindex $vt_list 0]
set flop_lib [lsearch -inline -glob $lib_slow *_SEQ_${first_vt}_SS_*]
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

# logic mapped for delay
set abc_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach lib [lsearch -all -inline -glob $lib_slow *_${vt}_SS_*] {
    lappend abc_libs -liberty $lib
  }
}
set abc_constraints $::env(FLOW_DIR)/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle
abc -D $::env(SYNTH_DELAY_PS) {*}$abc_libs {*}$dont_use_args -constr $abc_constraints

# clean-up and ties
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# reports
tee -o $report_dir/synth_check.txt check -mapped -assert
set stat_libs {}
foreach lib [concat $lib_slow $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs

# SLVT share of the standard cells, held to the cap
set cells [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set slvt [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_SL] 0]
set share [expr {100.0 * $slvt / $cells}]
set handle [open $report_dir/synth_stat.txt a]
puts $handle [format "SLVT cells: %d of %d standard cells (%.1f%%, cap %g%%)" $slvt $cells $share $slvt_cap_pct]
close $handle
if {$share > $slvt_cap_pct} {
  error [format "synthesis: SLVT share %.1f%% is above the cap of %g%%" $share $slvt_cap_pct]
}

write_verilog -noattr -noexpr -nohex -nodec $::env(FLOW_DIR)/1_synth.v
