set clk_period 1111.0
set top_share 0.65

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SCAN
if {![info exists scan_enable_free]} {
  # Functional mode: the scan muxes take D and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_enable]
}

# PORT LOADING
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# PORT BUDGETS
# Every tile port is registered at its pin, so the top keeps 65% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_side [expr {$top_share * $clk_period}]

# reset and scan
set_input_delay {*}$outside -max $top_side [get_ports {rst_n scan_enable scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_enable scan_in[*]}]
set_output_delay {*}$outside -max $top_side [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# dispatch
set_input_delay {*}$outside -max $top_side [get_ports {ray_in_valid ray_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ray_in_valid ray_in_data[*]}]
set_output_delay {*}$outside -max $top_side [get_ports slot_free]
set_output_delay {*}$outside -min 0.0 [get_ports slot_free]

# fetch requests and returns
set_output_delay {*}$outside -max $top_side [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max $top_side [get_ports {req_credit ret_valid ret_data[*] ret_tag[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {req_credit ret_valid ret_data[*] ret_tag[*]}]

# hits
set_output_delay {*}$outside -max $top_side [get_ports {hit_out_valid hit_out_data[*] hit_out_tag[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {hit_out_valid hit_out_data[*] hit_out_tag[*]}]
set_input_delay {*}$outside -max $top_side [get_ports hit_out_ack]
set_input_delay {*}$outside -min 0.0 [get_ports hit_out_ack]
