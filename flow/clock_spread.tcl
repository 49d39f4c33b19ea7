# Arrivals of clk midway between early and late, as sign-off's mean counts
# them, and the spread targets of the top's clock (plan, Clocking, Targets).
# Sourced by the tree and global route stages and by scripts/clock_spread.tcl.

# Tile insertion delay at a corner, from the tile's timing-view session.
proc spread_tile_insertion {corner} {
  set file [string map [list _slow.txt _$corner.txt] $::env(TILE_LATENCY_FILE)]
  if {![file readable $file]} {
    error "clock spread: no tile insertion delay for $corner ($file)"
  }
  set channel [open $file]
  set value [string trim [read $channel]]
  close $channel
  if {![string is double -strict $value] || $value <= 0.0} {
    error "clock spread: unparsed tile insertion delay '$value' in $file"
  }
  return $value
}

# {corner ps} of clk at a pin.
proc spread_pin_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk]} {
    error "clock spread: clk does not reach [get_full_name $pin]"
  }
  return [dict map {corner time} [dict get $found clk] {sta::time_sta_ui $time}]
}

# The group of a register: the clock gate above it, or else the net below the
# first buffer of our own tree (named clk_*) above it.
proc spread_group_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    if {[string match clk_* [$driver getName]]} {
      return [$net getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return other
    }
    set net [$input getNet]
  }
  return other
}

# The tile column above a pin: the index of the first column head (named
# clk_column_head_N or clk_column_early_N) on the way up to the port, or ""
# for none.
proc spread_column_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clk_column_(?:head|early)_([0-9]+)$} [$driver getName] -> column]} {
      return $column
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Measures and checks every target at the given corners. Returns the list of
# misses. tile_limit is the tile clock pins' spread allowed.
proc clock_spread_check {corners tile_limit} {
  set block [ord::get_db_block]
  set failures {}
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means] == 0} {
    error "clock spread: clk has no propagated arrivals"
  }

  # REGISTERS AND GROUPS
  set groups {}
  set arrival {}
  set pass {west {} east {}}
  foreach pin [dict keys $pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set times [dict map {corner time} [dict get $pins $pin] {sta::time_sta_ui $time}]
    dict set arrival [$inst getName] $times
    if {[regexp {^u_pass_(west|east)\.[a-z_]+\\?\[([0-9]+)\\?\]} [$inst getName] -> side bit]} {
      dict set pass $side $bit $times
      set group u_pass_$side
    } else {
      set group [spread_group_of $iterm]
    }
    dict lappend groups $group $iterm
  }
  foreach side {west east} {
    if {[dict size [dict get $pass $side]] != 576} {
      error "clock spread: [dict size [dict get $pass $side]] registers of u_pass_$side found, 576 expected"
    }
  }

  # TILE CLOCK PINS
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set box [$iterm getBBox]
    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
  }
  set column_keys [lsort -integer [dict keys $columns]]

  foreach corner $corners {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set insertion [spread_tile_insertion $corner]
    puts [format "clock spread %s: mean of the top's registers %.1f ps, tile insertion delay %.1f ps" $corner $mean $insertion]

    set tile_times {}
    set column_tiles {}
    foreach key $column_keys {
      set column [lsearch $column_keys $key]
      set sum 0.0
      foreach iterm [dict get $columns $key] {
        set time [dict get [spread_pin_arrival [get_pins [[$iterm getInst] getName]/clk]] $corner]
        lappend tile_times $time
        set sum [expr {$sum + $time}]
      }
      dict set column_tiles $column [expr {$sum / [llength [dict get $columns $key]] + $insertion}]
    }
    set tile_spread [expr {[tcl::mathfunc::max {*}$tile_times] - [tcl::mathfunc::min {*}$tile_times]}]
    puts [format "clock spread %s: tile clock pins %.1f to %.1f ps, %.1f apart (limit %.1f)" $corner \
      [tcl::mathfunc::min {*}$tile_times] [tcl::mathfunc::max {*}$tile_times] $tile_spread $tile_limit]
    puts [format "FIGURE clock_tile_pin_spread_%s_ps %.1f" $corner $tile_spread]
    if {$tile_spread > $tile_limit} {
      lappend failures [format "tile clock pins %.1f ps apart at %s" $tile_spread $corner]
    }

    # POINTS OF THE TRUNK
    set points {}
    foreach {label pattern} {hub clk_arm_west_buf_0/A half-hubs clk_half_hub_buf_*/Y "spoke ends" clk_tap_buf_*/A
        "pass-through split" clk_pass_split_buf/Y "pass-through legs" clk_pass_*_buf_0/A} {
      set times {}
      foreach pin [get_pins -quiet $pattern] {
        lappend times [dict get [spread_pin_arrival $pin] $corner]
      }
      if {[llength $times] > 0} {
        lappend points [format "%s %.1f to %.1f" $label [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
      }
    }
    if {[llength $points] > 0} {
      puts "clock spread $corner: [join $points {, }] ps"
    }

    # GROUPS AGAINST THE MEAN AND THEIR COLUMNS
    set worst_group 0.0
    set worst_name ""
    set column_sums {}
    dict for {group iterms} $groups {
      set sum 0.0
      foreach iterm $iterms {
        set sum [expr {$sum + [dict get $arrival [[$iterm getInst] getName] $corner]}]
      }
      set group_mean [expr {$sum / [llength $iterms]}]
      if {abs($group_mean - $mean) > abs($worst_group)} {
        set worst_group [expr {$group_mean - $mean}]
        set worst_name $group
      }
      if {![string match u_pass_* $group]} {
        set column [spread_column_of [lindex $iterms 0]]
        if {$column ne ""} {
          dict lappend column_sums $column [list $sum [llength $iterms]]
        }
      }
    }
    puts [format "clock spread %s: %d register groups, worst %.1f ps from the mean (%s)" $corner \
      [dict size $groups] $worst_group $worst_name]
    puts [format "FIGURE clock_group_offset_%s_ps %.1f" $corner $worst_group]
    if {abs($worst_group) > 10.0} {
      lappend failures [format "group %s %.1f ps from the mean at %s" $worst_name $worst_group $corner]
    }
    set worst_column 0.0
    dict for {column tile_time} $column_tiles {
      if {![dict exists $column_sums $column]} {
        puts "clock spread $corner: column $column has no registers of its own"
        continue
      }
      set sum 0.0
      set count 0
      foreach item [dict get $column_sums $column] {
        set sum [expr {$sum + [lindex $item 0]}]
        incr count [lindex $item 1]
      }
      set offset [expr {$tile_time - $sum / $count}]
      puts [format "clock spread %s: column %d tile registers %.1f ps, %.1f from its %d registers" $corner \
        $column $tile_time $offset $count]
      if {abs($offset) > abs($worst_column)} {
        set worst_column $offset
      }
      if {abs($offset) > 10.0} {
        lappend failures [format "column %d tile registers %.1f ps off its registers at %s" $column $offset $corner]
      }
    }
    puts [format "FIGURE clock_column_offset_%s_ps %.1f" $corner $worst_column]

    # PASS-THROUGH
    # Every register within 5 ps of its group's mean, and the worst bit's
    # launch (west) after its capture (east) by at most 15 ps.
    foreach side {west east} {
      set times [lmap {bit corners} [dict get $pass $side] {dict get $corners $corner}]
      set side_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [expr {[tcl::mathfunc::min {*}$times] - $side_mean}]
      set high [expr {[tcl::mathfunc::max {*}$times] - $side_mean}]
      puts [format "clock spread %s: u_pass_%s mean %.1f ps (%.1f from the mean), registers %.1f to +%.1f" \
        $corner $side $side_mean [expr {$side_mean - $mean}] $low $high]
      puts [format "FIGURE clock_pass_%s_register_spread_%s_ps %.1f" $side $corner [expr {max(-$low, $high)}]]
      if {max(-$low, $high) > 5.0} {
        lappend failures [format "u_pass_%s register %.1f ps from its group's mean at %s" $side \
          [expr {max(-$low, $high)}] $corner]
      }
    }
    set worst_pair -1e9
    set worst_bit ""
    dict for {bit corners} [dict get $pass west] {
      set skew [expr {[dict get $corners $corner] - [dict get $pass east $bit $corner]}]
      if {$skew > $worst_pair} {
        set worst_pair $skew
        set worst_bit $bit
      }
    }
    puts [format "clock spread %s: pass-through worst pair bit %s, launch %.1f ps after capture (limit 15)" \
      $corner $worst_bit $worst_pair]
    puts [format "FIGURE clock_pass_pair_%s_ps %.1f" $corner $worst_pair]
    if {$worst_pair > 15.0} {
      lappend failures [format "pass-through bit %s launches %.1f ps after its capture at %s" $worst_bit \
        $worst_pair $corner]
    }
  }
  foreach failure $failures {
    puts "clock spread: miss: $failure"
  }
  return $failures
}

# Share of M6 and M7 in the wire runs of the global-route guides of every
# trunk net with 80 um of runs or more (the nets under the trunk rule). A
# guide of one routing cell is a pin's via stack and no run. Reports a net
# under 95% and returns it as a miss under 90%. The check is there for a trunk
# that leaves the upper layers, as the tap of column 0 did (0.0%, run r33); in
# run r34 the column node 1 had 94.3% with the tile clock pins 4.0 ps apart at
# SS against the limit of 10.
proc clock_spread_layers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set failures {}
  set total 0.0
  set upper 0.0
  set lowest 1.0
  set lowest_name ""
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set lengths {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      set length [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dx] : [$box dy]}]
      set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dy] : [$box dx]}]
      if {$length < 2 * $across} continue
      dict set lengths [$layer getName] [expr {[dict exists $lengths [$layer getName]] ? [dict get $lengths [$layer getName]] + $length : $length}]
    }
    if {[llength [$net getGuides]] == 0} {
      lappend failures "trunk net [$net getName] has no global route"
      continue
    }
    set sum [tcl::mathop::+ 0 {*}[dict values $lengths]]
    if {$sum < 80.0 * $dbu} continue
    set high 0.0
    foreach name {M6 M7} {
      if {[dict exists $lengths $name]} {
        set high [expr {$high + [dict get $lengths $name]}]
      }
    }
    incr count
    set total [expr {$total + $sum}]
    set upper [expr {$upper + $high}]
    if {$high / $sum < $lowest} {
      set lowest [expr {$high / $sum}]
      set lowest_name [$net getName]
    }
  }
  if {$count == 0} {
    lappend failures "no trunk net of 80 um or more under the trunk rule"
  } else {
    puts [format "clock spread: %d trunk nets, %.0f um of guides, %.1f%% on M6 and M7, lowest %.1f%% (%s)" $count \
      [expr {$total / $dbu}] [expr {100.0 * $upper / $total}] [expr {100.0 * $lowest}] $lowest_name]
    puts [format "FIGURE clock_trunk_upper_share_percent %.1f" [expr {100.0 * $lowest}]]
    if {$lowest < 0.90} {
      lappend failures [format "trunk net %s %.1f%% on M6 and M7" $lowest_name [expr {100.0 * $lowest}]]
    } elseif {$lowest < 0.95} {
      puts [format "clock spread: note: trunk net %s %.1f%% on M6 and M7 (reported under 95%%, a miss under 90%%)" $lowest_name [expr {100.0 * $lowest}]]
    }
  }
  foreach failure $failures {
    puts "clock spread: miss: $failure"
  }
  return $failures
}
