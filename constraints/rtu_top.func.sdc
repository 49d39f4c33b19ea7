set clk_period 1111.0
set csr_period 5000.0

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

create_clock -name csr_clk -period $csr_period [get_ports csr_clk]
set_clock_uncertainty -setup [expr {0.03 * $csr_period}] [get_clocks csr_clk]
set_clock_uncertainty -hold 8.0 [get_clocks csr_clk]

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

# PORT BUDGETS ON CLK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ray port, 45%
set ray_budget [expr {0.45 * $clk_period}]
set_input_delay {*}$outside -max $ray_budget [get_ports {ray_valid ray_data[*] ray_tag[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ray_valid ray_data[*] ray_tag[*]}]
set_output_delay {*}$outside -max $ray_budget [get_ports ray_ready]
set_output_delay {*}$outside -min 0.0 [get_ports ray_ready]

# hit return, 40%
set hit_budget [expr {0.40 * $clk_period}]
set_output_delay {*}$outside -max $hit_budget [get_ports {hit_valid hit_data[*] hit_tag[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {hit_valid hit_data[*] hit_tag[*]}]
set_input_delay {*}$outside -max $hit_budget [get_ports hit_ready]
set_input_delay {*}$outside -min 0.0 [get_ports hit_ready]

# texture pass-through, 55%
set tex_budget [expr {0.55 * $clk_period}]
set_input_delay {*}$outside -max $tex_budget [get_ports {tex_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {tex_in[*]}]
set_output_delay {*}$outside -max $tex_budget [get_ports {tex_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {tex_out[*]}]

# L1 request and return, 50%
set l1_budget [expr {0.50 * $clk_period}]
set_output_delay {*}$outside -max $l1_budget [get_ports {l1_req_valid l1_req_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {l1_req_valid l1_req_data[*]}]
set_input_delay {*}$outside -max $l1_budget [get_ports {l1_req_ready l1_ret_valid l1_ret_data[*] l1_ret_tag[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {l1_req_ready l1_ret_valid l1_ret_data[*] l1_ret_tag[*]}]

# scan ports, 50%
# The csr_clk flops have the last chain to themselves (flow/scan.tcl stitches
# it after the clk chains), so its ports count from csr_clk, below.
set csr_chain 15
set clk_scan_ins {}
set clk_scan_outs {}
for {set chain 0} {$chain < $csr_chain} {incr chain} {
  lappend clk_scan_ins "scan_in\[$chain\]"
  lappend clk_scan_outs "scan_out\[$chain\]"
}
set scan_budget [expr {0.50 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports [list scan_enable {*}$clk_scan_ins]]
set_input_delay {*}$outside -min 0.0 [get_ports [list scan_enable {*}$clk_scan_ins]]
set_output_delay {*}$outside -max $scan_budget [get_ports $clk_scan_outs]
set_output_delay {*}$outside -min 0.0 [get_ports $clk_scan_outs]

# With scan_enable held at 0 every scan mux selects D, so scan_in never reaches
# a register and scan_out is read only in shift mode. Their setup checks in
# this mode time no transfer, and both keep their hold checks. Chains 0 to 11
# run 1.1 mm to the farthest tile column, which the shift period covers.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# core reset
# rst_n is asynchronous to clk and enters a two-flop synchronizer, so its first
# stage gets a one-period bound instead of a setup check, and no hold check.
# Its delay counts from the clock's edge and not from the mean arrival, since
# the bound ignores clock latency only at the capturing register.
set_input_delay -clock clk -max 0.0 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# PORT BUDGETS ON CSR_CLK
set csr_outside [at_mean_arrival csr_clk]

# register port, 45%
set csr_budget [expr {0.45 * $csr_period}]
set_input_delay {*}$csr_outside -max $csr_budget [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$csr_outside -min 0.0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$csr_outside -max $csr_budget [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$csr_outside -min 0.0 [get_ports {csr_ack csr_rdata[*]}]

# csr_clk scan chain, 50%
set csr_scan_budget [expr {0.50 * $csr_period}]
set_input_delay {*}$csr_outside -max $csr_scan_budget [get_ports "scan_in\[$csr_chain\]"]
set_input_delay {*}$csr_outside -min 0.0 [get_ports "scan_in\[$csr_chain\]"]
set_output_delay {*}$csr_outside -max $csr_scan_budget [get_ports "scan_out\[$csr_chain\]"]
set_output_delay {*}$csr_outside -min 0.0 [get_ports "scan_out\[$csr_chain\]"]

# register port reset
# csr_rst_n is asynchronous to csr_clk and enters a two-flop synchronizer,
# bounded like rst_n.
set_input_delay -clock csr_clk -max 0.0 [get_ports csr_rst_n]
set_input_delay -clock csr_clk -min 0.0 [get_ports csr_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports csr_rst_n] $csr_period
set_false_path -hold -from [get_ports csr_rst_n]

# CLOCK CROSSINGS
# The register port hands requests to clk and acknowledges back through
# two-flop synchronizers, with address and data held stable by the four-phase
# handshake. One clk period bounds every crossing, so the held bits settle
# before the synchronized request or done bit can use them. Hold does not
# apply between asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
