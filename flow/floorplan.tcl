source flow/common.tcl

read_verilog $out_dir/1_synth.v
link_design $design
set_dont_use $dont_use_cells
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set x_grid 0.432
set y_grid 0.540

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# The core sits one row pair and one track group inside the die, so that the
# outer rails keep their vias to the straps.

# CELL AREA
# Every DFFHQN becomes an SDFHx1 in the scan step, so its extra area is counted
# here. TILE_GROWTH covers repair buffers, clones and the clock tree.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set cell_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFFHQN* [$master getName]]} {
    set scan_extra [expr {$scan_extra + $scan_area - $area}]
  }
}
puts [format "cell area %.1f um2, scan swap adds %.1f um2" $cell_area $scan_extra]

# PIN PLACEMENT
# Pins are spread evenly over one edge in the order given, alternating between
# two layers. A pin that would land on a supply strap of its layer takes the
# other layer. Straps are laid from the core's origin.
proc place_edge_pins {names edge start end layers strap_layer strap strap_origin} {
  set count [llength $names]
  set step [expr {($end - $start) / ($count + 1)}]
  set tracks [dict create M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}]
  set widths [dict create M3 0.018 M4 0.024 M5 0.024 M6 0.032]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_x [expr {double([$die xMax]) / $dbu}]
  set die_y [expr {double([$die yMax]) / $dbu}]
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers [expr {$index % 2}]]
    set position [expr {$start + ($index + 1) * $step}]
    if {$layer eq $strap_layer && [on_strap [expr {$position - $strap_origin}] $strap 0.1]} {
      set layer [lindex $layers [expr {($index + 1) % 2}]]
    }
    lassign [dict get $tracks $layer] offset pitch
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    set width [dict get $widths $layer]
    switch $edge {
      south {set location [list $position 0]; set size [list $width 0.2]}
      west {set location [list 0 $position]; set size [list 0.2 $width]}
      east {set location [list $die_x $position]; set size [list 0.2 $width]}
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# Port names matching each pattern group, in group order, bits ascending.
proc ports_in_order {groups} {
  set names {}
  foreach group $groups {
    set found {}
    foreach port [get_ports $group] {
      lappend found [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

if {$design eq "rtu_tile"} {

  # TILE OUTLINE
  # 5:3, long edge along the spine, rows in pairs so that both rails alternate.
  # TILE_CORE_UM (WIDTHxHEIGHT) holds the core at the outline of the RTL
  # freeze; without it the outline follows the netlist.
  lassign [split $::env(TILE_ASPECT) :] aspect_w aspect_h
  if {$::env(TILE_CORE_UM) ne ""} {
    lassign [split $::env(TILE_CORE_UM) x] width height
  } else {
    set core_area [expr {($cell_area + $scan_extra) * (1.0 + $::env(TILE_GROWTH)) / $::env(TILE_UTILIZATION)}]
    set height [snap_up [expr {sqrt($core_area * $aspect_h / $aspect_w)}] $y_grid]
    set width [expr {round($height * $aspect_w / $aspect_h / $x_grid) * $x_grid}]
  }
  puts [format "tile %.3f x %.3f um, planned utilization %.3f" $width $height \
    [expr {($cell_area + $scan_extra) / ($width * $height)}]]
  initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $x_grid}] [expr {$height + 2 * $y_grid}]] \
    -core_area [list $x_grid $y_grid [expr {$width + $x_grid}] [expr {$height + $y_grid}]] \
    -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  set width [expr {$width + 2 * $x_grid}]

  # TILE PINS
  # Every pin is on the south edge, which faces the spine in the north row
  # (R0) and, mirrored, in the south row (MX). West to east they follow the
  # spine's buses: hits go west, rays come from the west, requests go east and
  # returns come from the east. The clock pin sits at the middle of the edge,
  # under the column's tap.
  set groups {hit_out_* {slot_free ray_in_*} {rst_n scan_enable scan_in*} scan_out* {req_valid req_data* req_credit} ret_*}
  set names [ports_in_order $groups]
  set all_ports {}
  foreach port [get_ports *] {
    lappend all_ports [get_full_name $port]
  }
  set missing [lsearch -all -inline -not -exact [lsort $all_ports] clk]
  foreach name $names {
    set missing [lsearch -all -inline -not -exact $missing $name]
  }
  if {[llength $missing] > 0} {
    error "ports in no pin group: $missing"
  }
  set names [linsert $names [expr {[llength $names] / 2}] clk]
  place_edge_pins $names south 0.0 $width {M5 M3} M5 $strap_m5 $x_grid

} else {

  # TOP OUTLINE
  # Tiles in two rows of N_TILES/2 columns with channels between columns, a
  # 3:1 die, and the spine taking the height that the rows leave.
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set tiles [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
  set tile_master [[lindex $tiles 0] getMaster]
  set tile_w [expr {double([$tile_master getWidth]) / $dbu}]
  set tile_h [expr {double([$tile_master getHeight]) / $dbu}]
  set columns [expr {[llength $tiles] / 2}]
  set channel $::env(TILE_CHANNEL_UM)
  set margin $::env(TOP_MARGIN_UM)
  set width [snap_up [expr {$columns * $tile_w + ($columns - 1) * $channel + 2 * $margin}] $x_grid]
  set height [snap_up [expr {$width / 3.0}] $y_grid]
  set spine_low [snap_up [expr {$margin + $tile_h}] $y_grid]
  set spine_high [expr {$height - $spine_low}]
  puts [format "top %.3f x %.3f um, spine %.3f um tall" $width $height [expr {$spine_high - $spine_low}]]
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $x_grid $y_grid [expr {$width - $x_grid}] [expr {$height - $y_grid}]] \
    -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl

  # TILES
  # Column c holds tiles 2c (north, R0) and 2c+1 (south, MX), so both face the
  # spine and share the column's clock tap.
  # The column pitch is rounded down to the placement grid as a whole, so no
  # channel grows past its limit by the rounding of one column's position.
  set pitch [expr {floor(($tile_w + $channel) / $x_grid + 1e-9) * $x_grid}]
  set first_x [expr {floor($margin / $x_grid) * $x_grid}]
  set index 0
  foreach tile $tiles {
    set column [expr {$index / 2}]
    set x [expr {$first_x + $column * $pitch}]
    if {$index % 2 == 0} {
      set y [expr {$height - $spine_low}]
      set orientation R0
    } else {
      set y [expr {$spine_low - $tile_h}]
      set orientation MX
    }
    place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orientation
    $tile setPlacementStatus FIRM
    incr index
  }

  # TOP PINS
  # West and east pins lie within the spine's span, clk on its centre line.
  set west [ports_in_order {ray_* hit_* rst_n csr_* scan_* tex_in*}]
  set west [linsert $west [expr {[llength $west] / 2}] clk]
  set east [ports_in_order {l1_* tex_out*}]
  place_edge_pins $west west $spine_low $spine_high {M4 M6} M6 $strap_m6 $y_grid
  place_edge_pins $east east $spine_low $spine_high {M4 M6} M6 $strap_m6 $y_grid
}

# WELL TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

check_constraints $out_dir/2_floorplan_check_setup.txt
report_design_area
write_db $out_dir/2_floorplan.odb
