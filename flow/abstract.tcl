source flow/common.tcl

if {[llength $corners] != 1} {
  error "abstract.tcl takes one corner, set FLOW_CORNERS"
}
set stage $::env(ABSTRACT_STAGE)
read_db $out_dir/$stage.odb

# The tile's outline, signal pins and M6 supply pins, with every routing
# layer blocked over the tile.
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/rtu_tile.lef
}

# TIMING VIEW
# One corner a session, from an SDC without driving cells, so that neither the
# slow clock-to-output nor the clock port's driver reaches the fast view.
set timing_view 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "4_place"} {
  read_sdc constraints/rtu_tile.func.sdc
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc constraints/rtu_tile.func.sdc
  set_propagated_clock [all_clocks]
  if {$stage eq "6_final"} {
    read_spef $out_dir/6_final.spef
  } else {
    estimate_parasitics -placement
  }
}
write_timing_model -library_name rtu_tile_$corners $out_dir/rtu_tile_$corners.lib

# INSERTION DELAY
# The mean clock arrival at the tile's registers, which the top's trunk
# balances against its own registers.
set channel [open $out_dir/rtu_tile_latency_$corners.txt w]
puts $channel [format %.1f [mean_clock_arrival clk]]
close $channel
