# usage: SCAN_ODB=build/rtu_tile/6_final.odb SCAN_STIL=out.stil SCAN_SUMMARY=out.txt [SCAN_RECORD=scan_chains.txt]
#        [BLOCK_LEFS=... BLOCK_STIL=block.stil] openroad -exit -no_init scripts/scan_map.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set block_lefs {}
if {[info exists ::env(BLOCK_LEFS)]} {
  set block_lefs $::env(BLOCK_LEFS)
}
foreach lef $block_lefs {
  read_lef $lef
}
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set design [$block getName]

source [file join [file dirname [info script]] chain_walk.tcl]

# Names as the netlist and the SDC give them, without the database's escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# SOURCE PORT
# Follows an input pin up through buffers, inverters and clock gates to the
# port that drives it. Returns the port and whether it arrives inverted.
proc source_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set step 0} {$step < 200} {incr step} {
    if {$net eq "NULL"} {
      error "scan_map: [stage_name $iterm] is unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      error "scan_map: net [$net getName] above [stage_name $iterm] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
      if {[regexp {^(INV|CKINV)} $master]} {
        set inverted [expr {!$inverted}]
      }
    } else {
      error "scan_map: [stage_name $iterm] is driven through $master ([$inst getName])"
    }
    set net [$input getNet]
  }
  error "scan_map: [stage_name $iterm] is driven through more than 200 cells"
}

# BLOCK CHAINS
# A block's chain k is read from the block's own description, written from
# its routed database, and its cells take the instance's name as a prefix.
set block_cells [dict create]
set block_clocks [dict create]
if {[info exists ::env(BLOCK_STIL)]} {
  set channel [open $::env(BLOCK_STIL)]
  set chain ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*ScanChain "chain_([0-9]+)"} $line -> chain]} {
      dict set block_cells $chain {}
    } elseif {[regexp {^\s*ScanMasterClock "([^"]+)";} $line -> clock]} {
      dict set block_clocks $chain $clock
    } elseif {[regexp {^\s*!?\s*"([^"]+)"$} $line -> cell]} {
      dict lappend block_cells $chain $cell
    }
  }
  close $channel
  if {[dict size $block_cells] == 0} {
    error "scan_map: no chains in $::env(BLOCK_STIL)"
  }
}

# CHAINS
set indices {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
    lappend indices $index
  }
}
set indices [lsort -integer $indices]
if {[llength $indices] == 0} {
  error "scan_map: $design has no scan_in ports"
}
set faults {}
set chains {}
foreach index $indices {
  lassign [walk_chain "scan_in\[$index\]"] stages end
  if {$end ne "scan_out\[$index\]"} {
    lappend faults "chain $index ends on '$end'"
  }
  set cells {}
  set domains {}
  foreach iterm $stages {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit
      if {![dict exists $block_cells $bit]} {
        error "scan_map: [stage_name $iterm] has no chain $bit in the block's description"
      }
      set prefix [plain [$inst getName]]
      set domain [source_port [$inst findITerm [dict get $block_clocks $bit]]]
      foreach cell [dict get $block_cells $bit] {
        lappend cells "$prefix/$cell"
        lappend domains $domain
      }
    } else {
      set enable [source_port [$inst findITerm SE]]
      if {$enable ne {scan_enable 0}} {
        lappend faults "chain $index: SE of [$inst getName] comes from $enable"
      }
      lappend cells [plain [$inst getName]]
      lappend domains [source_port [$inst findITerm CLK]]
    }
  }

  # A chain that changes clock is described as it stands, with the cell at
  # which each clock begins, and reported, since no lockup latch holds the
  # data across the change.
  set segments {}
  set previous ""
  set position 0
  foreach domain $domains {
    incr position
    if {$domain ne $previous} {
      lappend segments [list $position {*}$domain]
      set previous $domain
    }
  }
  set clocks [lsort -unique [lmap segment $segments {lindex $segment 1}]]
  set edges [lsort -unique [lmap segment $segments {expr {[lindex $segment 2] ? "fall" : "rise"}}]]
  if {[llength $segments] > 1} {
    set changes [lmap segment [lrange $segments 1 end] {format "%s from cell %d" [lindex $segment 1] [lindex $segment 0]}]
    puts "scan_map: warning: chain $index changes clock without a lockup latch, [join $changes {, }]"
  }
  lappend chains [dict create index $index cells $cells clocks $clocks edges $edges segments $segments]
}

# The stitching record of placement, where it exists, must give the same lengths.
if {[info exists ::env(SCAN_RECORD)]} {
  set channel [open $::env(SCAN_RECORD)]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^chain\s+([0-9]+)\s+(\S+)\s+([0-9]+) flops$} $line -> index clock length]} {
      error "scan_map: unparsed line in $::env(SCAN_RECORD): $line"
    }
    foreach chain $chains {
      if {[dict get $chain index] == $index && [llength [dict get $chain cells]] != $length} {
        lappend faults "chain $index has [llength [dict get $chain cells]] cells, placement stitched $length"
      }
    }
  }
  close $channel
}
if {[llength $faults] > 0} {
  puts [join $faults \n]
  error "scan_map: [llength $faults] faults in the scan chains of $design"
}

# STIL
# Each SDFHx1 passes its QN to the next stage's SI, so the data inverts after
# every cell, the last one included.
set source "generated by scripts/scan_map.tcl from $::env(SCAN_ODB)"
set channel [open $::env(SCAN_STIL) w]
puts $channel "STIL 1.0;"
puts $channel ""
puts $channel "Header {"
puts $channel "  Title \"$design scan chains\";"
puts $channel "  Source \"$source\";"
puts $channel "}"
puts $channel ""
puts $channel "Signals {"
foreach clock [lsort -unique [concat {*}[lmap chain $chains {dict get $chain clocks}]]] {
  puts $channel "  \"$clock\" In;"
}
puts $channel "  \"scan_enable\" In;"
foreach index $indices {
  puts $channel "  \"scan_in\[$index\]\" In;"
  puts $channel "  \"scan_out\[$index\]\" Out;"
}
puts $channel "}"
puts $channel ""
puts $channel "ScanStructures {"
foreach chain $chains {
  set index [dict get $chain index]
  set cells [dict get $chain cells]
  set length [llength $cells]
  puts $channel "  ScanChain \"chain_$index\" {"
  puts $channel "    ScanLength $length;"
  puts $channel "    ScanIn \"scan_in\[$index\]\";"
  puts $channel "    ScanOut \"scan_out\[$index\]\";"
  puts $channel "    ScanEnable \"scan_enable\";"
  puts $channel "    ScanMasterClock [join [lmap clock [dict get $chain clocks] {format {"%s"} $clock}]];"
  puts $channel "    ScanInversion [expr {$length % 2}];"
  puts $channel "    ScanCells"
  set mark ""
  foreach cell $cells {
    puts $channel "      $mark\"$cell\""
    set mark "! "
  }
  puts $channel "      ! ;"
  puts $channel "  }"
}
puts $channel "}"
close $channel

# SUMMARY
set channel [open $::env(SCAN_SUMMARY) w]
puts $channel "# $source"
puts $channel "# Cell order in [file tail $::env(SCAN_STIL)]. Stage k of a chain holds the bit shifted in at scan_in"
puts $channel "# inverted k-1 times, and scan_out gives it inverted 'length' times. scan_enable is 1 to shift."
puts $channel [format "%-6s %-13s %-14s %-12s %-12s %-5s %7s %-9s %s" chain scan_in scan_out enable clock edge length inversion "first and last cell"]
set total 0
set notes {}
foreach chain $chains {
  set index [dict get $chain index]
  set cells [dict get $chain cells]
  set length [llength $cells]
  incr total $length
  puts $channel [format "%-6d %-13s %-14s %-12s %-12s %-5s %7d %-9d %s ... %s" $index "scan_in\[$index\]" \
    "scan_out\[$index\]" scan_enable [join [dict get $chain clocks] +] [join [dict get $chain edges] +] $length \
    [expr {$length % 2}] [lindex $cells 0] [lindex $cells end]]
  set segments [dict get $chain segments]
  if {[llength $segments] > 1} {
    set parts {}
    foreach segment $segments next [concat [lrange $segments 1 end] [list [list [expr {$length + 1}]]]] {
      lappend parts [format "%s on cells %d to %d" [lindex $segment 1] [lindex $segment 0] [expr {[lindex $next 0] - 1}]]
    }
    lappend notes "# chain $index changes clock without a lockup latch: [join $parts {, }]"
  }
}
foreach note $notes {
  puts $channel $note
}
close $channel
puts "scan_map: $design [llength $chains] chains, $total cells, written to $::env(SCAN_STIL)"
