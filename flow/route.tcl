source flow/common.tcl

read_db $out_dir/6_global_route.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_wire_estimates
if {$design eq "rtu_tile"} {
  set top_layer M6
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# DETAILED ROUTE
# ROUTE_END_ITER caps the router's iterations. The tile's route fell only from
# 20,079 to 17,487 violations in iterations 3 to 7, at 15 minutes each
# (run r09), and a capped route still gives every later check its figure.
file delete $out_dir/6_route_drc.rpt
detailed_route -output_drc $out_dir/6_route_drc.rpt -output_maze $out_dir/6_maze.log \
  -verbose 1 -drc_report_iter_step 10 -droute_end_iter $::env(ROUTE_END_ITER)
# The router writes no report for a clean route.
set route_violations 0
if {[file exists $out_dir/6_route_drc.rpt]} {
  set channel [open $out_dir/6_route_drc.rpt]
  set route_violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "route: $route_violations violations after detailed routing"
write_db $out_dir/6_detail_route.odb

# FILL
# Each Vt has its own implant, so every flavour of filler is offered.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_supplies
# The kit has no antenna diode cell (GRT-0246), so antennas are only checked.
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
