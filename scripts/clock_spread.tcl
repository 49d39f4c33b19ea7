# usage: SPREAD_ODB=db [SPREAD_SPEF=spef] TILE_LATENCY_FILE=..._slow.txt openroad -exit -no_init scripts/clock_spread.tcl
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set odb_file [setting SPREAD_ODB build/rtu_top/6_final.odb]
set spef_file [setting SPREAD_SPEF build/rtu_top/6_final.spef]
set tile_dir [setting TILE_DIR build/rtu_tile]
set sdc_file [setting SPREAD_SDC constraints/rtu_top.func.sdc]
set tile_limit [setting SPREAD_TILE_LIMIT 20.0]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set ::env(TILE_LATENCY_FILE) [setting TILE_LATENCY_FILE $tile_dir/rtu_tile_latency_slow.txt]
set_thread_count [setting THREADS 4]
suppress_message STA 1111
suppress_message STA 1212

# INPUTS
foreach file [list $odb_file $sdc_file $tile_dir/rtu_tile.lef $tile_dir/rtu_tile_slow.lib $tile_dir/rtu_tile_fast.lib] {
  if {![file readable $file]} {
    error "clock_spread: missing $file"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  error "clock_spread: missing $spef_file"
}

# LIBRARIES AND DATABASE
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $tile_dir/rtu_tile.lef
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit}_nldm_2\[0-2\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $tile_dir/rtu_tile_$corner.lib
}
read_db $odb_file

# PARASITICS
# A routed database takes its SPEF, any other the placement estimate with the
# clock wires on M6.
if {$spef_file ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

source flow/clock_spread.tcl
set misses [clock_spread_check {slow fast} $tile_limit]
if {[llength $misses] > 0} {
  puts "clock_spread: [llength $misses] targets missed"
  exit 1
}
puts "clock_spread: every target met"
