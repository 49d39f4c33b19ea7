set block [ord::get_db_block]

# Whether a register's clock pin is reached through a clock gate.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      error "gate balance: [[$driver getInst] getName] has no input net"
    }
  }
  error "gate balance: no root within 16 stages of [[$iterm getInst] getName]"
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

proc gate_arrivals {} {
  set block [ord::get_db_block]
  set sums {0 0.0 0 0.0}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [slow_arrival $pin]
    if {[behind_gate $iterm]} {
      lset sums 0 [expr {[lindex $sums 0] + 1}]
      lset sums 1 [expr {[lindex $sums 1] + $arrival}]
    } else {
      lset sums 2 [expr {[lindex $sums 2] + 1}]
      lset sums 3 [expr {[lindex $sums 3] + $arrival}]
    }
  }
  lassign $sums gated gated_sum free free_sum
  if {$gated == 0 || $free == 0} {
    error "gate balance: $gated gated and $free ungated registers"
  }
  return [list [expr {$gated_sum / $gated}] [expr {$free_sum / $free}] $gated $free]
}

set register_net [$block findNet clk_regs]
if {$register_net eq "NULL"} {
  error "gate balance: the tree builder made no clk_regs net"
}
set root ""
foreach iterm [$register_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set root [$iterm getInst]
  }
}
if {$root eq ""} {
  error "gate balance: clk_regs has no driver"
}

set delay_count 0
for {set round 0} {$round < 30} {incr round} {
  lassign [gate_arrivals] gated_mean free_mean gated free
  puts [format "gate balance round %d: %d gated registers at %.1f ps, %d ungated at %.1f ps" \
    $round $gated $gated_mean $free $free_mean]
  if {$gated_mean - $free_mean < 12.0} break
  incr delay_count
  set input [$root findITerm A]
  set net [$input getNet]
  set between [odb::dbNet_create $block clk_regs_delay_$delay_count]
  $between setSigType CLOCK
  $input disconnect
  $input connect $between
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clk_regs_delay_buf_$delay_count]
  lassign [$root getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $between
  set root $buffer
  detailed_placement
  estimate_parasitics -placement
}
if {$gated_mean - $free_mean >= 12.0} {
  error "gate balance: still [format %.1f [expr {$gated_mean - $free_mean}]] ps apart after $round rounds"
}
puts "gate balance: $delay_count delay buffers ahead of the ungated registers"
