# usage: CHECK_ODB=build/rtu_tile/4_place.odb openroad -exit -no_init scripts/check_floorplan.tcl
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
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc expect {condition message} {
  upvar failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}

proc um {value} {
  upvar dbu dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set design [$block getName]

# OUTLINE AND UTILIZATION
# Fillers and decaps (CORE SPACER) fill the rows after routing and are not
# counted as cell area.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$design eq "rtu_tile"} {
  set utilization [expr {$cell_area / $core_area}]
  set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 0.05}]
  expect {abs($utilization - 0.58) <= $tolerance} [format "utilization %.3f within 0.58 +- %.3f" $utilization $tolerance]
  puts [format "FIGURE tile_utilization %.3f" $utilization]
  expect {abs($width / $height - 5.0 / 3.0) <= 0.02} [format "aspect %.3f is 5:3" [expr {$width / $height}]]
} else {
  expect {abs($width / $height - 3.0) <= 0.02} [format "aspect %.3f is 3:1" [expr {$width / $height}]]
}

# PINS
# Tile pins lie on the south edge, which faces the spine in both rows. Top
# ports of the ray, hit, register and texture input interfaces lie on the west
# edge, the L1 ports and the texture output on the east edge, and the others on
# either.
set signal_layers [expr {$design eq "rtu_tile" ? {M3 M5} : {M4 M6}}]
set west_ports {ray_* hit_* csr_* tex_in*}
set east_ports {l1_* tex_out*}
set misplaced {}
set unplaced {}
set wrong_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend unplaced $name
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set west [expr {[$box xMin] == [$die xMin]}]
    set east [expr {[$box xMax] == [$die xMax]}]
    if {$design eq "rtu_tile"} {
      set on_edge [expr {[$box yMin] == [$die yMin]}]
    } else {
      set on_edge [expr {$west || $east}]
      foreach pattern $west_ports {
        if {[string match $pattern $name] && !$west} {
          lappend wrong_edge "$name not west"
        }
      }
      foreach pattern $east_ports {
        if {[string match $pattern $name] && !$east} {
          lappend wrong_edge "$name not east"
        }
      }
    }
    if {!$on_edge || $layer ni $signal_layers} {
      lappend misplaced "$name $layer"
    }
  }
}
set where [expr {$design eq "rtu_tile" ? "the south edge" : "the west and east edges"}]
expect {[llength $unplaced] == 0} "every signal pin placed ([llength $unplaced] unplaced: [lrange $unplaced 0 4])"
expect {[llength $misplaced] == 0} "signal pins on $where on $signal_layers ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
if {$design ne "rtu_tile"} {
  expect {[llength $wrong_edge] == 0} "ports on the edge of their interface ([llength $wrong_edge] on the wrong edge: [lrange $wrong_edge 0 4])"
}

# ROUTING LAYERS
set top_layer [expr {$design eq "rtu_tile" ? "M6" : "M7"}]
set limit [[[ord::get_db] getTech] findLayer $top_layer]
set above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} {
      incr above
      break
    }
  }
}
expect {$above == 0} "no signal wire above $top_layer"
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > 0} {
  expect {$max_layer <= [$limit getRoutingLevel]} "routing layer limit is at most $top_layer"
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI and QN to a
# scan_out port.
set expected_chains [expr {$design eq "rtu_tile" ? 8 : 16}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
# The next stage of a chain behind a net, looking through buffers: a scan
# flop, "end" at a scan_out port, or "" when the chain is broken.
# A block's scan_in pin is a stage too, given as {block INST INDEX}, and the
# chain goes on from the block's scan_out pin of the same index.
proc next_stage {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> index]} {
      return [list block $inst $index]
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      return end
    }
  }
  if {$depth > 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [next_stage $output [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set complete 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set stage [next_stage [$bterm getNet] 0]
  set length 0
  set passes 0
  while {$stage ne "" && $stage ne "end" && $length <= $scan_flops && $passes <= 1000} {
    if {[llength $stage] == 3} {
      lassign $stage kind inst index
      incr passes
      set output [[$inst findITerm "scan_out\[$index\]"] getNet]
    } else {
      incr length
      set output [[$stage findITerm QN] getNet]
    }
    set stage [expr {$output eq "NULL" ? "" : [next_stage $output 0]}]
  }
  if {[info exists ::env(CHECK_VERBOSE)]} { puts "chain [$bterm getName]: $length flops, $passes block chains, end [expr {$stage eq "end"}]" }
  if {$stage eq "end" && ($length > 0 || $passes > 0)} {
    incr complete
    incr chained $length
  }
}
expect {$complete == $expected_chains} "$complete complete scan chains, $expected_chains expected"
expect {$plain_flops == 0 && $chained == $scan_flops} "every flop on a chain ($chained of $scan_flops scan flops, $plain_flops plain)"

# scripts/design_figures.tcl sources this check and adds its own figures
# before it exits.
if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failed"
  if {![info exists floorplan_check_continue]} {
    exit 1
  }
} else {
  puts "check_floorplan: all passed"
}
