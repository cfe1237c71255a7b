# CLOCKS
create_clock -name clk -period 1162.57 [get_ports clk]
create_clock -name dmp_clk -period 2034.5 [get_ports dmp_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk dmp_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk dmp_clk}]

# MODE
# Functional mode holds the scan controls low, as the interface requires.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set engine_inputs [get_ports {eng_res_valid eng_res_data[*]}]
set engine_outputs [get_ports {eng_cmd_valid eng_cmd_op[*] eng_cmd_src eng_cmd_stage[*] eng_cmd_offset[*] eng_rd_data[*] eng_dec_valid eng_dec_parent[*] eng_dec_bit[*]}]
set demapper_inputs [get_ports {dmp_tdata[*] dmp_tvalid dmp_tlast}]
set demapper_outputs [get_ports dmp_tready]
set decoded_inputs [get_ports dec_tready]
set decoded_outputs [get_ports {dec_tdata[*] dec_tvalid dec_tlast}]
set core_control_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set demapper_control_inputs [get_ports dmp_rst_n]
set test_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk dmp_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $engine_inputs $demapper_inputs $decoded_inputs $core_control_inputs $demapper_control_inputs]
set_load 5 $engine_outputs
set_load 10 [concat $demapper_outputs $decoded_outputs $test_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memories have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set demapper_arrival [at_mean_arrival dmp_clk]

# ENGINE PORTS
set_input_delay {*}$core_arrival -max 465 $engine_inputs
set_input_delay {*}$core_arrival -min 0 $engine_inputs
set_output_delay {*}$core_arrival -max 465 $engine_outputs
set_output_delay {*}$core_arrival -min 0 $engine_outputs

# DEMAPPER STREAM
set_input_delay {*}$demapper_arrival -max 1000 $demapper_inputs
set_input_delay {*}$demapper_arrival -min 0 $demapper_inputs
set_output_delay {*}$demapper_arrival -max 1000 $demapper_outputs
set_output_delay {*}$demapper_arrival -min 0 $demapper_outputs

# DECODED-BIT STREAM
set_input_delay {*}$core_arrival -max 520 $decoded_inputs
set_input_delay {*}$core_arrival -min 0 $decoded_inputs
set_output_delay {*}$core_arrival -max 520 $decoded_outputs
set_output_delay {*}$core_arrival -min 0 $decoded_outputs

# RESETS, TEST AND SCAN
set_input_delay {*}$core_arrival -max 465 $core_control_inputs
set_input_delay {*}$core_arrival -min 0 $core_control_inputs
set_input_delay {*}$demapper_arrival -max 465 $demapper_control_inputs
set_input_delay {*}$demapper_arrival -min 0 $demapper_control_inputs
set_output_delay {*}$core_arrival -max 465 $test_outputs
set_output_delay {*}$core_arrival -min 0 $test_outputs

# The reset ports are asynchronous and enter through reset synchronizers, and rst_n
# also clears the demapper domain. Bound them by one core period and drop the hold
# check, which has no meaning for an asynchronous assertion.
set_max_delay 1160 -ignore_clock_latency -from [get_ports {rst_n dmp_rst_n}]
set_false_path -hold -from [get_ports {rst_n dmp_rst_n}]

# CLOCK DOMAIN CROSSINGS
# clk and dmp_clk are asynchronous. The crossings are the full and busy flags into
# two-stage synchronizers, the synchronized core reset in the demapper domain, and
# the header and configuration registers, which are held while their full flag is
# high. Bound every crossing by one core period, so that a path that adds to the
# synchronizer latency stays visible, and drop the hold checks between the clocks.
set_max_delay 1160 -ignore_clock_latency -from [get_clocks dmp_clk] -to [get_clocks clk]
set_max_delay 1160 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks dmp_clk]
set_false_path -hold -from [get_clocks dmp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks dmp_clk]
