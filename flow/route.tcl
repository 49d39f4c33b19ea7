source flow/common.tcl

read_db $out_dir/5_cts.odb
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

# GLOBAL ROUTE
# M2 carries the cells' pin access and the rails' vias, so it keeps 30% of its
# tracks back, and the layers above 15%. With the kit's 25% on every layer the
# tile used a third of its resources but still overflowed by about a hundred
# edges at the pin edge after a hundred iterations (run r05), so global routing
# may end with that overflow and the detailed router takes it.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-$top_layer 0.15
global_route -guide_file $out_dir/6_route.guide -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $out_dir/6_congestion.rpt -verbose

# REPAIR AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Setup repair here takes the worst path of each endpoint only, since a pass
# over every endpoint of the tile had not finished after 20 minutes (run r05).
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 0
# Hold repair stops at the buffer limit rather than failing the stage, and
# what it leaves is in the reports below.
if {[catch {repair_timing -hold -hold_margin 10} message]} {
  puts "route: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -guide_file $out_dir/6_route.guide -allow_congestion \
  -congestion_report_file $out_dir/6_congestion_repair.rpt

write_db $out_dir/6_global_route.odb

# ANTENNAS
repair_antennas -ratio_margin 30
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $out_dir/6_route_drc.rpt -output_maze $out_dir/6_maze.log \
  -verbose 1 -drc_report_iter_step 10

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
