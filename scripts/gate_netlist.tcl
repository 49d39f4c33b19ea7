# usage: GATE_ODB=build/rtu_tile/4_place.odb GATE_NETLIST=out.v openroad -exit -no_init scripts/gate_netlist.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_db $::env(GATE_ODB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] chain_walk.tcl]

# SCAN CHAINS
# Every chain must end on the scan_out port of its own index. A chain that
# enters a block must take all of that block's chains, in order, and every
# block scan_in pin must be on a chain.
set faults {}
set block_pins 0
set blocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr blocks
  foreach iterm [$inst getITerms] {
    if {[string match scan_in* [[$iterm getMTerm] getName]]} {
      incr block_pins
    }
  }
}

set indices {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
    lappend indices $index
  }
}
set chain_stages {}
set on_chains 0
foreach index [lsort -integer $indices] {
  lassign [walk_chain "scan_in\[$index\]"] stages end
  dict set chain_stages $index $stages
  set ending [expr {$end eq "" ? "on no port" : "on $end"}]
  if {$end ne "scan_out\[$index\]"} {
    lappend faults "chain $index ends $ending"
  }
  set flops 0
  set pins {}
  foreach iterm $stages {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    } else {
      incr flops
    }
  }
  set through ""
  if {[llength $pins] > 0} {
    set inst [[lindex $pins 0] getInst]
    set in_order {}
    foreach iterm $pins {
      lappend in_order [stage_name $iterm]
    }
    set expected {}
    for {set bit 0} {[$inst findITerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
      lappend expected "[$inst getName]/scan_in\[$bit\]"
    }
    if {$in_order ne $expected} {
      lappend faults "chain $index passes block pins $in_order"
    }
    set through ", [llength $pins] block chains of [$inst getName]"
    incr on_chains [llength $pins]
  }
  puts "gate_netlist: chain $index $flops flops$through, ends $ending"
}
if {$on_chains != $block_pins} {
  lappend faults "$on_chains of $block_pins block scan_in pins are on chains"
}
if {[llength $faults] > 0} {
  puts [join $faults \n]
  error "gate_netlist: [llength $faults] faults in the scan chains"
}
puts "gate_netlist: [dict size $chain_stages] chains, $blocks block instances, $block_pins block scan_in pins on chains"

# PORT NAMES
# In the written netlist a net that carries a port's name is that port. A net
# of that name which is not on the port is therefore joined to it there, and
# the simulation shows the conflict.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  puts "gate_netlist: warning: net [$net getName] is not on port [$bterm getName] but has its name (driven by $drivers)"
}

# CHAIN CUT
# For the negative check only: the middle stage of each chain in
# SCAN_CUT_CHAINS loses its scan input, so that chain carries X from there on.
if {[info exists ::env(SCAN_CUT_CHAINS)]} {
  foreach index $::env(SCAN_CUT_CHAINS) {
    if {![dict exists $chain_stages $index]} {
      error "gate_netlist: no port scan_in\[$index\]"
    }
    set stages [dict get $chain_stages $index]
    if {[llength $stages] < 2} {
      error "gate_netlist: chain $index has [llength $stages] stages to cut between"
    }
    set middle [expr {[llength $stages] / 2}]
    set victim [lindex $stages $middle]
    set victim_name [stage_name $victim]
    $victim disconnect
    puts "gate_netlist: chain $index cut at $victim_name, stage [expr {$middle + 1}] of [llength $stages]"
  }
}

write_verilog $::env(GATE_NETLIST)
puts "gate_netlist: [llength [$block getInsts]] instances written to $::env(GATE_NETLIST)"
