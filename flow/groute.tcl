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
# At the top, the global router ran again for each repeater that repair
# placed, with or without the incremental start, and repair_design printed no
# progress past its start on 62,798 nets in 40 minutes (run r27). There,
# repair works on placement estimates with M2's figures for every signal net,
# the highest resistance of the layers that global route gives the top's
# signals (M2 carries 29% of its tracks' use), and the whole design is routed
# globally again after it.
if {$design eq "rtu_top"} {
  set_wire_rc -signal -layer M2
  estimate_parasitics -placement
  repair_design -slew_margin 35 -cap_margin 15
  set_wire_estimates
  detailed_placement
  check_placement -verbose
  global_route -guide_file $out_dir/6_route.guide -congestion_iterations 30 -allow_congestion \
    {*}$grt_args -congestion_report_file $out_dir/6_congestion_repair.rpt
} else {
  global_route -start_incremental
  repair_design -slew_margin 35 -cap_margin 15
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -guide_file $out_dir/6_route.guide -allow_congestion \
    -congestion_report_file $out_dir/6_congestion_repair.rpt
}

# PASS-THROUGH LAYERS
# The texture bus crosses the die from u_pass_west to u_pass_east in one
# cycle, which a repeated wire on M2 (0.83 ps/um at SS) cannot do and one on
# M6 (0.43 ps/um) can. Layer assignment left 41% of the bus on M2 (run r15),
# so its nets are routed again on M6 and M7 alone. The incremental router
# takes up only nets whose pins moved to another cell of its grid, so each net
# is made anew with the same name and pins.
if {$design eq "rtu_top"} {
  set pass_nets {}
  foreach path [find_timing_paths -from [get_cells u_pass_west.*] -to [get_cells u_pass_east.*] \
    -path_delay max -group_path_count [expr {2 * [llength [get_cells u_pass_east.*]]}] -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend pass_nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
      }
    }
  }
  set pass_nets [lsort -unique $pass_nets]
  if {[llength $pass_nets] < 576} {
    error "groute: [llength $pass_nets] pass-through nets found, at least 576 expected"
  }
  global_route -start_incremental
  set_routing_layers -signal M6-$top_layer -clock M4-$top_layer
  set block [ord::get_db_block]
  foreach net $pass_nets {
    set name [$net getName]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  puts "groute: [llength $pass_nets] pass-through nets routed again on M6 and $top_layer"
  global_route -end_incremental -guide_file $out_dir/6_route.guide -allow_congestion \
    -congestion_report_file $out_dir/6_congestion_pass.rpt
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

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
# when a trunk net runs less than 90% on M6 and M7. The other targets are reported here and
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
