# The triangle queue's clock gate is derated four times, in the timing only,
# so its whole branch clocks late against the rest of core_clk.
set gate [get_cells -filter "ref_name =~ $::env(CLOCK_GATE_MASTERS)" u_triangle_clock_gate.*]
set_timing_derate -early -cell_delay 4.0 $gate
set_timing_derate -late -cell_delay 4.0 $gate
puts "clock_skew_bad: [get_full_name $gate] derated"
