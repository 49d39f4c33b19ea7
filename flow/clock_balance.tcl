# The group of a register's clock pin: the clock gate above it, the column
# feed net (clk_column_N) it hangs from, "none" for a register on the clock
# port's own tree, or "other" for another clock or anything else.
proc clock_group_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    return other
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[regexp {^clk_column_[0-9]+$} [$net getName]]} {
      return [$net getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [expr {[$net getName] eq "clk" ? "none" : "other"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    # Anything but a buffer or an inverter ends the walk, and its registers
    # stay out of the balance.
    if {![regexp {^(BUF|INV)} $master]} {
      return other
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "clock balance: [$inst getName] has no input net"
    }
  }
  error "clock balance: no root within 64 stages of [[$iterm getInst] getName]"
}

proc slow_arrival {pin} {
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

# Puts a delay buffer ahead of the given input pin of inst and returns it.
proc delay_ahead {inst pin_name master} {
  global delay_count
  set block [ord::get_db_block]
  incr delay_count
  set input [$inst findITerm $pin_name]
  set net [$input getNet]
  set between [odb::dbNet_create $block clk_balance_$delay_count]
  $between setSigType CLOCK
  $input disconnect
  $input connect $between
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_balance_buf_$delay_count]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $between
  return $buffer
}

# groups: {name {pins}}; heads: {name {inst pin}}; offsets: {name ps}, added to
# a group's mean slow arrival. Every group whose mean lies more than 10 ps
# before the latest gets delay buffers ahead of its head in each round.
proc balance_groups {groups heads offsets rounds} {
  global delay_count
  if {![info exists delay_count]} {
    set delay_count 0
  }
  set first $delay_count
  for {set round 0} {$round < $rounds} {incr round} {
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
    # The target is fixed in the first round: the latest group within 350 ps
    # of the median. A group later than that is reported and left for timing
    # repair, so that one outlier does not delay every other group.
    set sorted [lsort -real [dict values $means]]
    if {$round == 0} {
      set median [lindex $sorted [expr {[llength $sorted] / 2}]]
      set latest [tcl::mathfunc::max {*}[lmap mean $sorted {expr {$mean <= $median + 350.0 ? $mean : $median}}]]
      set left_out {}
      dict for {group mean} $means {
        if {$mean > $latest} {
          lappend left_out $group
          puts [format "clock balance: group %s at %.1f ps is left out, %.1f after the median" $group $mean [expr {$mean - $median}]]
        }
      }
    }
    set earliest [lindex $sorted 0]
    set early {}
    dict for {group mean} $means {
      if {$latest - $mean > 10.0} {
        lappend early $group
      }
    }
    puts [format "clock balance round %d: group means from %.1f ps, target %.1f ps, %d groups early" $round $earliest $latest [llength $early]]
    if {[llength $early] == 0} {
      break
    }
    # Up to four BUFx4 a round, one for each 30 ps of the gap, and a BUFx2
    # for the last 20 ps.
    foreach group $early {
      set gap [expr {$latest - [dict get $means $group]}]
      set count [expr {min(4, max(1, int($gap / 30.0)))}]
      set master [expr {$gap < 20.0 ? "BUFx2_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      for {set index 0} {$index < $count} {incr index} {
        lassign [dict get $heads $group] inst pin_name
        dict set heads $group [list [delay_ahead $inst $pin_name $master] A]
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock balance: [expr {$delay_count - $first}] delay buffers"
  # The spread counts the late side too, left-out groups apart.
  set last $earliest
  dict for {group mean} $means {
    if {$group ni $left_out} {
      set last [expr {max($last, $mean)}]
    }
  }
  return [expr {max($latest, $last) - $earliest}]
}
