set block [ord::get_db_block]
set db [ord::get_db]

if {$scan_step eq "ports"} {

  # PORTS
  # A chain that the RTL runs through hardened blocks keeps its ports. The
  # others are stitched later. The ports are sorted before placement adds any
  # buffer to them.
  proc block_pin_on {net} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return 1
      }
    }
    return 0
  }
  set all_ins [lsort -dictionary [lmap port [get_ports -quiet scan_in*] {get_full_name $port}]]
  set all_outs [lsort -dictionary [lmap port [get_ports -quiet scan_out*] {get_full_name $port}]]
  set scan_ins {}
  set scan_outs {}
  set block_chains 0
  foreach name $all_ins {
    if {[block_pin_on [[$block findBTerm $name] getNet]]} {
      incr block_chains
    } else {
      lappend scan_ins $name
    }
  }
  foreach name $all_outs {
    if {![block_pin_on [[$block findBTerm $name] getNet]]} {
      lappend scan_outs $name
    }
  }
  set chain_count [llength $scan_ins]
  set ::scan_free_ins $scan_ins
  set ::scan_free_outs $scan_outs
  if {[llength $all_ins] != $::env(SCAN_CHAINS) || [llength $all_outs] != $::env(SCAN_CHAINS)
      || [llength $scan_outs] != $chain_count} {
    error "scan: [llength $all_ins] scan_in and [llength $all_outs] scan_out ports, $::env(SCAN_CHAINS) chains expected,\
      $chain_count and [llength $scan_outs] free"
  }
  puts "scan: $block_chains chains run through blocks, $chain_count to stitch"

} elseif {$scan_step eq "swap"} {

  # SCAN FLOPS
  # SDFHx1 keeps DFFHQN's D, CLK and QN and adds SE and SI. QN is the only
  # output, so each chain inverts at every stage.
  set flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} $name -> vt]} continue
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    $scan_flop setLocation $x $y
    $scan_flop setOrient $orientation
    $scan_flop setPlacementStatus PLACED

    # A fenced flop keeps its fence, or detailed placement pushes it out.
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    lappend flops $scan_flop
  }
  puts "scan: [llength $flops] flops swapped to SDFHx1"

} else {

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # CLOCK DOMAINS
  # csr_clk registers get chains of their own, one per 1,000 flops or part.
  set domain {}
  foreach clock_name {clk csr_clk} {
    if {[llength [get_clocks -quiet $clock_name]] == 0} continue
    foreach inst [all_registers -clock $clock_name] {
      dict set domain [get_full_name $inst] $clock_name
    }
  }
  # The database escapes the brackets of a bus index and the timer does not,
  # so the names are compared without escapes. A flop of neither clock stops
  # the stitch, since it would be chained blind.
  set groups [dict create clk {} csr_clk {}]
  set unclocked {}
  foreach flop $flops {
    set name [string map {\\ {}} [$flop getName]]
    if {![dict exists $domain $name]} {
      lappend unclocked $name
      continue
    }
    dict lappend groups [dict get $domain $name] $flop
  }
  if {[llength $unclocked] > 0} {
    error "scan: [llength $unclocked] flops on no clock, first [lindex $unclocked 0]"
  }
  puts "scan: [llength [dict get $groups clk]] clk flops, [llength [dict get $groups csr_clk]] csr_clk flops"

  set scan_ins $::scan_free_ins
  set scan_outs $::scan_free_outs
  set chain_count [llength $scan_ins]
  set csr_flops [llength [dict get $groups csr_clk]]
  set csr_chains [expr {$csr_flops == 0 ? 0 : ($csr_flops + 999) / 1000}]
  set chain_plan [list clk [expr {$chain_count - $csr_chains}] csr_clk $csr_chains]

  # Synchronizer first stages, named by synthesis.
  set sync_first {}
  set channel [open $out_dir/sync_first.txt]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      dict set sync_first [string trim $line] 1
    }
  }
  close $channel

  # CHAIN ORDER
  # Flops are walked in a serpentine over horizontal bands and cut into chains
  # of equal length, so each chain covers one compact region.
  # Bands span the flops' own extent, so that a chain covers about one band
  # pair and starts and ends near the west edge, where the scan ports are.
  proc serpentine {points bands} {
    set low inf
    set high -inf
    foreach point $points {
      set y [lindex $point 2]
      set low [expr {min($low, $y)}]
      set high [expr {max($high, $y)}]
    }
    set band_height [expr {max(1.0, double($high - $low + 1) / $bands)}]
    set keyed {}
    foreach point $points {
      lassign $point item x y
      set band [expr {min($bands - 1, int(($y - $low) / $band_height))}]
      set key [expr {$band % 2 == 0 ? $x : -$x}]
      lappend keyed [list $band $key $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
  }

  # Flops that share a clock net stay together in a chain. Neighbours behind
  # different clock gates see the whole tree's OCV on their QN to SI hold
  # check, and such pairs were most of the tile's hold buffers (run r08).
  # Groups are walked in the serpentine order of their centres, and each
  # group's flops in a serpentine of their own.
  proc clock_grouped {flops bands} {
    set members [dict create]
    foreach flop $flops {
      dict lappend members [[[$flop findITerm CLK] getNet] getName] [list $flop {*}[$flop getLocation]]
    }
    set centres {}
    dict for {net points} $members {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      set count [llength $points]
      lappend centres [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set ordered {}
    foreach net [serpentine $centres $bands] {
      set points [dict get $members $net]
      set group_bands [expr {max(1, int(round(sqrt([llength $points]) / 3.0)))}]
      lappend ordered {*}[serpentine $points $group_bands]
    }
    return $ordered
  }

  set scan_enable [[$block findBTerm scan_enable] getNet]
  set chain_index 0
  set chain_report {}
  foreach {clock_name chains} $chain_plan {
    if {$chains == 0} continue
    set ordered [clock_grouped [dict get $groups $clock_name] [expr {2 * $chains}]]
    set total [llength $ordered]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $total / $chains}]
      set last [expr {($chain + 1) * $total / $chains - 1}]
      set members [lrange $ordered $first $last]

      # No chain may end on a synchronizer's first stage, whose capture is not
      # reliable at the end of shift.
      set end [expr {[llength $members] - 1}]
      while {$end > 0 && [dict exists $sync_first [[lindex $members end] getName]]} {
        set members [linsert [lrange $members 0 end-1] $end-1 [lindex $members end]]
        incr end -1
      }

      set scan_in [[$block findBTerm [lindex $scan_ins $chain_index]] getNet]
      set previous $scan_in
      foreach flop $members {
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_net_[$flop getName]"]
          [$flop findITerm QN] connect $previous
        }
      }

      # scan_out is tied low in the RTL: its tie cell goes and the port joins
      # the chain's last QN.
      set port [$block findBTerm [lindex $scan_outs $chain_index]]
      set tied [$port getNet]
      $port disconnect
      if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
          set inst [$iterm getInst]
          if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
          }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
          odb::dbNet_destroy $tied
        }
      }
      $port connect $previous
      regexp {\[([0-9]+)\]} [lindex $scan_ins $chain_index] -> port_index
      lappend chain_report [format "chain %2d %-8s %5d flops" $port_index $clock_name [llength $members]]
      incr chain_index
    }
  }
  source flow/sweep.tcl
  sweep_dead_cells
  puts [join $chain_report \n]
  set channel [open $out_dir/scan_chains.txt w]
  puts $channel [join $chain_report \n]
  close $channel

}
