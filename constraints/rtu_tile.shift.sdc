set clk_period 10000.0
set top_share 0.65

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SCAN
# Shift mode: every scan mux takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_enable]

# PORT LOADING
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# PORT BUDGETS
# The shift clock keeps the functional split: 65% of the period for the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_side [expr {$top_share * $clk_period}]

# scan chains
set_input_delay {*}$outside -max $top_side [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_side [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
set_input_delay {*}$outside -max $top_side [get_ports {rst_n ray_in_valid ray_in_data[*] req_credit ret_valid ret_data[*] ret_tag[*] hit_out_ack}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n ray_in_valid ray_in_data[*] req_credit ret_valid ret_data[*] ret_tag[*] hit_out_ack}]
set_output_delay {*}$outside -max $top_side [get_ports {slot_free req_valid req_data[*] hit_out_valid hit_out_data[*] hit_out_tag[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {slot_free req_valid req_data[*] hit_out_valid hit_out_data[*] hit_out_tag[*]}]
