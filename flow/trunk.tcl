source flow/clock_balance.tcl
source flow/clock_spread.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT GRID
# Trunk buffers are fixed at their planned sites. A site already held by a
# fixed cell (a tap cell) moves the buffer to the nearest free site of the
# same row.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] grid_x grid_y
set first_orient [$first_row getOrient]
set fixed_spans {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc site_free {y x0 x1} {
  global fixed_spans
  if {![dict exists $fixed_spans $y]} {
    return 1
  }
  foreach span [dict get $fixed_spans $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# A fixed buffer centred at x um, spine_row + row_offset rows.
proc add_fixed_buffer {name master x row_offset input output} {
  global block dbu site_width row_height grid_x grid_y first_orient spine_row fixed_spans
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set row [expr {$spine_row + $row_offset}]
  set y [expr {$grid_y + $row * $row_height}]
  set site [expr {round(($x * $dbu - $width / 2.0 - $grid_x) / $site_width)}]
  for {set step 0} {$step < 200} {incr step} {
    set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
    set x0 [expr {$grid_x + ($site + $shift) * $site_width}]
    if {[site_free $y $x0 [expr {$x0 + $width}]]} break
  }
  if {$step == 200} {
    error "trunk: no free site for $name near x $x um"
  }
  dict lappend fixed_spans $y [list $x0 [expr {$x0 + $width}]]
  $inst setOrient [expr {$row % 2 ? ($first_orient eq "R0" ? "MX" : "R0") : $first_orient}]
  $inst setLocation $x0 $y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc compare_pin_y {first second} {
  return [expr {[[$first getBBox] yMin] - [[$second getBBox] yMin]}]
}

proc add_clock_net {name} {
  global trunk_rule
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  if {[info exists trunk_rule]} {
    $net setNonDefaultRule $trunk_rule
  }
  return $net
}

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

proc pin_centre {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# TRUNK RULE
# Width stays at the minimum, since sign-off's extraction gives a wider M6 or
# M7 wire no lower resistance and the DRC deck bars even multiples of the
# minimum width. Spacing of 0.072 um, what a wider wire would need, takes the
# coupling capacitance of 100 um of M6 from 26.7 to 14.8 fF. The rule names
# every routing layer, since the global router's parasitics stop with a
# segmentation fault on a layer that the rule leaves out.
set trunk_rule [$block findNonDefaultRule clk_trunk_rule]
if {$trunk_rule eq "NULL"} {
  set trunk_rule [odb::dbTechNonDefaultRule_create $block clk_trunk_rule]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set rule [odb::dbTechLayerRule_create $trunk_rule $layer]
    $rule setWidth [$layer getWidth]
    $rule setSpacing [expr {[$layer getName] in {M6 M7} ? round(0.072 * $dbu) : [$layer getSpacing]}]
  }
}

# SINKS OF CLK
# Each tile column's north and south clock pins share an x, which names the
# column. Clock gates and registers join the column nearest to them, except
# the two pass-through stages, which get a branch of their own.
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
set column_x [lmap key $column_keys {expr {$key / 1000.0}}]
if {$column_count < 2 || $column_count % 2} {
  error "trunk: $column_count tile columns, an even number is needed"
}
puts "trunk: $column_count tile columns at x [join $column_x {, }] um, [llength $sinks] other sinks of clk"

set column_sinks {}
set pass_sinks {west {} east {}}
foreach iterm $sinks {
  set name [[$iterm getInst] getName]
  if {[regexp {^u_pass_(west|east)\.} $name -> side]} {
    dict lappend pass_sinks $side $iterm
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set x [expr {$x / double($dbu)}]
  set best 0
  for {set column 1} {$column < $column_count} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} {
      set best $column
    }
  }
  dict lappend column_sinks $best $iterm
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
$clock_net setNonDefaultRule $trunk_rule

# GEOMETRY
# The port lies on the spine's centre line. The hub is midway between the
# outer columns, each half-hub at the middle column of its half.
lassign [pin_centre [lindex [$clock_port getBPins] 0]] port_x spine_y
set spine_row [expr {round(($spine_y * $dbu - $grid_y) / $row_height)}]
set hub_x [expr {([lindex $column_x 0] + [lindex $column_x end]) / 2.0}]
set half [expr {$column_count / 2}]
set middle_west [expr {($half - 1) / 2}]
set middle_east [expr {$column_count - 1 - $middle_west}]
set spoke_length [expr {[lindex $column_x 1] - [lindex $column_x 0]}]
set stage_count [expr {max(1, round(($hub_x - $port_x) / 100.0))}]
puts [format "trunk: hub at x %.3f um, spine centre line y %.3f um, spoke %.1f um" $hub_x $spine_y $spoke_length]

# Rows of each part, counted from the spine's centre line. 20 rows are
# 5.4 um, about 84 M6 tracks.
set rows {trunk 0 tap 1 head -1 feed -2 gate_feed -3 arm 20 spoke 40 own_spoke -40 pass_chain 200 pass_split 60 \
  pass_leg 120 branch_first -5 early -7 branch -80}

# TRUNK
set net $clock_net
for {set index 1} {$index <= $stage_count} {incr index} {
  set next [add_clock_net clk_trunk_$index]
  add_fixed_buffer clk_trunk_buf_$index BUFx12f_ASAP7_75t_L \
    [expr {$port_x + ($hub_x - $port_x) * $index / $stage_count}] [dict get $rows trunk] $net $next
  set net $next
}
set hub_net $net

# ARMS, SPOKES AND TAPS
# Each arm is three repeated stages from the hub to its half-hub, and every
# spoke two stages of half a column pitch. The spoke of the half-hub's own
# column runs out toward the die's edge and back on the south side, so that
# it has the same length and stages as the others.
set spoke_ends {}
foreach side {west east} sign {-1 1} middle [list $middle_west $middle_east] {
  set middle_x [lindex $column_x $middle]
  set net $hub_net
  for {set index 0} {$index < 3} {incr index} {
    set x [expr {$index == 0 ? $hub_x + $sign * 0.6 : $hub_x + ($middle_x - $hub_x) * $index / 3.0}]
    set next [add_clock_net clk_arm_${side}_$index]
    add_fixed_buffer clk_arm_${side}_buf_$index BUFx12f_ASAP7_75t_L $x [dict get $rows arm] $net $next
    set net $next
  }
  set half_hub [add_clock_net clk_half_hub_$side]
  add_fixed_buffer clk_half_hub_buf_$side BUFx12f_ASAP7_75t_L $middle_x [dict get $rows arm] $net $half_hub

  set members [expr {$side eq "west" ? [lrange {0 1 2 3 4 5 6 7} 0 [expr {$half - 1}]] \
    : [lrange {0 1 2 3 4 5 6 7} $half [expr {$column_count - 1}]]}]
  set offset 0
  foreach column $members {
    set x [lindex $column_x $column]
    if {$column == $middle} {
      set row [dict get $rows own_spoke]
      set turn [expr {$middle_x + $sign * $spoke_length / 2.0}]
    } else {
      set row [expr {[dict get $rows spoke] + $offset}]
      incr offset
      set turn [expr {($middle_x + $x) / 2.0}]
    }
    set first [add_clock_net clk_spoke_${column}_0]
    add_fixed_buffer clk_spoke_buf_${column}_0 BUFx12f_ASAP7_75t_L $middle_x $row $half_hub $first
    set end [add_clock_net clk_spoke_end_$column]
    add_fixed_buffer clk_spoke_buf_${column}_1 BUFx12f_ASAP7_75t_L $turn $row $first $end
    dict set spoke_ends $column $end

    # One tap a tile: a tap shared by a column's two tiles gave 115 ps of TT
    # slew at their clock pins on placement estimates, one a tile 105 ps.
    set tap_row [dict get $rows tap]
    foreach iterm [lsort -command compare_pin_y [dict get $columns [lindex $column_keys $column]]] {
      set side [expr {$tap_row == [dict get $rows tap] ? "south" : "north"}]
      set tap [add_clock_net clk_tap_${column}_$side]
      add_fixed_buffer clk_tap_buf_${column}_$side BUFx12f_ASAP7_75t_L $x $tap_row $end $tap
      $iterm connect $tap
      incr tap_row
    }
  }
}

# REGISTER HEADS AND FEEDS
# The head of a column takes the spoke end to the column's feeds, one for its
# registers and one for its clock gates, whose trees the tree builder makes.
# The balance below puts the register branch's stages ahead of the head. A
# second head, the column's early head, feeds the groups whose own trees are
# so deep that they must skip the branch.
set tree_nets {}
set feeds {}
for {set column 0} {$column < $column_count} {incr column} {
  set x [lindex $column_x $column]
  set node [add_clock_net clk_column_node_$column]
  add_fixed_buffer clk_column_head_$column BUFx12f_ASAP7_75t_L $x [dict get $rows head] [dict get $spoke_ends $column] $node
  set early [odb::dbNet_create $block clk_column_early_node_$column]
  $early setSigType CLOCK
  add_fixed_buffer clk_column_early_$column BUFx12f_ASAP7_75t_L $x [dict get $rows early] [dict get $spoke_ends $column] $early
  if {![dict exists $column_sinks $column]} continue
  set feed_nets {}
  foreach iterm [dict get $column_sinks $column] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set kind gates
      set feed_name clk_gate_feed_$column
      set row [dict get $rows gate_feed]
    } else {
      set kind column
      set feed_name clk_column_feed_$column
      set row [dict get $rows feed]
    }
    if {![dict exists $feed_nets $kind]} {
      set net [odb::dbNet_create $block clk_${kind}_$column]
      $net setSigType CLOCK
      add_buffer $feed_name BUFx12f_ASAP7_75t_L $x [expr {($grid_y + ($spine_row + $row) * $row_height) / double($dbu)}] $node $net
      dict set feed_nets $kind $net
      lappend tree_nets [$net getName]
      dict set feeds $column $kind [$block findInst $feed_name]
    }
    $iterm connect [dict get $feed_nets $kind]
  }
}

# PASS-THROUGH BRANCH
# The pass-through registers take their delay at the hub, where both stages
# share it, and then part into two mirrored legs of repeated stages to the
# two fences. Each leg ends beside its fence, since a fence admits only its
# own cells.
set fence_west 0.0
set fence_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$region getName] eq "fence_u_pass_west"} {
      set fence_west [expr {max($fence_west, [$box xMax] / double($dbu))}]
    } elseif {[$region getName] eq "fence_u_pass_east"} {
      set fence_east [expr {min($fence_east, [$box xMin] / double($dbu))}]
    }
  }
}
set leg_length [expr {min($hub_x - $fence_west, $fence_east - $hub_x) - 3.0}]
set leg_stages [expr {max(1, round($leg_length / 100.0))}]
puts [format "trunk: pass-through legs of %.1f um in %d stages" $leg_length $leg_stages]
set split [add_clock_net clk_pass_split]
add_fixed_buffer clk_pass_split_buf BUFx12f_ASAP7_75t_L $hub_x [dict get $rows pass_split] $hub_net $split
set pass_heads {}
foreach side {west east} sign {-1 1} {
  set net $split
  for {set index 0} {$index <= $leg_stages} {incr index} {
    set x [expr {$index == 0 ? $hub_x + $sign * 0.6 : $hub_x + $sign * $leg_length * $index / $leg_stages}]
    if {$index == $leg_stages} {
      set next [odb::dbNet_create $block clk_pass_$side]
      $next setSigType CLOCK
    } else {
      set next [add_clock_net clk_pass_${side}_$index]
    }
    set buffer [add_fixed_buffer clk_pass_${side}_buf_$index BUFx12f_ASAP7_75t_L $x [dict get $rows pass_leg] $net $next]
    if {$index == 0} {
      dict set pass_heads u_pass_$side [list $buffer A]
    }
    set net $next
  }
  foreach iterm [dict get $pass_sinks $side] {
    $iterm connect $net
  }
  lappend tree_nets clk_pass_$side
}
detailed_placement

# REGISTER TREES
# Each feed net and every gated net below it gets a tree of its own.
# csr_clk keeps the builder's tree from its port.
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
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_SL -buf_list $tree_buffers \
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
    set leaf_net [odb::dbNet_create $block ${name}_leaf_$leaf]
    $leaf_net setSigType CLOCK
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

# LONG CLOCK NETS
# The routed top of run r48 had 3 clock pins over the 60 ps limit at TT, the
# worst 67.1 ps on a leaf net of 16 registers below a dispatch stage's gate.
# In its tree stage the placement estimate read those nets at 93.0 to
# 126.1 ps at SS, and it read 60.6 ps or more on every net whose routed pins
# exceeded 40.6 ps at TT. The builder also hangs registers and leaf buffers
# on nets that spread over up to 180 um of the spine (191.3 ps at TT, in a
# tree stage on r48's placed top). So each clock net driven by a placed
# buffer outside the trunk (not named clk_*) whose loads read over 60 ps at
# SS here gets a copy of its buffer on the same input net, which takes the
# half of the loads across the longer side of their box that lies away from
# the buffer, at that half's centroid. The original stays where it is. Both
# halves stay one stage below the input net, so the balance below measures
# them as before; one round is made, since a copy adds a load to the net
# above. The first form took only the builder's buffers (clkbuf_*), and a
# copy of a column's gate feed (clone_1_clk_gate_feed_4, 6 gates over
# 106 um) read 70.9 ps at TT after routing (run r49).
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# {net driver loads slew} of each such net over the limit.
proc long_clock_nets {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    if {[string match clk_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[$driver getPlacementStatus] ne "PLACED"} continue
    set slew [net_slew $net]
    if {$slew > $limit} {
      lappend found [list $net $driver $loads $slew]
    }
  }
  return $found
}

set slew_limit 60.0
set long_nets [long_clock_nets $slew_limit]
puts [format "trunk: %d clock nets over %.0f ps at SS" [llength $long_nets] $slew_limit]
set copy 0
foreach long $long_nets {
  lassign $long net driver loads slew
  set keyed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend keyed [list $x $y $iterm]
  }
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index $axis $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low [lrange $keyed 0 [expr {$half - 1}]]
  set high [lrange $keyed $half end]
  lassign [$driver getLocation] driver_x driver_y
  set driver_at [lindex [list $driver_x $driver_y] $axis]
  set split_at [lindex [lindex $high 0] $axis]
  set moved [expr {$driver_at < $split_at ? $high : $low}]
  set sum_x 0
  set sum_y 0
  foreach item $moved {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set new_net [odb::dbNet_create $block clkbuf_copy_net_$copy]
  $new_net setSigType CLOCK
  foreach item $moved {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $new_net
  }
  add_buffer clkbuf_copy_$copy [[$driver getMaster] getName] [expr {$sum_x / [llength $moved] / double($dbu)}] \
    [expr {$sum_y / [llength $moved] / double($dbu)}] [[$driver findITerm A] getNet] $new_net
  puts [format "trunk: %s (%.1f ps, %d loads) gives %d loads to clkbuf_copy_%d" [$net getName] $slew \
    [llength $keyed] [llength $moved] $copy]
  incr copy
}
detailed_placement
estimate_parasitics -placement
set left [long_clock_nets $slew_limit]
puts [format "trunk: after the copies, %d clock nets over %.0f ps at SS%s" [llength $left] $slew_limit \
  [join [lmap item $left {format ", %s %.1f ps" [[lindex $item 0] getName] [lindex $item 3]}] ""]]

write_db $out_dir/5_cts_tree.odb

# BALANCE
# Each column's tile registers arrive at its tile clock pins plus the tile's
# own insertion delay, at each corner. The column's register groups are
# brought to that arrival at SS and at FF, first the column as a whole by
# repeated M6 stages and cells ahead of its head, then each group by cells
# ahead of its feed or gate. Wire stages scale from SS to FF about as the
# tile side does and cells less, so a mix of the two and of cell sizes can
# meet both corners. The pass-through stages are brought to the mean of the
# columns' arrivals by stages and cells ahead of the split, which both share,
# and each leg is trimmed by cells.
set balance_corners {slow fast}
set insertion {}
foreach corner $balance_corners {
  dict set insertion $corner [spread_tile_insertion $corner]
}
puts [format "trunk: tile insertion delay %.1f ps at SS, %.1f ps at FF" [dict get $insertion slow] [dict get $insertion fast]]

# Delay cells and their delay at {SS FF} in ps, updated from the cells
# placed in each round.
set cell_delays {BUFx2_ASAP7_75t_L {23.1 13.0} BUFx4_ASAP7_75t_L {27.2 16.1} BUFx2_ASAP7_75t_SL {16.7 10.0}
  BUFx4_ASAP7_75t_SL {25.9 16.5}}

# {group {ss ff}} for groups of {group iterms}.
proc balance_means {groups} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict set times [[[sta::sta_to_db_pin $pin] getInst] getName] \
      [list [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
  }
  set result {}
  dict for {group iterms} $groups {
    set slow 0.0
    set fast 0.0
    foreach iterm $iterms {
      lassign [dict get $times [[$iterm getInst] getName]] ss ff
      set slow [expr {$slow + $ss}]
      set fast [expr {$fast + $ff}]
    }
    dict set result $group [list [expr {$slow / [llength $iterms]}] [expr {$fast / [llength $iterms]}]]
  }
  return $result
}

proc pin_times {name} {
  set times [spread_pin_arrival [get_pins $name]]
  return [list [dict get $times slow] [dict get $times fast]]
}

# The cells (and, with wire {ss ff}, the even number of wire stages up to
# four) whose sum comes nearest {gap_ss gap_ff}, the worse corner counting.
proc choose_delay {gap_ss gap_ff {wire {}}} {
  global cell_delays
  set masters [dict keys $cell_delays]
  set best {}
  set best_cost [expr {max(abs($gap_ss), abs($gap_ff))}]
  set stage_choices [expr {$wire eq "" ? {0} : {0 2 4}}]
  foreach stages $stage_choices {
    set base_ss [expr {$stages ? $stages * [lindex $wire 0] : 0.0}]
    set base_ff [expr {$stages ? $stages * [lindex $wire 1] : 0.0}]
    foreach a {0 1 2 3 4 5 6} {
      foreach b {0 1 2 3} {
        foreach c {0 1 2 3 4 5 6} {
          foreach d {0 1 2 3} {
            if {$a + $b + $c + $d > 8} continue
            set counts [list $a $b $c $d]
            set ss $base_ss
            set ff $base_ff
            foreach master $masters count $counts {
              set ss [expr {$ss + $count * [lindex [dict get $cell_delays $master] 0]}]
              set ff [expr {$ff + $count * [lindex [dict get $cell_delays $master] 1]}]
            }
            set cost [expr {max(abs($gap_ss - $ss), abs($gap_ff - $ff)) + 0.2 * ($a + $b + $c + $d + $stages)}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $stages $counts]
            }
          }
        }
      }
    }
  }
  if {$best eq ""} {
    return {0 {0 0 0 0}}
  }
  return $best
}

# Puts count cells of each master ahead of {inst pin}; returns the new head.
proc add_cells {head counts prefix} {
  global cell_delays balance_cells
  lassign $head inst pin_name
  foreach master [dict keys $cell_delays] count $counts {
    for {set index 0} {$index < $count} {incr index} {
      set buffer [delay_ahead $inst $pin_name $master]
      lappend balance_cells $buffer
      set inst $buffer
      set pin_name A
    }
  }
  return [list $inst $pin_name]
}

# Puts an even number of repeated stages ahead of {inst A}, folded between x
# and x + direction × 100 um, and returns the new head. The first stage sits
# on first_row, the others on the rows from row down.
proc add_stages {head stages x direction first_row row prefix} {
  lassign $head inst pin_name
  for {set index $stages} {$index >= 1} {incr index -1} {
    set input [$inst findITerm $pin_name]
    set net [$input getNet]
    set between [add_clock_net ${prefix}_$index]
    $input disconnect
    $input connect $between
    set stage_x [expr {$index % 2 ? $x : $x + $direction * 100.0}]
    set stage_row [expr {$index == 1 ? $first_row : $row - 20 * ($index - 2)}]
    set inst [add_fixed_buffer ${prefix}_buf_$index BUFx12f_ASAP7_75t_L $stage_x $stage_row $net $between]
    set pin_name A
  }
  return [list $inst $pin_name]
}

# delay_ahead numbers its buffers from 1 on every call of the balance, so
# they are renamed after each round.
proc rename_delay_buffers {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_balance_buf_([0-9]+)$} [$inst getName] -> index]} {
      [[$inst findITerm Y] getNet] rename ${prefix}_$index
      $inst rename ${prefix}_buf_$index
    }
  }
}

# The tap wire to a tile clock pin, as the Elmore delay of its length on the
# clock wire's resistance and capacitance into the pin's capacitance from the
# tile's view. The placement estimate gave this 80 um wire 33 ps at both
# corners and global routing 15.7 ps, and the Elmore figure is 15.6 ps, so the
# targets count the wire from its length.
set channel [open [file dirname $::env(TILE_LATENCY_FILE)]/rtu_tile_slow.lib]
set tile_view [read $channel]
close $channel
if {![regexp {pin\("clk"\)\s*\{[^\}]*?capacitance\s*:\s*([0-9.]+)} $tile_view -> tile_pin_cap]} {
  error "trunk: no capacitance of the tile's clk pin in its slow view"
}
puts [format "trunk: tile clock pin %.2f fF" $tile_pin_cap]
proc tap_of {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  error "trunk: no tap drives [[$iterm getInst] getName]"
}
proc tap_wire_delay {tap iterm} {
  global tile_pin_cap dbu
  lassign [pin_centre [$tap findITerm Y]] x0 y0
  lassign [pin_centre $iterm] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set scene [sta::cmd_scene]
  set resistance [expr {[::est::wire_clk_resistance $scene] * 1e-6 * $length}]
  set capacitance [expr {[::est::wire_clk_capacitance $scene] * 1e-6 * $length}]
  return [expr {$resistance * ($capacitance / 2.0 + $tile_pin_cap * 1e-15) * 1e12}]
}

# Groups of registers and the head ahead of which each group's cells go.
set groups {}
set heads {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set name [[$iterm getInst] getName]
  if {[regexp {^u_pass_(west|east)\.} $name -> side]} {
    dict lappend groups u_pass_$side $iterm
    continue
  }
  set group [spread_group_of $iterm]
  if {$group in {other csr_clk}} continue
  set column [spread_column_of $iterm]
  if {$column eq ""} continue
  dict lappend groups $group $iterm
  if {![dict exists $heads $group]} {
    if {[regexp {^clk_(column|gates)_([0-9]+)$} $group -> kind]} {
      dict set heads $group [list [dict get $feeds $column [expr {$kind eq "column" ? "column" : "gates"}]] A]
    } else {
      dict set heads $group [list [$block findInst $group] CLK]
    }
    dict set group_columns $group $column
  }
}
dict for {group head} $pass_heads {
  dict set heads $group $head
}
puts "trunk: [dict size $groups] register groups"

# Wire stage delay at {SS FF}: the second stage of spoke 0.
sta::worst_slack_cmd max
lassign [pin_times clk_spoke_buf_0_1/A] spoke_ss spoke_ff
lassign [pin_times clk_tap_buf_0_south/A] end_ss end_ff
set wire_stage [list [expr {$end_ss - $spoke_ss}] [expr {$end_ff - $spoke_ff}]]
puts [format "trunk: one repeated M6 stage %.1f ps at SS, %.1f ps at FF" {*}$wire_stage]

set column_heads {}
for {set column 0} {$column < $column_count} {incr column} {
  dict set column_heads $column [list [$block findInst clk_column_head_$column] A]
}
set pass_head [list [$block findInst clk_pass_split_buf] A]
set balance_cells {}
for {set round 0} {$round < 6} {incr round} {
  sta::worst_slack_cmd max
  set means [balance_means $groups]

  # Targets: each column's tile registers, and their mean for the pass-through.
  set targets {}
  set sum_ss 0.0
  set sum_ff 0.0
  for {set column 0} {$column < $column_count} {incr column} {
    set pins [dict get $columns [lindex $column_keys $column]]
    set tile_ss 0.0
    set tile_ff 0.0
    foreach iterm $pins {
      set tap [tap_of $iterm]
      lassign [pin_times [$tap getName]/Y] ss ff
      set wire [tap_wire_delay $tap $iterm]
      set tile_ss [expr {$tile_ss + ($ss + $wire) / [llength $pins]}]
      set tile_ff [expr {$tile_ff + ($ff + $wire) / [llength $pins]}]
    }
    dict set targets $column [list [expr {$tile_ss + [dict get $insertion slow]}] [expr {$tile_ff + [dict get $insertion fast]}]]
    set sum_ss [expr {$sum_ss + $tile_ss + [dict get $insertion slow]}]
    set sum_ff [expr {$sum_ff + $tile_ff + [dict get $insertion fast]}]
  }
  dict set targets pass [list [expr {$sum_ss / $column_count}] [expr {$sum_ff / $column_count}]]

  # The cells placed so far give the delay table.
  if {[llength $balance_cells] > 0} {
    set observed {}
    foreach buffer $balance_cells {
      if {[catch {
        lassign [pin_times [$buffer getName]/A] in_ss in_ff
        lassign [pin_times [$buffer getName]/Y] out_ss out_ff
      }]} continue
      dict lappend observed [[$buffer getMaster] getName] [list [expr {$out_ss - $in_ss}] [expr {$out_ff - $in_ff}]]
    }
    dict for {master values} $observed {
      set ss [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
      set ff [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / [llength $values]}]
      dict set cell_delays $master [list $ss $ff]
    }
    puts "trunk: delay cells at {SS FF} ps: [dict map {master value} $cell_delays {lmap time $value {format %.1f $time}}]"
  }

  # Gaps of every group to its target.
  set gaps {}
  set worst 0.0
  dict for {group mean} $means {
    set target [dict get $targets [expr {[string match u_pass_* $group] ? "pass" : [dict get $group_columns $group]}]]
    set gap [list [expr {[lindex $target 0] - [lindex $mean 0]}] [expr {[lindex $target 1] - [lindex $mean 1]}]]
    dict set gaps $group $gap
    set worst [expr {max($worst, abs([lindex $gap 0]), abs([lindex $gap 1]))}]
  }
  puts [format "trunk: balance round %d, worst group %.1f ps from its target" $round $worst]
  set tolerance 4.0
  if {$round > 0} {
    dict for {group gap} $gaps {
      if {max(abs([lindex $gap 0]), abs([lindex $gap 1])) > $tolerance} {
        puts [format "trunk:   %s %+.1f ps at SS, %+.1f at FF to its target" $group {*}$gap]
      }
    }
  }
  if {$worst <= $tolerance} break

  # Whole columns and the pass-through's shared part, in the first round.
  if {$round == 0} {
    for {set column 0} {$column < $column_count} {incr column} {
      # The latest group within 45 ps of the column's median sets the
      # column's delay, 4 ps short so that the rounds after can pad up to the
      # target. Earlier groups are padded, and later ones move to the early
      # head and are padded from there.
      set members {}
      dict for {group gap} $gaps {
        if {![string match u_pass_* $group] && [dict get $group_columns $group] == $column} {
          dict set members $group $gap
        }
      }
      if {[dict size $members] == 0} continue
      set sorted [lsort -real [lmap gap [dict values $members] {lindex $gap 0}]]
      set median [lindex $sorted [expr {[llength $sorted] / 2}]]
      set late_ss 1e9
      set late_ff 1e9
      set skipping {}
      dict for {group gap} $members {
        if {[lindex $gap 0] < $median - 45.0} {
          lappend skipping $group
          continue
        }
        set late_ss [expr {min($late_ss, [lindex $gap 0] - 4.0)}]
        set late_ff [expr {min($late_ff, [lindex $gap 1] - 4.0)}]
      }
      foreach group $skipping {
        lassign [dict get $heads $group] inst pin_name
        set input [$inst findITerm $pin_name]
        $input disconnect
        $input connect [$block findNet clk_column_early_node_$column]
        puts [format "trunk: group %s (%.1f ps after the median) moves to column %d's early head" $group \
          [expr {$median - [lindex [dict get $members $group] 0]}] $column]
      }
      lassign [choose_delay $late_ss $late_ff $wire_stage] stages counts
      puts [format "trunk: column %d needs %.1f ps at SS and %.1f at FF: %d stages, cells %s" $column $late_ss \
        $late_ff $stages $counts]
      set head [dict get $column_heads $column]
      set head [add_cells $head $counts clk_branch_$column]
      set direction [expr {$column < $half ? ($column == 0 ? 1 : -1) : ($column == $column_count - 1 ? -1 : 1)}]
      set head [add_stages $head $stages [lindex $column_x $column] $direction [dict get $rows branch_first] \
        [expr {[dict get $rows branch] - 60 * ($column % 2)}] clk_branch_$column]
      dict set column_heads $column $head
    }
    set late_ss [expr {min([lindex [dict get $gaps u_pass_west] 0], [lindex [dict get $gaps u_pass_east] 0]) - 4.0}]
    set late_ff [expr {min([lindex [dict get $gaps u_pass_west] 1], [lindex [dict get $gaps u_pass_east] 1]) - 4.0}]
    lassign [choose_delay $late_ss $late_ff $wire_stage] stages counts
    puts [format "trunk: pass-through needs %.1f ps at SS and %.1f at FF: %d stages, cells %s" $late_ss $late_ff \
      $stages $counts]
    set pass_head [add_cells $pass_head $counts clk_pass_shared]
    set pass_head [add_stages $pass_head $stages $hub_x 1 [dict get $rows pass_chain] [dict get $rows pass_chain] \
      clk_pass_shared]
    rename_delay_buffers clk_trim_0
    # The groups moved to an early head can be far from it, and the repair
    # of their long wires must come before the rounds that measure them.
    estimate_parasitics -placement
    repair_clock_nets
    detailed_placement
    estimate_parasitics -placement
    continue
  }

  # Each group by cells ahead of its own head.
  set placed 0
  dict for {group gap} $gaps {
    if {max(abs([lindex $gap 0]), abs([lindex $gap 1])) <= $tolerance} continue
    lassign [choose_delay {*}$gap] stages counts
    if {[tcl::mathop::+ {*}$counts] == 0} continue
    dict set heads $group [add_cells [dict get $heads $group] $counts clk_trim]
    incr placed [tcl::mathop::+ {*}$counts]
  }
  rename_delay_buffers clk_trim_$round
  puts "trunk: round $round placed $placed cells"
  if {$placed == 0} break
  detailed_placement
  estimate_parasitics -placement
}
puts "trunk: [llength $balance_cells] delay cells in the balance"

# FAR SINKS
# The builder hung u_hit_collector.g_column[2].g_next.u_merge.tile_ack[0] on a
# leaf net, and after the clock net repair it lay 128 um from its driver, a
# BUFx16f. After routing its clock pin read 63.3 ps at TT against the limit of
# 60, all of it in the leaf wire, with 16.9 ps at the driver (run r34). The
# register clock pins 75 to 93 um from their drivers read at most 53.1 ps. So
# each register clock pin more than 100 um from its net's driver gets a BUFx4
# halfway along, which halves each wire and quarters its RC. A repeater put in
# by the ECO on the routed top met the slew there, but the ECO's reroute of
# the leaf net took another register on it from 16.4 to 29.6 ps of wire delay
# and its hold to -9.6 ps (run r37), so the repeater comes here, ahead of the
# repair and of routing. It comes after the balance: ahead of it, the one
# register's 97 ps moved its column's mean, and the pass-through legs, which
# are trimmed to the columns' mean, launched 9.3 ps after capture against
# 3.0 (the tree stage on r35's placed top). insert_buffer keeps the session's
# estimates: a repeater made in the database stopped the stage (EST-0104).
set far_limit [expr {100.0 * $dbu}]
set far_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_limit} {
      lappend far_pins [list [$net getName] [$iterm getInst] [[$iterm getMTerm] getName] \
        [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}] [expr {$distance / double($dbu)}]]
    }
  }
}
foreach far $far_pins {
  lassign $far net_name inst pin_name x y distance
  set pin [get_pins -quiet [$inst getName]/$pin_name]
  if {[llength $pin] != 1} {
    error "trunk: no single pin [$inst getName]/$pin_name"
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pin -location [list $x $y] \
    -buffer_name clk_far_buf -net_name clk_far
  set far_net [[$inst findITerm $pin_name] getNet]
  if {[$far_net getName] eq $net_name} {
    error "trunk: [$inst getName]/$pin_name is still on $net_name"
  }
  $far_net setSigType CLOCK
  puts [format "trunk: a repeater at %.1f %.1f um for %s/%s, %.1f um from the driver of %s" $x $y \
    [$inst getName] $pin_name $distance $net_name]
}
puts "trunk: [llength $far_pins] register clock pins over 100 um from their drivers get a repeater"

# The trunk's cells and nets keep their sizes and wires in every later repair.
# Their supplies are connected first, since a global connection skips a cell
# that may not be touched.
global_connect
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match clk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
