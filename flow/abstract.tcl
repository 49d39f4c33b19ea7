source flow/common.tcl

read_db $out_dir/4_place.odb

if {[llength $corners] != 1} {
  error "abstract.tcl takes one corner, set FLOW_CORNERS"
}

# The placed tile's outline, signal pins and M6 supply pins, with every
# routing layer blocked over the tile.
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/rtu_tile.lef
}

# TIMING VIEW
# One corner a session, from an SDC without driving cells, so that neither the
# slow clock-to-output nor the clock port's driver reaches the fast view.
set timing_view 1
read_sdc constraints/rtu_tile.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name rtu_tile_$corners $out_dir/rtu_tile_$corners.lib
