# COLUMN TRIM ON THE ROUTED WIRES
# Sourced by flow/eco.tcl at the top, on the routing stage's SPEF, ahead of the repair.
# The tree stage balances each column's registers to its tile registers on
# placement estimates. In run r48 the columns lay within 6.9 ps of their tile
# registers at global route and 2.3 to 21.2 ps from them at SS after routing,
# the tile registers always the later, and the tile's insertion delay comes
# from the tile's final views, which the top's tree may not have had. So each
# column more than 5 ps off at either corner has one cell in series ahead of
# all its branch's registers made one Vt step slower a round: the branch's
# delay cells, then its head, then both its feeds. Where the tile registers
# come first, the column's two tap buffers step instead. The cells keep their
# footprint and pins, so no wire changes. A step that leaves the column
# further off than before is undone, and the column is left there.
source flow/clock_balance.tcl
source flow/clock_spread.tcl

set trim_tolerance 5.0
set trim_block [ord::get_db_block]

proc trim_slower {inst} {
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin] || [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master ne "NULL"} {
      return $twin_master
    }
  }
  return ""
}

# Swaps inst to master, with its do-not-touch mark kept.
proc trim_swap {inst master} {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $touch
}

proc trim_annotate {} {
  foreach corner $::corners {
    read_spef -corner $corner $::out_dir/6_route.spef
  }
}

# REGISTERS AND TILE PINS OF EACH COLUMN
lassign [::clock_arrival::measure clk] name pins means
set trim_registers {}
foreach pin [dict keys $pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match u_pass_* [[$iterm getInst] getName]]} continue
  set column [spread_column_of $iterm]
  if {$column ne ""} {
    dict lappend trim_registers $column [get_full_name $pin]
  }
}
set tile_keys {}
foreach inst [$trim_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [[$inst findITerm clk] getBBox]
  dict lappend tile_keys [expr {([$box xMin] + [$box xMax]) / 2}] "[$inst getName]/clk"
}
set trim_tiles {}
set index 0
foreach key [lsort -integer [dict keys $tile_keys]] {
  dict set trim_tiles $index [dict get $tile_keys $key]
  incr index
}

# Offsets {ss ff} of each column: its tile registers less the mean of its own.
proc trim_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict set times [get_full_name $pin] $corners
  }
  set offsets {}
  dict for {column tiles} $::trim_tiles {
    if {![dict exists $::trim_registers $column]} continue
    set offset {}
    foreach corner {slow fast} {
      set tile_sum 0.0
      foreach name $tiles {
        set tile_sum [expr {$tile_sum + [dict get [spread_pin_arrival [get_pins $name]] $corner]}]
      }
      set register_sum 0.0
      foreach name [dict get $::trim_registers $column] {
        set register_sum [expr {$register_sum + [sta::time_sta_ui [dict get $times $name $corner]]}]
      }
      lappend offset [expr {$tile_sum / [llength $tiles] + [spread_tile_insertion $corner] - \
        $register_sum / [llength [dict get $::trim_registers $column]]}]
    }
    dict set offsets $column $offset
  }
  return $offsets
}

# CELLS IN SERIES
# The branch's delay cells lie between the spoke end, which also drives the
# early head, and the column's head.
set trim_cells {}
dict for {column tiles} $trim_tiles {
  set head [$trim_block findInst clk_column_head_$column]
  set early [$trim_block findInst clk_column_early_$column]
  if {$head eq "NULL" || $early eq "NULL"} {
    error "column trim: no head of column $column"
  }
  set spoke_end [[$early findITerm A] getNet]
  set branch {}
  set net [[$head findITerm A] getNet]
  for {set depth 0} {$depth < 32 && $net ne $spoke_end} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "column trim: no driver of [$net getName] ahead of column $column's head"
    }
    set branch [linsert $branch 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $spoke_end} {
    error "column trim: column $column's branch does not reach its spoke end"
  }
  set series [concat $branch [list $head]]
  set feeds [lmap name [list clk_column_feed_$column clk_gate_feed_$column] {$trim_block findInst $name}]
  set feeds [lsearch -all -inline -not $feeds NULL]
  set taps [lmap side {north south} {$trim_block findInst clk_tap_buf_${column}_$side}]
  dict set trim_cells $column [list $series $feeds $taps]
}

# Next step of a column, as a list of cells that step together, or "".
proc trim_step {column side} {
  lassign [dict get $::trim_cells $column] series feeds taps
  if {$side eq "taps"} {
    set choices [list $taps]
  } else {
    set choices [concat [lmap inst $series {list $inst}] [list $feeds]]
  }
  foreach cells $choices {
    set ready 1
    foreach inst $cells {
      if {$inst eq "NULL" || [trim_slower $inst] eq ""} {
        set ready 0
      }
    }
    if {$ready && [llength $cells] > 0} {
      return $cells
    }
  }
  return ""
}

proc trim_worst {offset} {
  return [tcl::mathfunc::max {*}[lmap value $offset {expr {abs($value)}}]]
}

# ROUNDS
set offsets [trim_offsets]
dict for {column offset} $offsets {
  puts [format "column_trim: column %s before, tile registers %+.1f ps at SS, %+.1f at FF from its registers" \
    $column {*}$offset]
}
set trim_done {}
set trim_steps 0
for {set round 1} {$round <= 12} {incr round} {
  set stepped {}
  dict for {column offset} $offsets {
    if {$column in $trim_done} continue
    lassign $offset ss ff
    if {[trim_worst $offset] <= $trim_tolerance} {
      lappend trim_done $column
      continue
    }
    if {min($ss, $ff) >= -$trim_tolerance} {
      set side registers
    } elseif {max($ss, $ff) <= $trim_tolerance} {
      set side taps
    } else {
      puts [format "column_trim: column %s is off both ways, %+.1f ps at SS and %+.1f at FF, and stays" $column $ss $ff]
      lappend trim_done $column
      continue
    }
    set cells [trim_step $column $side]
    if {$cells eq ""} {
      puts "column_trim: column $column has no slower step left on its $side"
      lappend trim_done $column
      continue
    }
    set old {}
    foreach inst $cells {
      lappend old [list $inst [$inst getMaster]]
      trim_swap $inst [trim_slower $inst]
    }
    dict set stepped $column [list $offset $old]
  }
  if {[dict size $stepped] == 0} break
  trim_annotate
  set offsets [trim_offsets]
  set undone 0
  dict for {column step} $stepped {
    lassign $step before old
    set after [dict get $offsets $column]
    set names [lmap item $old {[lindex $item 0] getName}]
    if {[trim_worst $after] >= [trim_worst $before]} {
      foreach item $old {
        trim_swap {*}$item
      }
      lappend trim_done $column
      incr undone
      puts [format "column_trim: column %s %s undone, %+.1f/%+.1f ps would be %+.1f/%+.1f" $column $names \
        {*}$before {*}$after]
    } else {
      incr trim_steps [llength $old]
      puts [format "column_trim: column %s %s one step slower, %+.1f/%+.1f ps to %+.1f/%+.1f" $column $names \
        {*}$before {*}$after]
    }
  }
  if {$undone > 0} {
    trim_annotate
    set offsets [trim_offsets]
  }
}
dict for {column offset} $offsets {
  puts [format "column_trim: column %s after, tile registers %+.1f ps at SS, %+.1f at FF from its registers" \
    $column {*}$offset]
}
puts "column_trim: $trim_steps cells one Vt step slower"
