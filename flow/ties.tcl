# CONSTANT PINS
# Synthesis maps each constant to a tie cell and puts a buffer on each wire
# name that carries it (insbuf), so one buffer can drive the same zero to
# pins of four tiles across the die. Such nets gave the top's worst slew in
# run r15 (611 ps) and its 90 tile pins over the limit in run r27 (the zero
# bits of pair_ret_tag). Those buffers go, and every load of a tie cell gets
# a tie cell of its own beside it. A buffer that drives a port stays.
proc split_tie_nets {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} continue
      set tie 0
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          set tie 1
        }
      }
      if {!$tie} continue
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed
      set changed 1
    }
  }
  puts "ties: $removed buffers on tie nets removed"
  set ports {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TIEHI* $name]} {
      dict set ports $name H
    } elseif {[string match TIELO* $name]} {
      dict set ports $name L
    }
  }
  dict for {cell pin} $ports {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$pin
  }
}
