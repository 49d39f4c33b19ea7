# usage: VIEW_ODB=X.odb VIEW_DIR=DIR [VIEW_SPEF=1] openroad -exit -no_init scripts/flat_views.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set design [$block getName]
file mkdir $::env(VIEW_DIR)

# NETLIST
# Taps, fillers and decaps have no Liberty view and no signal pin, so the
# netlist leaves them out and the timer links every instance it reads.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_DIR)/$design.v
puts "flat_views: $::env(VIEW_DIR)/$design.v"

# PLACEMENT PARASITICS
# Only a stand-in for extracted parasitics, on a database that is not routed.
# The level's SDC marks the clock nets, which are estimated on M5 as in the
# flow.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF)} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  suppress_message STA 1111
  suppress_message STA 1212
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[0-2\]*.lib*]] {
      read_liberty $lib
    }
  }
  read_sdc constraints/$design.func.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(VIEW_DIR)/$design.spef
  puts "flat_views: $::env(VIEW_DIR)/$design.spef"
}
