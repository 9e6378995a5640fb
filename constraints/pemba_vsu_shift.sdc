# Pemba-VSU, scan shift mode (ps, fF)

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the fakeram macros have only a typical view, so they get 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# shift runs with scan_en high, function has its own constraints
# The arrivals above are taken before scan_en is held. With every clock
# gate's test enable at 1 OpenSTA passes no clock through the kit's gate,
# so taken after it the mean would cover the ungated registers only, while
# sign-off times every register.
set_case_analysis 1 [get_ports scan_en]

# chains 0 to 6 on core_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# chain 7 on apb_clk
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# functional ports, with their function budgets
# While scan_en is high every flop takes its scan input, so nothing is
# captured from these ports, but they stay timed like any other port.
set patch_inputs [get_ports {patch_valid patch_data[*]}]
set_input_delay {*}$core_outside -max 625 $patch_inputs
set_input_delay {*}$core_outside -min 0 $patch_inputs
set_output_delay {*}$core_outside -max 625 [get_ports patch_ready]
set_output_delay {*}$core_outside -min 0 [get_ports patch_ready]
set credit_inputs [get_ports {credit_valid credit_count[*]}]
set_input_delay {*}$core_outside -max 560 $credit_inputs
set_input_delay {*}$core_outside -min 0 $credit_inputs
set_output_delay {*}$core_outside -max 560 [get_ports credit_ready]
set_output_delay {*}$core_outside -min 0 [get_ports credit_ready]
set_input_delay {*}$core_outside -max 560 [get_ports point_ready]
set_input_delay {*}$core_outside -min 0 [get_ports point_ready]
set point_outputs [get_ports {point_valid point_data[*]}]
set_output_delay {*}$core_outside -max 560 $point_outputs
set_output_delay {*}$core_outside -min 0 $point_outputs
set_input_delay {*}$core_outside -max 440 [get_ports tri_ready]
set_input_delay {*}$core_outside -min 0 [get_ports tri_ready]
set triangle_outputs [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$core_outside -max 440 $triangle_outputs
set_output_delay {*}$core_outside -min 0 $triangle_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]
# core_rst_n and apb_rst_n are asynchronous, so one clock period bounds them
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# an asynchronous reset input has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# clock crossings
# apb_clk to core_clk is asynchronous, so one clock period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# apb_clk to core_clk has no hold relation, the synchronizers resolve it
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# core_clk to apb_clk is asynchronous, so one clock period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# core_clk to apb_clk has no hold relation, the synchronizers resolve it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
