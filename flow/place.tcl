source flow/common.tcl

read_db $out_dir/3_pdn.odb
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)

# PARASITIC ESTIMATES
# The layer mix of the level's routed long nets (flow/flow.mk, WIRE_RC).
set_wire_estimates
if {$design eq "rtu_tile"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set ::env(SCAN_CHAINS) $::env(TILE_SCAN_CHAINS)
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set ::env(SCAN_CHAINS) $::env(TOP_SCAN_CHAINS)
}
check_constraints $out_dir/4_place_check_setup.txt

# SCAN PORTS
set scan_step ports
source flow/scan.tcl

# PASS-THROUGH FENCES
# Left free, the placer put both stages of the texture bus side by side in the
# middle of the die, 650 um from the tex_in pins (run r07). Each stage is
# fenced to its own edge of the spine, so that the bus crosses the die between
# the two registers.
if {$design eq "rtu_top"} {
  set fence_depth_um 14.0
  source flow/fence.tcl
}

# CONSTANT PINS
# At the top only, where tie nets reach tile pins across the die. The step
# edits the database behind the timer's back, so it comes before any parasitic
# estimate: after placement it stopped the stage with EST-0104 (inconsistent
# parasitics state, run r34). The placer then places the new tie cells.
if {$design eq "rtu_top"} {
  source flow/ties.tcl
  split_tie_nets
}

# GLOBAL PLACEMENT
# Routability-driven placement inflates cells where the estimated routing
# demand exceeds the tracks.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_worst_slack -max -digits 1

# SCAN FLOPS
set scan_step swap
source flow/scan.tcl
estimate_parasitics -placement

# CLONING
# Fanout is counted before the chains add SE and SI, and through the buffers
# that timing-driven placement has already put in. Copies join the chains
# like any other flop.
source flow/clone.tcl

# SCAN CHAINS
set scan_step stitch
source flow/scan.tcl
estimate_parasitics -placement

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 1

report_checks -path_delay max -digits 1 -group_path_count 20 -endpoint_path_count 1 > $out_dir/4_place_unrepaired.rpt
write_db $out_dir/4_place_unrepaired.odb

# SETUP REPAIR
# Only the worst path of each endpoint is repaired here, with a margin for
# what legalization and the clock tree take back (PLACE_SETUP_MARGIN in
# flow/flow.mk), so that the pass stays short. TNS is repaired after the clock
# tree. No gate is cloned, since a copied clock gate leaves its registers
# without a tree.
# CI places without it, since it checks constraints and supplies only.
if {$::env(PLACE_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 0 -skip_gate_cloning
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}

# DETAILED PLACEMENT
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
report_checks -path_delay max -format full_clock_expanded -digits 1 > $out_dir/4_place_setup.rpt
report_checks -path_delay min -digits 1 > $out_dir/4_place_hold.rpt
write_db $out_dir/4_place.odb
