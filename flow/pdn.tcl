source flow/common.tcl

read_db $out_dir/2_floorplan.odb
set_dont_use $dont_use_cells

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $strap_m5 m5_width m5_spacing m5_pitch m5_offset
lassign $strap_m6 m6_width m6_spacing m6_pitch m6_offset

if {$design eq "rtu_tile"} {

  # TILE GRID
  # Rails on M1 and M2, M5 and M6 straps, supply pins on M6 for the top's M7.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

} else {

  # SPINE AND CHANNEL GRID
  # The same rails and straps as a tile, then M7 across the die, and an M8 and
  # M9 mesh that carries only supply.
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
  # M8 and M9 at a 5.4 um pitch put three straps of each rail under every bump
  # pad. At 21.6 um the mesh held most of the top's drop (run r20).
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # pdngen's default cuts break the V6 and V8 spacing rules.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # TILE CONNECTION
  # The M7 straps cross each tile's M6 supply pins.
  define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rtu_tile -halo {0 0 0 0} -grid_over_boundary
  add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
}

pdngen
check_supplies
write_db $out_dir/3_pdn.odb
