# usage: FLAT_CORNER=slow|fast sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner [setting FLAT_CORNER slow]
set top_netlist [setting TOP_NETLIST build/rtu_top/6_final.v]
set tile_netlist [setting TILE_NETLIST build/rtu_tile/6_final.v]
set top_spef [setting TOP_SPEF build/rtu_top/6_final.spef]
set tile_spef [setting TILE_SPEF build/rtu_tile/6_final.spef]
set sdc_file [setting FLAT_SDC constraints/rtu_top.func.sdc]
set clock_tree [setting CLOCK_TREE 1]
set tile_count [setting N_TILES 12]
set report_dir [setting REPORT_DIR build/figures]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

sta::set_thread_count [setting THREADS 4]
suppress_msg 1111 1212
set failures {}

proc expect {condition message} {
  upvar failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}

# INPUTS
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc_file] {
  if {![file readable $file]} {
    error "flat_timing: missing $file"
  }
}
if {![dict exists {slow SS fast FF} $corner]} {
  error "flat_timing: FLAT_CORNER is slow or fast, not $corner"
}
file mkdir $report_dir

# LIBERTY
# One corner a session, every Vt of the kit's standard cells.
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2\[0-2\]*.lib*]]
  if {[llength $libs] == 0} {
    error "flat_timing: no $vt $kit_corner Liberty in $platform/lib/NLDM"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# NETLISTS
# The tile is linked as its own netlist, never as its Liberty view, so that
# every path across the tile's ports is timed through real cells and wires.
read_verilog $top_netlist
read_verilog $tile_netlist
link_design rtu_top

# LINKED INSTANCES
# A leaf without a Liberty cell is a black box made by the linker. It is
# accepted only when nothing connects to it.
set tiles {}
set tile_instances {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "rtu_tile" && [get_property $inst is_hierarchical]} {
    lappend tiles [get_full_name $inst]
    lappend tile_instances $inst
  }
}
set leaves [dict create]
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set name [get_full_name $inst]
  set parent [expr {[string first / $name] < 0 ? "" : [string range $name 0 [expr {[string first / $name] - 1}]]}]
  if {[get_property $inst liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $inst]] > 0} {
      lappend unlinked "$name ([get_property $inst ref_name])"
    }
    continue
  }
  dict incr leaves $parent
}
expect {[llength $tiles] == $tile_count} "[llength $tiles] rtu_tile instances linked as modules, $tile_count expected"
set tile_cells [lsort -unique [lmap tile $tiles {expr {[dict exists $leaves $tile] ? [dict get $leaves $tile] : 0}}]]
if {$tile_cells eq ""} {
  set tile_cells none
}
expect {[llength $tile_cells] == 1 && [string is integer $tile_cells] && $tile_cells > 0} "cells in each tile: $tile_cells"
expect {[llength $unlinked] == 0} "[llength $unlinked] unlinked instances [lrange $unlinked 0 4]"
puts [format "flat_timing: %d cells, %d in the top and %s in each tile" \
  [tcl::mathop::+ {*}[dict values $leaves]] [expr {[dict exists $leaves ""] ? [dict get $leaves ""] : 0}] $tile_cells]
if {[llength $failures] > 0} {
  puts "flat_timing: the hierarchy did not link"
  exit 1
}

# PARASITICS
# Every copy of the tile takes the same SPEF under its own instance path.
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# CONSTRAINTS
# The SDC counts its port budgets from the mean clock arrival, which needs the
# propagated clocks. A database before the clock tree is timed with ideal
# clocks (CLOCK_TREE=0).
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$clock_tree} {
  set_propagated_clock [all_clocks]
} else {
  puts "flat_timing: ideal clocks, no clock tree"
}

# SLACK
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd min]] / 1000.0}]
report_checks -path_delay max -format full_clock_expanded -digits 1 > $report_dir/flat_${corner}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $report_dir/flat_${corner}_hold.rpt

# ACROSS THE TILE PORTS
# The worst paths through a tile port, which the tile's Liberty view only
# approximates at the top.
set ports {}
foreach inst $tile_instances {
  lappend ports {*}[get_pins -of_objects $inst]
}
foreach side {max min} {
  set boundary($side) INF
  foreach end [find_timing_paths -through $ports -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$boundary($side) eq "INF" || $slack < $boundary($side)} {
      set boundary($side) $slack
    }
  }
}
report_checks -through $ports -path_delay max -format full_clock_expanded -digits 1 > $report_dir/flat_${corner}_ports_setup.rpt

# PARASITIC ANNOTATION
# A driver without parasitics is accepted only when nothing loads its net (an
# unused port bit) or when its net is an ideal clock.
proc loads {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    set direction [sta::pin_direction $other]
    if {([$other is_leaf] && $direction in {input bidirect})
        || ([$other is_top_level_port] && $direction in {output bidirect})} {
      incr count
    }
  }
  $pins finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $report_dir/flat_${corner}_annotation.rpt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  error "flat_timing: unparsed parasitic annotation report:\n$annotation"
}
set section ""
set unannotated {}
set partial {}
set accepted 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section drivers
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    set skip [expr {$pin ne "NULL" && !$clock_tree && [sta::is_clock $pin]}]
    if {$section eq "drivers" && !$skip && ($pin eq "NULL" || [loads $pin] > 0)} {
      lappend unannotated $name
    } elseif {$section eq "drivers"} {
      incr accepted
    }
    set driver_skipped $skip
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "partial" && !$driver_skipped} {
    lappend partial $name
  } elseif {[string trim $line] ne ""} {
    error "flat_timing: unparsed line in the parasitic annotation report: $line"
  }
}
set annotation_report $report_dir/flat_${corner}_annotation.rpt
expect {[llength $unannotated] == 0} \
  "every loaded driver annotated ([llength $unannotated] not: [lrange $unannotated 0 2], $accepted unloaded or ideal clock, see $annotation_report)"
expect {[llength $partial] == 0} \
  "every load of an annotated driver annotated ([llength $partial] not: [lrange $partial 0 2])"

# A worst slack of about 1e30 means that no path was constrained.
expect {abs($setup_slack) < 1e6 && abs($hold_slack) < 1e6} "constrained paths found"
expect {$boundary(max) ne "INF" && $boundary(min) ne "INF"} "constrained paths through the tile ports found"
expect {$setup_slack >= 0} [format "setup worst slack %.1f ps at %s" $setup_slack $corner]
expect {$hold_slack >= 0} [format "hold worst slack %.1f ps at %s" $hold_slack $corner]
puts [format "FIGURE flat_setup_slack_%s_ps %.1f" $corner $setup_slack]
puts [format "FIGURE flat_setup_tns_%s_ns %.3f" $corner $setup_tns]
puts [format "FIGURE flat_hold_slack_%s_ps %.1f" $corner $hold_slack]
puts [format "FIGURE flat_hold_tns_%s_ns %.3f" $corner $hold_tns]
foreach {side check} {max setup min hold} {
  set value [expr {$boundary($side) eq "INF" ? "INF" : [format %.1f $boundary($side)]}]
  puts "FIGURE flat_tile_port_${check}_slack_${corner}_ps $value"
}

if {[llength $failures] > 0} {
  puts "flat_timing: [llength $failures] failed at $corner"
  exit 1
}
puts "flat_timing: all passed at $corner"
