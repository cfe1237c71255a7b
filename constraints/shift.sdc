# CLOCKS
# Both clock ports carry the tester clock while the chains shift, so one clock
# times every chain, including the lockup latches between the two trees.
create_clock -name shift_clk -period 10000 [get_ports {clk dmp_clk}]
set_clock_uncertainty -setup 35 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

# MODE
# Shift mode holds the scan enable and the test mode high, so the reset
# synchronizers are bypassed and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set clock_inputs [get_ports {clk dmp_clk}]
set data_inputs [get_ports {eng_res_valid eng_res_data[*] dmp_tdata[*] dmp_tvalid dmp_tlast dec_tready rst_n dmp_rst_n scan_en test_mode scan_in[*]}]
set data_outputs [get_ports {eng_cmd_valid eng_cmd_op[*] eng_cmd_src eng_cmd_stage[*] eng_cmd_offset[*] eng_rd_data[*] eng_dec_valid eng_dec_parent[*] eng_dec_bit[*] dmp_tready dec_tdata[*] dec_tvalid dec_tlast scan_out[*]}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 10 $data_outputs

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memories have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# PORTS
source /opt/signoff/sdc.tcl
set shift_arrival [at_mean_arrival shift_clk]

set_input_delay {*}$shift_arrival -max 4000 $data_inputs
set_input_delay {*}$shift_arrival -min 0 $data_inputs
set_output_delay {*}$shift_arrival -max 4000 $data_outputs
set_output_delay {*}$shift_arrival -min 0 $data_outputs
