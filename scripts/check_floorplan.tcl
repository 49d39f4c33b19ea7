# usage: CHECK_ODB=build/rtu_tile/4_place.odb [BLOCK_LEFS=X.lef] [CHECK_PLACED=0] openroad -exit -no_init scripts/check_floorplan.tcl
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

# CHECK_PLACED=0 reads a floorplan or power grid database, which has no scan
# chains, fences or routing layer limit yet. Those items are then named as not
# judged.
set placed [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : 1}]
if {!$placed} {
  puts "note  not judged before placement: cell locations, scan chains, pass-through fences, routing layer limit"
}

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

# Cells that carry no logic: fill, decaps, taps and end caps.
proc physical_only {master} {
  set type [$master getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]}]
}

proc overlaps {box x_low y_low x_high y_high} {
  return [expr {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high}]
}

if {$design ne "rtu_tile"} {

  # TILE ROWS
  # The tiles are the block instances. In the floorplan's order of names,
  # column c holds tile 2c in the north row (R0, pins facing south) and tile
  # 2c+1 in the south row (MX, pins facing north), and the spine lies between
  # the rows.
  set expected_tiles [expr {[info exists ::env(N_TILES)] ? $::env(N_TILES) : 12}]
  set columns [expr {$expected_tiles / 2}]
  set channel_max 12.0
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set tiles [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
  expect {[llength $tiles] == $expected_tiles} "[llength $tiles] tiles, $expected_tiles expected"
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set north {}
  set south {}
  set unplaced_tiles {}
  foreach tile $tiles {
    if {[$tile getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend unplaced_tiles [$tile getName]
    }
    set box [$tile getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 > $middle} {
      lappend north [list [$box xMin] $tile]
    } else {
      lappend south [list [$box xMin] $tile]
    }
  }
  set north [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
  set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
  expect {[llength $unplaced_tiles] == 0} "every tile placed ([llength $unplaced_tiles] not: [lrange $unplaced_tiles 0 4])"
  expect {[llength $north] == $columns && [llength $south] == $columns} \
    "two rows of $columns tiles ([llength $north] north, [llength $south] south)"

  set wrong_orient {}
  foreach tile $north {
    if {[$tile getOrient] ne "R0"} {
      lappend wrong_orient "[$tile getName] [$tile getOrient]"
    }
  }
  foreach tile $south {
    if {[$tile getOrient] ne "MX"} {
      lappend wrong_orient "[$tile getName] [$tile getOrient]"
    }
  }
  expect {[llength $wrong_orient] == 0} "north row R0, south row MX ([llength $wrong_orient] not: [lrange $wrong_orient 0 4])"

  set north_edges [lsort -unique [lmap tile $north {[$tile getBBox] yMin}]]
  set south_edges [lsort -unique [lmap tile $south {[$tile getBBox] yMax}]]
  expect {[llength $north_edges] == 1 && [llength $south_edges] == 1} \
    "each row on one line ([llength $north_edges] north and [llength $south_edges] south spine edges)"
  set spine_low [tcl::mathfunc::max {*}[lmap tile $south {[$tile getBBox] yMax}] [$die yMin]]
  set spine_high [tcl::mathfunc::min {*}[lmap tile $north {[$tile getBBox] yMin}] [$die yMax]]
  expect {$spine_high > $spine_low} [format "spine between the rows, y %.3f to %.3f um" [um $spine_low] [um $spine_high]]
  puts [format "FIGURE top_spine_um %.3f" [um [expr {$spine_high - $spine_low}]]]

  # Column order and alignment.
  set misordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set north_tile [lindex $north $column]
    set south_tile [lindex $south $column]
    if {$north_tile eq "" || $south_tile eq ""} {
      lappend misordered "column $column incomplete"
      continue
    }
    if {$north_tile ne [lindex $tiles [expr {2 * $column}]] || $south_tile ne [lindex $tiles [expr {2 * $column + 1}]]} {
      lappend misordered "column $column holds [$north_tile getName] and [$south_tile getName]"
    } elseif {[[$north_tile getBBox] xMin] != [[$south_tile getBBox] xMin]} {
      lappend misordered [format "column %d offset %.3f um" $column \
        [um [expr {[[$north_tile getBBox] xMin] - [[$south_tile getBBox] xMin]}]]]
    }
  }
  expect {[llength $misordered] == 0} "column c holds tiles 2c and 2c+1, aligned ([llength $misordered] not: [lrange $misordered 0 2])"

  # Channels between neighbours of a row.
  set channels {}
  set gaps {}
  foreach row [list $north $south] {
    for {set index 1} {$index < [llength $row]} {incr index} {
      set left [[lindex $row [expr {$index - 1}]] getBBox]
      set right [[lindex $row $index] getBBox]
      lappend gaps [um [expr {[$right xMin] - [$left xMax]}]]
      lappend channels [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    }
  }
  if {[llength $gaps] > 0} {
    set gap_low [tcl::mathfunc::min {*}$gaps]
    set gap_high [tcl::mathfunc::max {*}$gaps]
  } else {
    set gap_low 0.0
    set gap_high 0.0
  }
  expect {[llength $gaps] == 2 * ($columns - 1) && $gap_low > 0 && $gap_high <= $channel_max + 1e-6} \
    [format "%d channels of %.3f to %.3f um, at most %.0f um" [llength $gaps] $gap_low $gap_high $channel_max]
  puts [format "FIGURE top_channel_max_um %.3f" $gap_high]

  # Tile pins on the edge that faces the spine.
  set turned {}
  foreach row [list $north $south] side {yMin yMax} {
    foreach tile $row {
      set edge [[$tile getBBox] $side]
      set pins 0
      set off 0
      foreach iterm [$tile getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        incr pins
        if {[$box $side] != $edge} {
          incr off
        }
      }
      if {$pins == 0 || $off > 0} {
        lappend turned "[$tile getName] $off of $pins"
      }
    }
  }
  expect {[llength $turned] == 0} "tile pins on the edge facing the spine ([llength $turned] tiles not: [lrange $turned 0 2])"

  # Plain channels. Logic lies in the spine or in the margins at the ends of
  # the rows, and never in a channel or between a row and the die edge.
  if {$placed && [llength $tiles] > 0} {
    set tiles_low [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
    set tiles_high [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
    set in_channels 0
    set beyond_rows 0
    set in_margins 0
    set unplaced_cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [physical_only $master]} continue
      if {![$inst isPlaced]} {
        incr unplaced_cells
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high} continue
      if {[$box xMax] <= $tiles_low || [$box xMin] >= $tiles_high} {
        incr in_margins
        continue
      }
      set found 0
      foreach area $channels {
        if {[overlaps $box {*}$area]} {
          set found 1
          break
        }
      }
      if {$found} {
        incr in_channels
      } else {
        incr beyond_rows
      }
    }
    expect {$unplaced_cells == 0 && $in_channels == 0 && $beyond_rows == 0} \
      "logic in the spine and the end margins only ($in_channels cells in channels, $beyond_rows beside the rows, $unplaced_cells unplaced)"
    puts "FIGURE top_cells_in_end_margins $in_margins"
  }
}

# PINS
# Tile pins lie on the south edge, which faces the spine in both rows. Top
# ports of the ray, hit, register and texture input interfaces lie on the west
# edge, the L1 ports and the texture output on the east edge, and the others on
# either, all within the spine's span.
set signal_layers [expr {$design eq "rtu_tile" ? {M3 M5} : {M4 M6}}]
set west_ports {ray_* hit_* csr_* tex_in*}
set east_ports {l1_* tex_out*}
set misplaced {}
set unplaced {}
set wrong_edge {}
set outside_spine {}
set matched [dict create]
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
        if {[string match $pattern $name]} {
          dict incr matched $pattern
          if {!$west} {
            lappend wrong_edge "$name not west"
          }
        }
      }
      foreach pattern $east_ports {
        if {[string match $pattern $name]} {
          dict incr matched $pattern
          if {!$east} {
            lappend wrong_edge "$name not east"
          }
        }
      }
      if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
        lappend outside_spine $name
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
  set empty [lmap pattern [concat $west_ports $east_ports] {expr {[dict exists $matched $pattern] ? [continue] : $pattern}}]
  expect {[llength $empty] == 0} "every interface has ports ([llength $empty] without: $empty)"
  expect {[llength $outside_spine] == 0} "ports within the spine's span ([llength $outside_spine] outside: [lrange $outside_spine 0 4])"
}

# ROUTING LAYERS
set top_layer [expr {$design eq "rtu_tile" ? "M6" : "M7"}]
set limit [[[ord::get_db] getTech] findLayer $top_layer]
set above 0
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [$limit getRoutingLevel]} {
        incr above
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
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
expect {$above == 0} "no signal wire above $top_layer ($wired routed nets)"
set max_layer [$block getMaxRoutingLayer]
if {$placed} {
  expect {$max_layer > 0 && $max_layer <= [$limit getRoutingLevel]} "routing layer limit is at most $top_layer (level $max_layer)"
}

# Supply wires of the tile stay on M1 to M6. The top's grid reaches M8 and M9.
set supply_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set levels {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] ne "NULL"} {
        lappend levels [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
  dict set supply_layers [$net getName] [lsort -integer -unique $levels]
}
set short_grids {}
dict for {name levels} $supply_layers {
  if {$design eq "rtu_tile"} {
    if {[llength $levels] == 0 || [lindex $levels end] > [$limit getRoutingLevel]} {
      lappend short_grids "$name M[lindex $levels end]"
    }
  } elseif {8 ni $levels || 9 ni $levels} {
    lappend short_grids "$name M[lindex $levels end]"
  }
}
set grid_rule [expr {$design eq "rtu_tile" ? "supply wires on $top_layer or below" : "supply straps on M8 and M9"}]
expect {[dict size $supply_layers] >= 2 && [llength $short_grids] == 0} \
  "$grid_rule ([dict size $supply_layers] supply nets, [llength $short_grids] not: $short_grids)"

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI and QN to a
# scan_out port.
if {$placed} {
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

  # The clock port behind a net, through buffers, inverters and clock gates.
  proc clock_root {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
      foreach port [$net getBTerms] {
        return [$port getName]
      }
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach pin {A CLK} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
        if {$next eq "NULL"} {
          return [$inst getName]
        }
      }
      set net $next
    }
    return ""
  }

  set complete 0
  set chained 0
  set mixed {}
  set tile_chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set stage [next_stage [$bterm getNet] 0]
    set length 0
    set passes 0
    set clocks [dict create]
    while {$stage ne "" && $stage ne "end" && $length <= $scan_flops && $passes <= 1000} {
      if {[llength $stage] == 3} {
        lassign $stage kind inst index
        incr passes
        dict incr tile_chains "[$inst getName] $index"
        set output [[$inst findITerm "scan_out\[$index\]"] getNet]
      } else {
        incr length
        dict set clocks [clock_root [[$stage findITerm CLK] getNet]] 1
        set output [[$stage findITerm QN] getNet]
      }
      set stage [expr {$output eq "NULL" ? "" : [next_stage $output 0]}]
    }
    if {[info exists ::env(CHECK_VERBOSE)]} { puts "chain [$bterm getName]: $length flops, $passes block chains, end [expr {$stage eq "end"}]" }
    if {[dict size $clocks] > 1} {
      lappend mixed "[$bterm getName] ([join [dict keys $clocks] {, }])"
    }
    if {$stage eq "end" && ($length > 0 || $passes > 0)} {
      incr complete
      incr chained $length
    }
  }
  expect {$complete == $expected_chains} "$complete complete scan chains, $expected_chains expected"
  expect {$plain_flops == 0 && $chained == $scan_flops} "every flop on a chain ($chained of $scan_flops scan flops, $plain_flops plain)"
  expect {[llength $mixed] == 0} "every chain on one clock ([llength $mixed] mixed: [join $mixed {; }])"

  # Each chain of each tile lies on exactly one top chain.
  if {$design ne "rtu_tile"} {
    set block_chains 0
    foreach tile $tiles {
      foreach mterm [[$tile getMaster] getMTerms] {
        if {[string match scan_in* [$mterm getName]]} {
          incr block_chains
        }
      }
    }
    set repeated [llength [lmap {key count} $tile_chains {expr {$count > 1 ? $key : [continue]}}]]
    expect {$block_chains > 0 && [dict size $tile_chains] == $block_chains && $repeated == 0} \
      "every tile chain on a top chain ([dict size $tile_chains] of $block_chains, $repeated more than once)"
  }

  # PASS-THROUGH FENCES
  # flow/fence.tcl fences each register stage of the texture bus to its own end
  # of the spine: an exclusive region named fence_STAGE holds the cells named
  # STAGE.*, and the stage holds one flop for each bit of the bus.
  if {$design ne "rtu_tile"} {
    set fences [dict create]
    foreach region [$block getRegions] {
      if {![regexp {^fence_(.+)$} [$region getName] -> stage]} continue
      foreach box [$region getBoundaries] {
        if {[$box xMin] == [$core xMin]} {
          dict lappend fences west [list $region $stage $box]
        } elseif {[$box xMax] == [$core xMax]} {
          dict lappend fences east [list $region $stage $box]
        }
      }
    }
    expect {[dict size $fences] == 2 && [llength [dict get $fences west]] == 1 && [llength [dict get $fences east]] == 1} \
      "one pass-through fence at each end of the spine ([join [lmap {side found} $fences {list $side [llength $found]}]])"
    set bus_width [dict create west 0 east 0]
    foreach bterm [$block getBTerms] {
      if {[string match tex_in* [$bterm getName]]} {
        dict incr bus_width west
      } elseif {[string match tex_out* [$bterm getName]]} {
        dict incr bus_width east
      }
    }
    dict for {side found} $fences {
      if {[llength $found] != 1} continue
      lassign [lindex $found 0] region stage box
      set fence_name [$region getName]
      expect {[$region getRegionType] eq "EXCLUSIVE" && [$box yMin] >= $spine_low && [$box yMax] <= $spine_high} \
        [format "%s exclusive, at the %s core edge within the spine (x %.3f to %.3f, y %.3f to %.3f um)" $fence_name $side \
          [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
      set flops 0
      set cells 0
      set outside 0
      set distance 0
      set intruders 0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set inst_box [$inst getBBox]
        if {[string match "$stage.*" [$inst getName]]} {
          incr cells
          if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
            incr flops
          }
          set dx [expr {max([$box xMin] - [$inst_box xMin], [$inst_box xMax] - [$box xMax], 0)}]
          set dy [expr {max([$box yMin] - [$inst_box yMin], [$inst_box yMax] - [$box yMax], 0)}]
          if {$dx > 0 || $dy > 0} {
            incr outside
            set distance [expr {max($distance, $dx, $dy)}]
          }
        } elseif {![$master isBlock] && ![physical_only $master]
                  && [overlaps $inst_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          incr intruders
        }
      }
      set width [dict get $bus_width $side]
      expect {$width > 0 && $flops == $width} "$stage holds $flops flops, one a bit of the $width-bit $side bus port"
      expect {$cells > 0 && $outside == 0} [format "%s inside %s (%d of %d cells outside, farthest %.3f um)" \
        $stage $fence_name $outside $cells [um $distance]]
      expect {$intruders == 0} "$fence_name holds no other logic ($intruders cells)"
    }
  }
}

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
