source flow/common.tcl

read_db $out_dir/5_cts.odb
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

# GLOBAL ROUTE
# M2 carries the cells' pin access and the rails' vias, so it keeps 30% of its
# tracks back, and the layers above 15%. With the kit's 25% on every layer the
# tile used a third of its resources but still overflowed by about a hundred
# edges at the pin edge after a hundred iterations (run r05), so global routing
# may end with that overflow and the detailed router takes it.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-$top_layer 0.15
# With GRT_RESISTANCE_AWARE, layer assignment weighs each net's resistance,
# and the tenth of the nets with the worst slack take precedence in the
# congestion iterations. Without both, the top's 1.2 mm spine nets stayed on M2 to M4 with M7 at 0.01% of its
# tracks, and setup fell from -43.8 ps after the tree to -287.4 ps (run r12).
# With them M6 carries 17% of its tracks (2.8% before), and the same tree reads
# -149.7 ps at global route (run r14).
set grt_args {}
if {$::env(GRT_RESISTANCE_AWARE)} {
  set grt_args {-resistance_aware -critical_nets_percentage 10}
}
global_route -guide_file $out_dir/6_route.guide -congestion_iterations 30 -allow_congestion \
  {*}$grt_args -congestion_report_file $out_dir/6_congestion.rpt -verbose

# REPAIR AT GLOBAL ROUTE
# Only electrical repair here. Timing repair at global route took 15 minutes
# for the tile's setup and did not end in 45 for its hold (run r05), so timing
# is repaired in the ECO stage on extracted parasitics. Slew and capacitance
# are repaired here and not after routing, where repair_design stops with
# RSZ-0074 (run r14).
# The margins cover the rise from this estimate to extraction. The pins of the
# tile of run r15 that ended over the 320 ps limit read 1.02 to 1.52 times
# their slew at global route (median 1.46), most of them loads of one 64-pin
# buffer net, so slew is held 35% below the limit. The total capacitance of
# their 13 nets rose by at most 1.18 times, so capacitance is held 15% below.
# The incremental start comes first, so that the router sees the nets that
# repair changes.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance
global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 15
detailed_placement
check_placement -verbose
global_route -end_incremental -guide_file $out_dir/6_route.guide -allow_congestion \
  -congestion_report_file $out_dir/6_congestion_repair.rpt

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance
puts "groute: [sta::max_slew_violation_count] pins over the slew limit"

# CLOCK SPREAD
# The top's trunk is balanced by its structure, which only routed wires
# confirm, so the stage fails when the tile clock pins lie more than 10 ps
# apart, when a pass-through bit launches more than 15 ps after its capture or
# when a trunk net leaves M6 and M7. The other targets are reported here and
# checked on the routed top (make clock-spread).
if {$design eq "rtu_top"} {
  source flow/clock_spread.tcl
  set misses [clock_spread_layers]
  foreach miss [clock_spread_check {slow fast} 10.0] {
    if {[regexp {^(tile clock pins|pass-through bit)} $miss]} {
      lappend misses $miss
    }
  }
  if {[llength $misses] > 0} {
    write_db $out_dir/6_global_route_spread.odb
    error "clock spread at global route: [join $misses {; }]"
  }
}
write_db $out_dir/6_global_route.odb
