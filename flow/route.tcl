source flow/common.tcl

read_db $out_dir/6_global_route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$design eq "rtu_tile"} {
  set top_layer M6
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# DETAILED ROUTE
detailed_route -output_drc $out_dir/6_route_drc.rpt -output_maze $out_dir/6_maze.log \
  -verbose 1 -drc_report_iter_step 10

# ANTENNAS AFTER ROUTING
# Diodes from one more repair round, and the changed nets routed again.
set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < 2} {
  repair_antennas -ratio_margin 30
  check_placement -verbose
  detailed_route -output_drc $out_dir/6_route_drc.rpt -verbose 1
  incr antenna_round
}

# FILL
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_supplies
check_antennas -report_file $out_dir/6_antennas.rpt

write_db $out_dir/6_route.odb

# REPORTS
# Extraction drops the router's patches from the session, so it comes after
# the database is written. The ECO stage reads this SPEF.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_route.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_route.spef
}
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
