source flow/clock_balance.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc pin_centre {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# TILE CLOCK PINS AND COLUMNS
# Each tile column's north and south clock pins share an x, which names the
# column. Every other sink of clk joins the column nearest to it.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set columns {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [pin_centre $iterm] x y
    dict lappend columns [expr {round($x * 1000)}] $iterm
  } else {
    lappend sinks $iterm
  }
}
set column_keys [lsort -integer [dict keys $columns]]
set column_count [llength $column_keys]
puts "trunk: $column_count tile columns, [llength $sinks] other sinks of clk"

set column_sinks {}
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  set best 0
  for {set column 1} {$column < $column_count} {incr column} {
    if {abs($x / double($dbu) - [lindex $column_keys $column] / 1000.0)
        < abs($x / double($dbu) - [lindex $column_keys $best] / 1000.0)} {
      set best $column
    }
  }
  dict lappend column_sinks $best $iterm
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# Repeaters every 120 um along the spine's centre line from x0 to x1, from
# net; returns the last net.
proc repeated_link {net x0 x1 y name} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / 120.0)))}]
  for {set index 1} {$index <= $steps} {incr index} {
    set next [add_clock_net ${name}_$index]
    add_buffer ${name}_buf_$index BUFx12f_ASAP7_75t_L [expr {$x0 + ($x1 - $x0) * $index / $steps}] $y $net $next
    set net $next
  }
  return $net
}

# TRUNK
# The port sits on the west edge at the spine's centre line. A repeated trunk
# takes the clock to the hub at the die's centre.
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
lassign [pin_centre [lindex [$clock_port getBPins] 0]] port_x spine_y
set hub_x [expr {$die_w / 2.0}]
set hub_net [repeated_link $clock_net $port_x $hub_x $spine_y clk_trunk]

# FISHBONE
# From the hub a repeated rib runs to each column along the spine's centre
# line. There a tap drives the column's north and south tiles, and a head
# drives the column's own sinks through two feeds, one for its registers and
# one for its clock gates, whose trees the tree builder makes. The ribs differ
# in length, and the balance below evens them.
set heads {}
set groups {}
set offsets {}
set column_nets {}
foreach key $column_keys {
  set column [lsearch $column_keys $key]
  set x [expr {$key / 1000.0}]
  set rib_net [repeated_link $hub_net $hub_x $x [expr {$spine_y + 1.08 * ($column % 2)}] clk_rib_$column]
  set tap_input [add_clock_net clk_tap_in_$column]
  set tap_net [add_clock_net clk_tap_$column]
  set feed [add_buffer clk_tap_feed_$column BUFx4_ASAP7_75t_L $x [expr {$spine_y + 2.16}] $rib_net $tap_input]
  add_buffer clk_tap_buf_$column BUFx12f_ASAP7_75t_L $x [expr {$spine_y + 3.24}] $tap_input $tap_net
  set pins {}
  foreach iterm [dict get $columns $key] {
    $iterm connect $tap_net
    lappend pins [get_pins [[$iterm getInst] getName]/clk]
  }
  dict set groups tiles_$column $pins
  dict set heads tiles_$column [list $feed A]
  if {![dict exists $column_sinks $column]} continue

  # The gates get a feed apart from the registers, so that a delay for the
  # registers does not also move every gated group of the column.
  set node_net [add_clock_net clk_column_node_$column]
  add_buffer clk_column_head_$column BUFx12f_ASAP7_75t_L $x [expr {$spine_y - 1.08}] $rib_net $node_net
  set feed_nets {}
  foreach iterm [dict get $column_sinks $column] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set kind gates
      set feed_name clk_gate_feed_$column
      set offset 3.24
    } else {
      set kind column
      set feed_name clk_column_feed_$column
      set offset 2.16
    }
    if {![dict exists $feed_nets $kind]} {
      set net [add_clock_net clk_${kind}_$column]
      add_buffer $feed_name BUFx12f_ASAP7_75t_L $x [expr {$spine_y - $offset}] $node_net $net
      dict set feed_nets $kind $net
      lappend column_nets $net
    }
    $iterm connect [dict get $feed_nets $kind]
  }
}
detailed_placement

# REGISTER TREES
# Each column's feed net and every gated net below it gets a tree of its own.
# csr_clk keeps the builder's tree from its port.
set tree_nets [lmap net $column_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set csr_net [[$block findBTerm csr_clk] getNet]
lappend tree_nets [$csr_net getName]
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -apply_ndr none

# A gated net that the builder left without a tree (a gate that the builder
# itself copied, with 372 registers, in run r06) gets one in a second pass.
set bare {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [llength [$gated getITerms]] <= 33} continue
  set buffered 0
  foreach iterm [$gated getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    lappend bare [$gated getName]
  }
}
# A second call of the builder stops at its characterization (CTS-0065), so
# such a net gets one level of BUFx8 leaf buffers, one for each 24 sinks in x
# order, at their centroid.
puts "trunk: [llength $bare] gated nets without a tree: $bare"
foreach name $bare {
  set gated [$block findNet $name]
  set keyed {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list $x $y $iterm]
    }
  }
  set keyed [lsort -integer -index 0 $keyed]
  set count [expr {([llength $keyed] + 23) / 24}]
  for {set leaf 0} {$leaf < $count} {incr leaf} {
    set members [lrange $keyed [expr {$leaf * 24}] [expr {$leaf * 24 + 23}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set leaf_net [add_clock_net ${name}_leaf_$leaf]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    add_buffer ${name}_leaf_buf_$leaf BUFx8_ASAP7_75t_L [expr {$sum_x / [llength $members] / double($dbu)}] \
      [expr {$sum_y / [llength $members] / double($dbu)}] $gated $leaf_net
  }
  puts "trunk: $name gets $count leaf buffers"
}
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
estimate_parasitics -placement
write_db $out_dir/5_cts_tree.odb

# BALANCE
# The tiles' registers see the tap arrival plus the tile's own insertion
# delay, which the tile's timing view session writes. Register groups hang
# from a clock gate or from their column's register feed. Every group, tiles
# included, is brought within about 10 ps of the latest by delay buffers.
set channel [open $::env(TILE_LATENCY_FILE)]
set tile_insertion [string trim [read $channel]]
close $channel
puts [format "trunk: tile insertion delay %.1f ps (slow)" $tile_insertion]
for {set column 0} {$column < $column_count} {incr column} {
  dict set offsets tiles_$column $tile_insertion
}
set outside {}
foreach pin [sta::all_registers -clock_pins] {
  set group [clock_group_of [sta::sta_to_db_pin $pin]]
  if {$group in {other none}} {
    dict incr outside $group
    continue
  }
  dict lappend groups $group $pin
  if {![dict exists $heads $group]} {
    if {[string match clk_column_* $group]} {
      set column [string range $group [string length clk_column_] end]
      set head [$block findInst clk_column_feed_$column]
    } else {
      set head [$block findInst $group]
    }
    if {$head eq "NULL"} {
      error "trunk: no head instance for group $group"
    }
    dict set heads $group [list $head [expr {[string match clk_column_* $group] ? "A" : "CLK"}]]
  }
}
puts "trunk: registers left out of the balance: $outside"

puts "trunk: [dict size $groups] groups"
sta::worst_slack_cmd max
for {set column 0} {$column < $column_count} {incr column} {
  foreach pin [dict get $groups tiles_$column] {
    if {[slow_arrival $pin] <= 0.0} {
      error "trunk: no clock arrival at [get_full_name $pin]"
    }
  }
}

# Every group hangs below its column's head. The early groups of each column
# are first brought to that column's latest by delay ahead of their own feed
# or gate, and then the columns and the tile taps to the latest of all by
# delay ahead of the heads, which a column's groups share. One pass over
# nested groups delays a gated group twice, through its column's feed and its
# own gate, and in run r06 the gated groups ended 225 to 390 ps late.
proc column_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[regexp {^clk_column_head_([0-9]+)$} [$driver getName] -> column]} {
      return $column
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "trunk: no column head above [[$iterm getInst] getName]"
}

# balance_groups numbers its delay buffers from 1 on every call, so those of
# a column are renamed before the next call.
proc rename_delay_buffers {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_balance_buf_([0-9]+)$} [$inst getName] -> index]} {
      [[$inst findITerm Y] getNet] rename ${prefix}_$index
      $inst rename ${prefix}_buf_$index
    }
  }
}

set column_groups {}
dict for {group pins} $groups {
  if {![string match tiles_* $group]} {
    dict set column_groups [column_of [sta::sta_to_db_pin [lindex $pins 0]]] $group $pins
  }
}
foreach column [lsort -integer [dict keys $column_groups]] {
  set members [dict get $column_groups $column]
  puts "trunk: column $column, [dict size $members] groups"
  balance_groups $members $heads {} 16
  rename_delay_buffers clk_trim_$column
}

set shared_groups {}
set shared_heads {}
for {set column 0} {$column < $column_count} {incr column} {
  dict set shared_groups tiles_$column [dict get $groups tiles_$column]
  dict set shared_heads tiles_$column [dict get $heads tiles_$column]
}
dict for {column members} $column_groups {
  dict set shared_groups column_$column [concat {*}[dict values $members]]
  dict set shared_heads column_$column [list [$block findInst clk_column_head_$column] A]
}
balance_groups $shared_groups $shared_heads $offsets 16

# The balance reports only the early side, so the spread is measured here
# over every group, late ones included.
sta::worst_slack_cmd max
set means {}
dict for {group pins} $groups {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [slow_arrival $pin]}]
  }
  set offset [expr {[dict exists $offsets $group] ? [dict get $offsets $group] : 0.0}]
  dict set means $group [expr {$sum / [llength $pins] + $offset}]
}
set sorted [lsort -real -stride 2 -index 1 $means]
puts [format "trunk: group means from %.1f ps (%s) to %.1f ps (%s)" [lindex $sorted 1] [lindex $sorted 0] \
  [lindex $sorted end] [lindex $sorted end-1]]
