set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc add_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# TILE CLOCK PINS
# The tiles leave the register tree, which is built for the top's own
# registers alone, and get the trunk below.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set columns {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lassign [pin_centre $iterm] x y
  dict lappend columns [expr {round($x * 1000)}] $iterm
}
foreach key [dict keys $columns] {
  foreach iterm [dict get $columns $key] {
    $iterm disconnect
  }
}
set column_keys [lsort -integer [dict keys $columns]]
puts "trunk: [llength $column_keys] tile columns"

# REGISTER TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -apply_ndr none

# TRUNK
# The port sits on the west edge at the spine's centre line. A repeater every
# 150 um takes the clock to the hub at the die's centre, which drives the
# register tree's root and the two arms of the fishbone.
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
lassign [pin_centre [lindex [$clock_port getBPins] 0]] port_x spine_y
set hub_x [expr {$die_w / 2.0}]
set register_net [add_clock_net clk_registers]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $register_net
}
set repeaters [expr {max(1, int(ceil($hub_x / 150.0)))}]
set previous $clock_net
for {set index 1} {$index <= $repeaters} {incr index} {
  set net [add_clock_net clk_trunk_$index]
  add_buffer clk_trunk_buf_$index BUFx12f_ASAP7_75t_L [expr {$hub_x * $index / $repeaters}] $spine_y $previous $net
  set previous $net
}
set hub_net $previous

# FISHBONE
# One arm buffer a half, at its middle column, and one tap per column on the
# spine's centre line under the tiles' clock pins. Each tap drives the north
# and the south tile of its column.
set half [expr {[llength $column_keys] / 2}]
set tap_nets {}
foreach arm {west east} keys [list [lrange $column_keys 0 $half-1] [lrange $column_keys $half end]] {
  set middle [lindex $keys [expr {[llength $keys] / 2}]]
  set arm_net [add_clock_net clk_arm_$arm]
  add_buffer clk_arm_buf_$arm BUFx12f_ASAP7_75t_L [expr {$middle / 1000.0}] $spine_y $hub_net $arm_net
  foreach key $keys {
    set column [lsearch $column_keys $key]
    set tap_input [add_clock_net clk_tap_in_$column]
    set tap_net [add_clock_net clk_tap_$column]
    add_buffer clk_tap_feed_$column BUFx4_ASAP7_75t_L [expr {$key / 1000.0}] [expr {$spine_y + 1.08}] $arm_net $tap_input
    add_buffer clk_tap_buf_$column BUFx12f_ASAP7_75t_L [expr {$key / 1000.0}] $spine_y $tap_input $tap_net
    foreach iterm [dict get $columns $key] {
      $iterm connect $tap_net
    }
    dict set tap_nets $column [dict get $columns $key]
  }
}

# REGISTER BRANCH
set register_feed [add_buffer clk_register_feed BUFx12f_ASAP7_75t_L $hub_x [expr {$spine_y - 1.08}] $hub_net $register_net]

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# The tiles' registers see the tap arrival plus the tile's own insertion
# delay, which the tile's timing view session writes. Delay buffers go ahead
# of the earlier branch at the hub, and ahead of each early tap, until every
# branch lies within one small stage of the latest.
proc pin_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set worst 0.0
  dict for {clock corners} $found {
    dict for {corner time} $corners {
      if {$corner eq "slow"} {
        set worst [expr {max($worst, $time)}]
      }
    }
  }
  return [sta::time_sta_ui $worst]
}

# Puts a delay buffer between net and the input of inst.
proc delay_ahead {inst master} {
  global delay_count
  incr delay_count
  set input [$inst findITerm A]
  set net [$input getNet]
  set location [$inst getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set between [add_clock_net clk_delay_$delay_count]
  $input disconnect
  $input connect $between
  add_buffer clk_delay_buf_$delay_count $master [expr {[lindex $location 0] / double($dbu)}] \
    [expr {[lindex $location 1] / double($dbu)}] $net $between
}
set delay_count 0

set channel [open $::env(TILE_LATENCY_FILE)]
set tile_insertion [string trim [read $channel]]
close $channel
puts [format "trunk: tile insertion delay %.1f ps (slow)" $tile_insertion]

proc tap_arrivals {tap_nets tile_insertion} {
  set arrivals {}
  dict for {column iterms} $tap_nets {
    set latest 0.0
    foreach iterm $iterms {
      set latest [expr {max($latest, [pin_arrival [[$iterm getInst] getName]/clk] + $tile_insertion)}]
    }
    dict set arrivals $column $latest
  }
  return $arrivals
}

for {set round 0} {$round < 40} {incr round} {
  set arrivals [tap_arrivals $tap_nets $tile_insertion]
  set tile_arrival [tcl::mathfunc::max {*}[dict values $arrivals]]
  set register_arrival [mean_clock_arrival clk slow]
  puts [format "trunk round %d: tile registers %.1f to %.1f ps, top registers %.1f ps" $round \
    [tcl::mathfunc::min {*}[dict values $arrivals]] $tile_arrival $register_arrival]
  set changed 0
  if {$tile_arrival - $register_arrival > 12.0} {
    delay_ahead $register_feed BUFx4_ASAP7_75t_L
    set changed 1
  } elseif {$register_arrival - $tile_arrival > 12.0} {
    delay_ahead [$block findInst clk_arm_buf_west] BUFx4_ASAP7_75t_L
    delay_ahead [$block findInst clk_arm_buf_east] BUFx4_ASAP7_75t_L
    set changed 1
  } else {
    dict for {column arrival} $arrivals {
      if {$tile_arrival - $arrival > 6.0} {
        delay_ahead [$block findInst clk_tap_feed_$column] BUFx2_ASAP7_75t_L
        set changed 1
      }
    }
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}
if {$changed} {
  error "trunk: branches not balanced after $round rounds"
}
puts "trunk: $delay_count delay buffers"
