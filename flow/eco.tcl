source flow/common.tcl

read_db $out_dir/6_route.odb
set_dont_use $dont_use_cells

# PORT BUDGETS AND EXTRACTED TIMING
# The routing stage's SPEF, since extraction in this session would drop the
# router's patches. The SDC's port budgets count from the register nearest
# the mean clock arrival as the SDC is read. Read ahead of the wires, it took
# another register at the top: tex_in[495] read +29.7 ps here, over the 25 ps
# under which its delay cells are made faster below, and +6.0 ps on the same
# wires with the register that sign-off takes (run r44). So both levels read
# the SDC after the SPEF (SDC_AHEAD_OF_WIRES in flow/flow.mk).
proc eco_read_spef {} {
  foreach corner $::corners {
    read_spef -corner $corner $::out_dir/6_route.spef
  }
}
if {!$::env(SDC_AHEAD_OF_WIRES)} {
  eco_read_spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_wire_estimates
if {$design eq "rtu_tile"} {
  set top_layer M6
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
if {$::env(SDC_AHEAD_OF_WIRES)} {
  eco_read_spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The column trim swaps clock cells ahead of the list of cells below, so
# that their nets are not routed again.
if {$design eq "rtu_top"} {
  source flow/column_trim.tcl
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# HOLD DELAY CELLS ON SETUP-CRITICAL PATHS
# The top's tree stage puts the kit's delay cells on input ports for hold
# misses measured before the trunk is trimmed and the die routed. After routing
# the two HB4xp67 on tex_in[474] left 63.4 ps of hold slack at FF and setup at
# -0.4 ps in this stage, -12.9 ps at sign-off (run r27). At the top, each delay
# cell whose output has less setup slack than the margin becomes the fastest of
# BUFx2, HB1xp67, HB2xp67 and HB3xp67 that keeps the hold margin, or stays.
# The hold repair below takes what remains. It runs on the routing stage's
# SPEF before the session's own estimates: after them the repair that
# followed stopped with EST-0104 (inconsistent parasitics state, run r34). The
# cells it changes count as resized below. On r27's routed top all 42 delay
# cells under 25 ps became BUFx2 with at least 13.2 ps of hold slack, and
# tex_in[474] went from -0.4 to +114.1 ps (run r34).
proc shrink_hold_cells {setup_margin hold_margin} {
  set shrunk {}
  set kept 0
  foreach inst [get_cells -quiet hold*] {
    set name [get_full_name $inst]
    set cell [get_full_name [get_lib_cells -of_objects $inst]]
    if {![string match HB*xp67_ASAP7_75t_* [file tail $cell]]} continue
    set out [get_pins $name/Y]
    if {[get_property $out slack_max] >= $setup_margin} continue
    set vt [lindex [split [file tail $cell] _] end]
    set done 0
    foreach candidate [list BUFx2_ASAP7_75t_$vt HB1xp67_ASAP7_75t_$vt HB2xp67_ASAP7_75t_$vt HB3xp67_ASAP7_75t_$vt] {
      set lib_cell [lindex [get_lib_cells -quiet */$candidate] 0]
      if {$lib_cell eq ""} continue
      replace_cell $inst $lib_cell
      if {[get_property $out slack_min] >= $hold_margin} {
        puts "eco: $name [file tail $cell] -> $candidate, setup [format %.1f [get_property $out slack_max]] ps, hold [format %.1f [get_property $out slack_min]] ps"
        set done 1
        break
      }
    }
    if {$done} {
      dict set shrunk $name [file tail $cell]
    } else {
      replace_cell $inst [lindex [get_lib_cells */[file tail $cell]] 0]
      incr kept
    }
  }
  puts "eco: [dict size $shrunk] delay cells made faster on setup-critical paths, $kept kept"
  return $shrunk
}

set shrunk_cells {}
if {$design eq "rtu_top" && $::env(ECO_REPAIR) ne "0"} {
  set shrunk_cells [shrink_hold_cells 25 5]
}

# REPAIR
# Every cell that is there now is locked, so only new and resized cells move
# in legalization. Fillers go first and come back after. Repair builds the
# trees of the nets it changes from global routes, so every net is routed
# globally again first: with only the incremental start it stopped at its
# first move (RSZ-0074, run r11), and with none it crashed in the router's
# callback. The routed nets keep their extracted parasitics.
set block [ord::get_db_block]
remove_fillers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3-$top_layer 0.15
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental

# DEAD CELLS
# Databases stitched before the scan step swept its own leftovers still hold
# the buffers and ties of the old scan_out nets.
source flow/sweep.tcl
sweep_dead_cells
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
dict for {name master} $shrunk_cells {
  dict set before $name $master
}

# STEPS OF ONE LEVEL
# ECO_SCRIPTS (flow/flow.mk) names steps of one level that run here, after
# the list of cells above, so that the cells they add are new cells whose nets
# are routed again below. Their nets get global routes at once, since the
# estimates below need a route on every net (EST-0005), and stop on nets that
# change after them (EST-0104).
if {[info exists ::env(ECO_SCRIPTS)] && [llength $::env(ECO_SCRIPTS)] > 0} {
  foreach script $::env(ECO_SCRIPTS) {
    source $script
  }
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
}
# Setup repair takes the worst path of each endpoint, which keeps a pass over
# the routed tile within an hour, and clones no gate, since a cloned clock
# gate leaves its registers off the tree. repair_design ahead of it left the
# global routes of the nets it changed behind, and repair then stopped again
# with RSZ-0074 (run r14), so slew is repaired at global route with a margin
# and only kept here.
set eco_repair $::env(ECO_REPAIR)
if {$eco_repair ne "0"} {
  estimate_parasitics -global_routing
  foreach corner $corners {
    read_spef -corner $corner $out_dir/6_route.spef
  }
  if {$eco_repair ne "hold"} {
    # The margin (ECO_SETUP_MARGIN in flow/flow.mk) covers what the reroute
    # takes back. No buffer is removed: on r23's routed tile the first removal stopped the
    # incremental global route (GRT-0013, a merged net missing from its
    # structures).
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 0 -skip_gate_cloning -skip_buffer_removal
    report_worst_slack -max -digits 1
  }

  # SLEW AFTER THE SWAPS
  # A faster flavour or a larger size raises a cell's input capacitance, and
  # the swaps of run r15's repair left 12 more pins over the slew limit. Each
  # load that the repair changed on a net that is now over the limit gets its
  # old cell back, until no such load is left.
  for {set round 1} {$round <= 3} {incr round} {
    report_check_types -max_slew -violators > $out_dir/6_eco_slew.rpt
    set channel [open $out_dir/6_eco_slew.rpt]
    set slow_nets {}
    foreach line [split [read $channel] \n] {
      if {![string match {*(VIOLATED)} $line]} continue
      # The database escapes the brackets of instance names, not of pin names.
      set name [lindex $line 0]
      set slash [string last / $name]
      if {$slash < 0} continue
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for $name in the database"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        error "eco: no pin $name in the database"
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set slow_nets [$net getName] $net
      }
    }
    close $channel
    set restored 0
    dict for {name net} $slow_nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![dict exists $before [$load getName]]} continue
        set old_master [dict get $before [$load getName]]
        if {[[$load getMaster] getName] ne $old_master} {
          $load swapMaster [[ord::get_db] findMaster $old_master]
          incr restored
        }
      }
    }
    puts "eco: [dict size $slow_nets] nets over the slew limit, $restored changed loads restored"
    if {$restored == 0} break
  }
  report_worst_slack -max -digits 1

  # Delay cells for hold, as in the tree stage, in the tile. The top repairs
  # hold with plain buffers that leave 10 ps of setup slack on every path they
  # lengthen: its misses are input ports whose setup slack at SS is 65 to
  # 110 ps, and HB4xp67 costs 2.7 times its FF rise delay in SS fall delay
  # (BUFx2 1.9 times), so repair refused it there and stopped at -20.5 ps
  # (run r19). ECO_REPAIR=hold repairs hold alone.
  set hold_setup_margin 0
  if {$design eq "rtu_top"} {
    set hold_setup_margin 10
  } else {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  }
  if {[catch {repair_timing -hold -hold_margin 5 -setup_margin $hold_setup_margin -skip_gate_cloning -verbose} message]} {
    puts "eco: hold repair stopped: $message"
  }
  set_dont_use $dont_use_cells
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# A swap between Vt flavours keeps the cell's footprint and pins, so such a
# cell keeps its place and its wires.
set changed {}
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  set old_master [dict get $before $name]
  if {$old_master ne $master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_base
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    if {$old_base ne $base} {
      lappend changed $inst
      continue
    }
    incr vt_swaps
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: $vt_swaps Vt swaps"
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTE AGAIN
# The nets of every new or resized cell lose their wires and are routed again
# from incremental guides. The sweep alone removes cells and nets and needs no
# new wire.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# ECO_REROUTE=all takes the wires of every signal and clock net, and keeps the
# guides. With only the changed nets unwired, the router stopped at its pin
# access with DRT-1231 on a pin of an untouched flop (runs r17, r24), with the
# wires of 1,973 nets around the new cells taken as well.
if {$::env(ECO_REROUTE) eq "all" && [dict size $nets] > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -guide_file $out_dir/6_eco.guide -allow_congestion
# ECO_REROUTE=changed routes in sessions of its own (flow/eco_route.sh), since
# a router stopped by DRT-1231 leaves its partial wires in the session: run
# r42 routed again in the same session after taking the stopped pin's net's
# wires and ended with 2,070 violations (1,266 shorts) through 20 iterations.
if {$::env(ECO_REROUTE) eq "changed"} {
  write_db $out_dir/6_eco_groute.odb
} else {
  if {[dict size $nets] > 0} {
    detailed_route -output_drc $out_dir/6_eco_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)
  }
  source flow/eco_fill.tcl
}
