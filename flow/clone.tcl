set block [ord::get_db_block]

# REGISTER CLONING
# A register on a near-critical path (slack within CLONE_WINDOW of the period
# of the worst) drives at most CLONE_FANOUT loads. Its loads are split by
# position and each group gets a copy with the same D and CLK. The window is
# wider than the routed check's 0.10, since cloning comes before every repair
# and registers that turn near-critical only after the repairs, the tree and
# routing must be split already (flow/flow.mk).
estimate_parasitics -placement
set period [get_property [get_clocks clk] period]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set limit [expr {$worst + $::env(CLONE_WINDOW) * $period}]
set max_loads $::env(CLONE_FANOUT)

# Loads that a net reaches through buffers. Timing-driven placement has
# already buffered some register outputs, and later repair can take such
# buffers out again.
proc leaf_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      incr count [leaf_loads [$output getNet]]
    } else {
      incr count
    }
  }
  return $count
}

# The scan stitch adds one SI to every register output afterwards.
set group_limit [expr {$max_loads - 1}]
set cloned 0
set copies 0
foreach flop [$block getInsts] {
  set master [$flop getMaster]
  if {![string match SDFH* [$master getName]]} continue
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  if {[leaf_loads $net] <= $group_limit} continue
  set slack [get_property [get_pins [$flop getName]/QN] slack_max]
  if {$slack > $limit} continue

  # Direct loads in x order, each weighed by the loads behind it, cut into
  # groups of about equal weight within group_limit. The group nearest the
  # register stays on it.
  set keyed {}
  set total 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set weight 1
    set buffer_output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $buffer_output ne "NULL" && [$buffer_output getNet] ne "NULL"} {
      set weight [leaf_loads [$buffer_output getNet]]
    }
    lassign [$inst getLocation] x y
    lappend keyed [list $x $y $iterm $weight]
    incr total $weight
  }
  set keyed [lsort -integer -index 0 $keyed]
  set group_count [expr {($total + $group_limit - 1) / $group_limit}]
  set target [expr {($total + $group_count - 1) / $group_count}]
  set groups {}
  set members {}
  set weight 0
  foreach member $keyed {
    if {$weight > 0 && $weight + [lindex $member 3] > $target} {
      lappend groups $members
      set members {}
      set weight 0
    }
    lappend members $member
    incr weight [lindex $member 3]
  }
  lappend groups $members
  if {[llength $groups] < 2} continue

  lassign [$flop getLocation] flop_x flop_y
  set centres {}
  set nearest 0
  set nearest_distance inf
  foreach members $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set distance [expr {abs([lindex $centre 0] - $flop_x) + abs([lindex $centre 1] - $flop_y)}]
    if {$distance < $nearest_distance} {
      set nearest [llength $centres]
      set nearest_distance $distance
    }
    lappend centres $centre
  }

  set copy_index 0
  foreach members $groups centre $centres {
    if {$copy_index == $nearest} {
      incr copy_index
      continue
    }
    set copy [odb::dbInst_create $block $master "[$flop getName]_clone$copy_index"]
    if {$copy eq "NULL"} {
      error "cloning: [$flop getName]_clone$copy_index exists already"
    }
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
    foreach pin {D CLK} {
      set input [[$flop findITerm $pin] getNet]
      if {$input ne "NULL"} {
        [$copy findITerm $pin] connect $input
      }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_clone$copy_index"]
    [$copy findITerm QN] connect $copy_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
    incr copy_index
  }
  incr cloned
  puts [format "cloning: %s, %d loads behind its output, slack %.1f, %d groups" [$flop getName] $total $slack [llength $groups]]
}
puts [format "cloning: %d registers, %d copies, worst slack %.1f, limit %.1f" $cloned $copies $worst $limit]
