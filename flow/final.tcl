source flow/common.tcl

read_db $out_dir/6_eco.odb
# Where the SDC comes after the wires (SDC_AHEAD_OF_WIRES, flow/eco.tcl), the
# ECO stage's SPEF comes first, so that the port budgets count from the
# register that sign-off takes and 6_final.sdc names it (run r44).
if {!$::env(SDC_AHEAD_OF_WIRES)} {
  foreach corner $corners {
    read_spef -corner $corner $out_dir/6_eco.spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# STEPS OF ONE LEVEL
# FINAL_SCRIPTS (flow/flow.mk) names steps of one level that change cells in
# place, without new wires, ahead of the views. They read the ECO stage's SPEF.
if {[info exists ::env(FINAL_SCRIPTS)]} {
  foreach script $::env(FINAL_SCRIPTS) {
    source $script
  }
}

# HAND-OFF VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_sdc -no_timestamp $out_dir/6_final.sdc

# EXTRACTION
# The kit's one rule set serves every corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_final.spef
}

# REPORTS
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_final_electrical.rpt
report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 20 > $out_dir/6_final_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 20 > $out_dir/6_final_hold.rpt
report_clock_skew -digits 1

