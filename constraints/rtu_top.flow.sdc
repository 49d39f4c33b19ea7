# Placement and repair time the functional mode with scan_enable free, so that
# shift paths through the scan muxes and the clock gates' test enable get hold
# repair. Sign-off holds scan_enable by case analysis in each mode.
set scan_enable_free 1
source constraints/rtu_top.func.sdc

# scan_enable changes only between shift and capture, and the chains shift at
# the 10 ns shift clock, so paths from scan_enable and scan_in and to scan_out
# get the nine clk cycles of one shift period for setup and keep their
# same-edge hold check.
set_multicycle_path -setup 9 -from [get_ports {scan_enable scan_in[*]}]
set_multicycle_path -hold 8 -from [get_ports {scan_enable scan_in[*]}]
set_multicycle_path -setup 9 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 8 -to [get_ports {scan_out[*]}]

# The csr_clk flops take scan_enable at their scan muxes. It is a clk port,
# and the crossing bound would time it against one clk period, although it
# changes only between shift and capture. Shift mode times those flops at the
# 10 ns shift clock, and their hold checks stay.
set_false_path -setup -from [get_ports scan_enable] -to [get_clocks csr_clk]

# The tile's timing view gives its input pins no transition limit, and its
# checks are scalar at a sharp edge, so repair left long wires into tile pins
# with edges of 1 ns and more (run r15: 1,517 of 7,956 tile inputs over 320 ps
# at placement). The design limit holds the tile pins to the same 320 ps as
# every cell pin.
set_max_transition 320 [current_design]
