source flow/clock_balance.tcl
set block [ord::get_db_block]

# GROUPS
# Registers are grouped by the clock gate above them. The ungated group is fed
# from the clk_regs net that the tree builder makes for plain registers.
set groups {}
foreach pin [sta::all_registers -clock_pins] {
  set group [clock_group_of [sta::sta_to_db_pin $pin]]
  if {$group ne "other"} {
    dict lappend groups $group $pin
  }
}
set heads {}
foreach group [dict keys $groups] {
  if {$group ne "none"} {
    dict set heads $group [list [$block findInst $group] CLK]
  }
}
if {[dict exists $groups none]} {
  set register_net [$block findNet clk_regs]
  if {$register_net eq "NULL"} {
    error "gate balance: the tree builder made no clk_regs net"
  }
  foreach iterm [$register_net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set heads none [list [$iterm getInst] A]
    }
  }
  if {![dict exists $heads none]} {
    error "gate balance: clk_regs has no driver"
  }
}
puts "gate balance: [dict size $groups] register groups"
balance_groups $groups $heads {} 12
