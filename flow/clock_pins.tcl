source flow/common.tcl

# CLOCK PINS OVER THE SLEW BAR
# Run with the typical corner alone (FLOW_CORNERS=typical), where the
# requirements put the clock-pin slew bar of 60 ps. Every input pin on a clock
# net whose slew lies over CLOCK_PIN_LIST_PS (55 ps, 5 ps under the bar, for
# what the ECO's reroute may add) is written to STAGE_clock_pins.txt as its
# net, the pin and its slew in ps. flow/clock_repeaters.tcl reads the list.
if {$corners ne "typical"} {
  error "clock_pins.tcl takes the typical corner alone, set FLOW_CORNERS=typical"
}
set stage $::env(CLOCK_PINS_STAGE)
set list_ps 55.0
read_db $out_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $out_dir/$stage.spef

set block [ord::get_db_block]
set lines {}
set pins 0
set worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    # Register, clock-gate and tile clock pins; the tree's own buffers are
    # not clock pins.
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "clock_pins: no single timing pin for $name"
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "clock_pins: no slew on $name"
    }
    incr pins
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $list_ps} {
      lappend lines [list [$net getName] $name [format %.1f $slew]]
    }
  }
}
if {$pins == 0} {
  error "clock_pins: no clock pin found"
}
set channel [open $out_dir/${stage}_clock_pins.txt w]
puts $channel "# $stage: $pins clock pins at the typical corner, worst [format %.1f $worst] ps, [llength $lines] over $list_ps ps"
foreach line $lines {
  puts $channel $line
}
close $channel
puts "clock_pins: $pins clock pins, worst [format %.1f $worst] ps, [llength $lines] over $list_ps ps"
