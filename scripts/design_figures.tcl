# usage: FIGURES_ODB=build/rtu_tile/6_final.odb [FIGURES_SPEF=X.spef] openroad -exit -no_init scripts/design_figures.tcl
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set odb [setting FIGURES_ODB build/rtu_tile/6_final.odb]
set spef [setting FIGURES_SPEF ""]
set clock_tree [setting CLOCK_TREE 1]
set slvt_max [setting SLVT_MAX_SHARE 0.35]
set fanout_max [setting FANOUT_MAX 16]
set fanout_window [setting FANOUT_WINDOW 0.10]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [setting THREADS 4]

foreach file [concat [list $odb] $spef [setting BLOCK_LIBS ""]] {
  if {![file readable $file]} {
    error "design_figures: missing $file"
  }
}

# LIBERTY
# The slow corner, where the critical path is set. The top reads the tile's
# slow view from BLOCK_LIBS.
suppress_message STA 1111
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[0-2\]*.lib*]] {
    read_liberty $lib
  }
}
foreach lib [setting BLOCK_LIBS ""] {
  read_liberty $lib
}

# LAYOUT
# Outline, utilization, pin edges and layers, routing layers and scan chains.
# The floorplan check reads the database and keeps its results in failures.
set ::env(CHECK_ODB) $odb
set floorplan_check_continue 1
source [file dirname [info script]]/check_floorplan.tcl

# VT MIX
# Cells by the kit's name suffix. Blocks and cells without a signal pin (taps,
# fillers, decaps) are not counted.
set suffixes {SLVT _ASAP7_75t_SL RVT _ASAP7_75t_R LVT _ASAP7_75t_L}
set vt_cells [dict create SLVT 0 RVT 0 LVT 0]
set vt_area [dict create SLVT 0.0 RVT 0.0 LVT 0.0]
set unknown {}
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {![dict exists $physical $name]} {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    dict set physical $name [expr {[llength $signals] == 0}]
  }
  if {[dict get $physical $name]} continue
  set vt ""
  dict for {class suffix} $suffixes {
    if {[string match *$suffix $name]} {
      set vt $class
    }
  }
  if {$vt eq ""} {
    lappend unknown $name
    continue
  }
  dict incr vt_cells $vt
  dict set vt_area $vt [expr {[dict get $vt_area $vt] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cells [tcl::mathop::+ {*}[dict values $vt_cells]]
set area [tcl::mathop::+ {*}[dict values $vt_area]]
foreach vt {SLVT RVT LVT} {
  set count_share [expr {$cells > 0 ? double([dict get $vt_cells $vt]) / $cells : 0.0}]
  set area_share [expr {$area > 0 ? [dict get $vt_area $vt] / $area : 0.0}]
  puts [format "FIGURE %s_%s_cells_pct %.2f" $design [string tolower $vt] [expr {100 * $count_share}]]
  puts [format "FIGURE %s_%s_area_pct %.2f" $design [string tolower $vt] [expr {100 * $area_share}]]
  set share($vt) $count_share
}
expect {$cells > 0 && [llength $unknown] == 0} "$cells cells with a known Vt ([llength $unknown] unknown: [lrange [lsort -unique $unknown] 0 4])"
expect {$share(SLVT) <= $slvt_max} [format "SLVT %.2f%% of cells, at most %.2f%%" [expr {100 * $share(SLVT)}] [expr {100 * $slvt_max}]]

# TIMING
# Extracted parasitics when FIGURES_SPEF is given, else placement estimates.
# The SDC counts its port budgets from the mean clock arrival, which needs the
# parasitics and, after the clock tree, propagated clocks (CLOCK_TREE=1).
if {$clock_tree} {
  set ::clock_tree_built 1
}
if {$spef ne ""} {
  read_spef $spef
  read_sdc constraints/$design.func.sdc
} else {
  read_sdc constraints/$design.func.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "design_figures: placement parasitics"
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "design_figures: ideal clocks, no clock tree"
}

# REGISTER FANOUT
# A register is near-critical when the worst setup slack through its output
# pin is within FANOUT_WINDOW of the clk period of the design's worst setup
# slack: slack(Q) <= WNS + 0.10 x 1111 ps. This is the window that the flow's
# cloning uses. Where the critical path takes the whole period, it holds every
# register that starts or passes a path whose delay is at least 90% of the
# critical path's. A load is an input pin or an output port on the register's
# output net, so a buffer tree counts by its first stage.
set period [get_property [get_clocks clk] period]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {abs($worst) > 1e6} {
  error "design_figures: no constrained path"
}
set limit [expr {$worst + $fanout_window * $period}]
set near_critical 0
set violators {}
set worst_register none
set worst_loads 0
foreach pin [all_registers -edge_triggered -output_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > $limit} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  incr near_critical
  if {$loads > $worst_loads} {
    set worst_loads $loads
    set worst_register [format "%s (%d loads, slack %.1f ps)" [get_full_name $pin] $loads $slack]
  }
  if {$loads > $fanout_max} {
    lappend violators [get_full_name $pin]
  }
}
puts [format "design_figures: worst setup slack %.1f ps, near-critical at or below %.1f ps" $worst $limit]
puts "design_figures: most loads on a near-critical register: $worst_register"
puts "FIGURE ${design}_near_critical_registers $near_critical"
puts "FIGURE ${design}_near_critical_max_loads $worst_loads"
puts "FIGURE ${design}_fanout_violators [llength $violators]"
expect {[llength $violators] == 0} "near-critical registers drive at most $fanout_max loads ([llength $violators] over: [lrange $violators 0 4])"

if {[llength $failures] > 0} {
  puts "design_figures: [llength $failures] failed"
  exit 1
}
puts "design_figures: all passed"
