# CHANNELS BETWEEN TILES
# The top's logic belongs in the spine and in the margins at the ends of the
# rows. Left free, legalization put 53 placement repair buffers into the
# channel rows next to the spine's edge, and global route's repair 2 more
# (run r40, whose routed top has 55). Placement blockages over the channels'
# free row sites keep every legalization out of them. They are made at the
# placement stage's first legalization, after global placement, since over the
# channels during global placement they made it diverge (GPL-0305, run r25).
# They leave out the fixed edge cells of each row piece, since blockages over
# those stopped legalization (DPL-0033, run r25). The filler placer keeps out
# of blockages as well, so the ECO stage takes them away just before its fill,
# after its own legalization (flow/channel_fill.tcl).

# Returns the channels as {x_low y_low x_high y_high} in database units:
# the gaps between neighbouring tiles of one row, over the tiles' height.
proc channel_areas {block} {
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set rows {north {} south {}}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set side [expr {[$box yMin] > $middle ? "north" : "south"}]
    dict lappend rows $side [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set areas {}
  dict for {side tiles} $rows {
    set tiles [lsort -integer -index 0 $tiles]
    for {set i 0} {$i + 1 < [llength $tiles]} {incr i} {
      lassign [lindex $tiles $i] left_low left_high y_low y_high
      set right_low [lindex $tiles [expr {$i + 1}] 0]
      lappend areas [list $left_high $y_low $right_low $y_high]
    }
  }
  return $areas
}

proc make_channel_blockages {} {
  set block [ord::get_db_block]
  if {[llength [$block getBlockages]] > 0} {
    error "channels: the database already has placement blockages"
  }
  set areas [channel_areas $block]
  if {[llength $areas] == 0} {
    error "channels: no channel between tiles"
  }
  # Fixed cells (taps and row-end caps), by the bottom of their row.
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set pieces 0
  set made 0
  foreach area $areas {
    lassign $area x_low y_low x_high y_high
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
      if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
      incr pieces
      set start [expr {max($x_low, [$box xMin])}]
      set end [expr {min($x_high, [$box xMax])}]
      set taken {}
      if {[dict exists $fixed [$box yMin]]} {
        foreach span [dict get $fixed [$box yMin]] {
          if {[lindex $span 1] > $start && [lindex $span 0] < $end} {
            lappend taken $span
          }
        }
      }
      set cursor $start
      foreach span [lsort -integer -index 0 $taken] {
        lassign $span span_low span_high
        if {$span_low > $cursor} {
          odb::dbBlockage_create $block $cursor [$box yMin] $span_low [$box yMax]
          incr made
        }
        set cursor [expr {max($cursor, $span_high)}]
      }
      if {$cursor < $end} {
        odb::dbBlockage_create $block $cursor [$box yMin] $end [$box yMax]
        incr made
      }
    }
  }
  if {$pieces == 0} {
    error "channels: no row piece in the [llength $areas] channels"
  }
  puts "channels: $made placement blockages over $pieces row pieces in [llength $areas] channels"
}

proc remove_channel_blockages {} {
  set block [ord::get_db_block]
  set removed 0
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
  puts "channels: $removed placement blockages removed"
}
