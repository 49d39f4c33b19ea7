# Removes logic cells whose outputs reach no load and no port, and their dead
# nets, until none is left. The scan stitch leaves such cells behind where a
# tied scan_out port was driven through a buffer.
proc sweep_dead_cells {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      # The tree builder's dummy loads sit on clock nets and stay.
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {$on_clock} continue
      set outputs 0
      set live 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set live 1
        }
      }
      if {$outputs > 0 && !$live} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
  }
  # Nets left with no pin at all after their drivers went.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "sweep: $removed dead cells removed"
  return $removed
}
