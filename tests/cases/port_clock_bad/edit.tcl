# The cell that drives the clock pin of tri_valid's register is derated four
# times, in the timing only, so that register and its neighbours clock late.
set victim [lindex [get_fanin -to [get_ports tri_valid] -startpoints_only -only_cells -flat] 0]
set clock_pin [get_pins [get_full_name $victim]/CLK]
set clock_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
set_timing_derate -early -cell_delay 4.0 $clock_driver
set_timing_derate -late -cell_delay 4.0 $clock_driver
puts "port_clock_bad: [get_full_name $clock_driver] derated, which clocks [get_full_name $victim]"
