source flow/common.tcl

read_db $out_dir/4_place.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)

set_wire_estimates
if {$design eq "rtu_tile"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# CLOCK TREE
# BUFx12 at the root and BUFx4 to BUFx12 in the tree keep the clock-pin slew
# within 60 ps at the typical corner. The tile's tree is SLVT, which took its
# register groups from 256-339 ps to 224-291 ps before the balance. The top's
# register trees are SLVT too, so that they scale from SS to FF nearer to the
# tile side that they must meet at both corners.
if {$design eq "rtu_top"} {
  set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
  source flow/trunk.tcl
} else {
  # The tile's clusters keep a diameter of 25. At 40 the builder joined the
  # copies of cloned registers at the west edge with registers 69 um east of
  # them on one leaf of 20 sinks, whose far pins reached 60.2 ps at TT after
  # routing (run r17). At 25 that leaf splits and the tree gains 7 leaf nets.
  set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 -apply_ndr none
}
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

write_db $out_dir/5_cts_tree.odb

# GATED BRANCH BALANCE
# The tree builder balances the clock gates against each other at their clock
# pins, not at the registers below them, and left the mean arrivals of the
# gates' register groups 83 ps apart. Delay buffers go ahead of each early
# group's gate until every group lies within 10 ps of the latest.
if {$design eq "rtu_tile"} {
  source flow/gate_balance.tcl
}
report_clock_latency -digits 1 > $out_dir/5_cts_latency.rpt

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Setup repair works on the worst fifth of the failing endpoints, with a
# margin for what routing takes back (CTS_SETUP_MARGIN in flow/flow.mk), and
# clones no gate, since a copied clock gate leaves its registers without a
# tree. Hold is repaired at both corners with 5 ps over the 8 ps uncertainty
# for the flat-timing difference. A 12 ps margin doubled the tile's hold endpoints,
# most of them the scan inputs of neighbouring flops.
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 20 -skip_gate_cloning
# Hold repair stops at the buffer limit rather than failing the stage, and
# what it leaves is in the reports below.
# The kit's delay cells, which the *xp* pattern bars elsewhere, give 2.6 times
# the delay of BUFx2 at FF in 1.4 times its area (HB4xp67), and r09's 9,994
# hold buffers in the tile were all BUFx2, so the tile repairs with them.
# The top's misses are its input ports. There two HB4xp67 on tex_in[474] took
# 283 ps at SS, and the sign-off of run r27 missed setup by 12.9 ps on them;
# with plain buffers and 10 ps of setup margin alone the repair put 7,830
# buffers at the ports of r25's placed top, most of them one a load, and
# global route overflowed at the west end (2,129 overflows, the trunk tap of
# column 0 off M6 and M7); HB1xp67 and HB2xp67 alone put 3,942 and failed the
# same way (run r33). So the top repairs first with the delay cells where they
# leave 40 ps of setup slack, and then with plain buffers and 10 ps. On r25's
# placed top the first pass put the 17 delay cells of r27 and left the second
# nothing to repair.
if {$design eq "rtu_top"} {
  set hold_passes {{40 1} {10 0}}
} else {
  set hold_passes {{0 1}}
}
foreach pass $hold_passes {
  lassign $pass hold_setup_margin delay_cells
  if {$delay_cells} {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  }
  if {[catch {repair_timing -hold -hold_margin 5 -setup_margin $hold_setup_margin -skip_gate_cloning} message]} {
    puts "cts: hold repair stopped: $message"
  }
  set_dont_use $dont_use_cells
}
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 > $out_dir/5_cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $out_dir/5_cts_hold.rpt

# CLOCK SPREAD
# Reported here on placement estimates; the global route stage fails on it.
if {$design eq "rtu_top"} {
  clock_spread_check {slow fast} 10.0
}
write_db $out_dir/5_cts.odb
