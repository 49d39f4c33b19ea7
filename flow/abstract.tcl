source flow/common.tcl

if {[llength $corners] != 1} {
  error "abstract.tcl takes one corner, set FLOW_CORNERS"
}
set stage $::env(ABSTRACT_STAGE)
read_db $out_dir/$stage.odb

# The outline, signal pins and supply pins, with every routing layer blocked
# over the block.
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}

# TIMING VIEW
# One corner a session, from an SDC without driving cells, so that neither the
# slow clock-to-output nor the clock port's driver reaches the fast view.
set timing_view 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "4_place"} {
  read_sdc constraints/$design.func.sdc
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc constraints/$design.func.sdc
  set_propagated_clock [all_clocks]
  if {$stage eq "6_final"} {
    read_spef $out_dir/6_final.spef
  } else {
    estimate_parasitics -placement
  }
}
# The view's checks are scalar, taken at one input edge. Setup is taken at
# the 320 ps slew limit and hold at a sharp edge, so that both hold for any
# edge that the level above delivers within the limit. At a sharp edge the
# tile's view had ray_in_data[34] 107 ps faster than a 320 ps edge gives
# (run r15).
set_input_transition -max 320 [all_inputs -no_clocks]
set_input_transition -min 0 [all_inputs -no_clocks]
write_timing_model -library_name ${design}_$corners $out_dir/${design}_$corners.lib

# INSERTION DELAY
# The mean clock arrival at the registers, which the top's trunk balances
# against its own registers.
set channel [open $out_dir/${design}_latency_$corners.txt w]
puts $channel [format %.1f [mean_clock_arrival clk]]
close $channel
