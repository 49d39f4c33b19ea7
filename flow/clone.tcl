set block [ord::get_db_block]

# REGISTER CLONING
# A register on a near-critical path (slack within CLONE_WINDOW of the period
# of the worst) drives at most CLONE_FANOUT loads. Its loads are split by
# position and each group gets a copy with the same D and CLK.
estimate_parasitics -placement
set period [get_property [get_clocks clk] period]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set limit [expr {$worst + $::env(CLONE_WINDOW) * $period}]
set max_loads $::env(CLONE_FANOUT)

set cloned 0
set copies 0
foreach flop [$block getInsts] {
  set master [$flop getMaster]
  if {![string match SDFH* [$master getName]]} continue
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $max_loads} continue
  set slack [get_property [get_pins [$flop getName]/QN] slack_max]
  if {$slack > $limit} continue

  # Loads in x order, cut into groups of at most max_loads. The group nearest
  # the register stays on it.
  set keyed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list $x $y $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set group_count [expr {([llength $keyed] + $max_loads - 1) / $max_loads}]
  set group_size [expr {([llength $keyed] + $group_count - 1) / $group_count}]
  for {set group 1} {$group < $group_count} {incr group} {
    set members [lrange $keyed [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set copy [odb::dbInst_create $block $master "[$flop getName]_clone$group"]
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    foreach pin {D CLK} {
      set input [[$flop findITerm $pin] getNet]
      if {$input ne "NULL"} {
        [$copy findITerm $pin] connect $input
      }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_clone$group"]
    [$copy findITerm QN] connect $copy_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
  }
  incr cloned
}
puts [format "cloning: %d registers, %d copies, worst slack %.1f, limit %.1f" $cloned $copies $worst $limit]
