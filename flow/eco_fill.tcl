# The ECO stage's end, after its detailed route: fill, the database and the
# extraction. Sourced by flow/eco.tcl, or by flow/eco_route.tcl where the
# ECO routes in sessions of its own.

# FILL
# Each Vt has its own implant, so every flavour of filler is offered.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_supplies
check_antennas -report_file $out_dir/6_eco_antennas.rpt
write_db $out_dir/6_eco.odb

# EXTRACTION
# After the database is written, since extraction drops the router's patches
# from the session. The final stage's own steps (FINAL_SCRIPTS) read this
# SPEF.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_eco.spef
