# CLOCK REPEATERS
# Sourced by flow/eco.tcl (ECO_SCRIPTS). The tree builder hangs a register that
# lies far from its cluster on the cluster's leaf net: in run r34 the flop
# u_hit_collector.g_column[2].g_next.u_merge.tile_ack[0] sat 128 um from its
# leaf driver, a BUFx16f, whose output slew was 16.9 ps at TT, and its clock
# pin read 63.3 ps against the bar of 60 ps, all of it in the leaf wire. A
# larger driver cannot help there, so each listed pin gets a repeater halfway
# along its wire, which halves each wire and quarters its RC. The pins come
# from flow/clock_pins.tcl on the routed database at the typical corner
# (STAGE_clock_pins.txt). The repeater is new, so the ECO routes its input and
# output nets again, on the clock layers.
set clock_pin_list $out_dir/6_route_clock_pins.txt
if {![file exists $clock_pin_list]} {
  error "clock_repeaters: no list $clock_pin_list"
}
set channel [open $clock_pin_list]
set far_pins {}
set header ""
foreach line [split [read $channel] \n] {
  if {[string match #* $line]} {
    set header $line
    continue
  }
  if {[string trim $line] eq ""} continue
  lassign $line net_name pin_name slew
  dict lappend far_pins $net_name $pin_name
}
close $channel
if {$header eq ""} {
  error "clock_repeaters: $clock_pin_list has no header line"
}
puts "clock_repeaters: $header"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_index 0
dict for {net_name pin_names} $far_pins {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock_repeaters: no net $net_name"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "clock_repeaters: no driver on $net_name"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sink_x 0.0
  set sink_y 0.0
  set pins {}
  foreach pin_name $pin_names {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "clock_repeaters: no single pin $pin_name"
    }
    lappend pins $pin
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "clock_repeaters: no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    set sink_x [expr {$sink_x + $x}]
    set sink_y [expr {$sink_y + $y}]
  }
  set count [llength $pin_names]
  set x [expr {($driver_x + $sink_x / $count) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sink_y / $count) / 2.0 / $dbu}]
  # The repeater is made in the database: insert_buffer stopped the ECO session
  # (SIGFPE in the legalizer's pointOffMacro, after remove_fillers). The ECO's
  # legalization places it, and its incremental global route routes its nets.
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clk_repeater_$repeater_index]
  set new_net [odb::dbNet_create $block clk_repeater_net_$repeater_index]
  if {$repeater eq "NULL" || $new_net eq "NULL"} {
    error "clock_repeaters: could not make clk_repeater_$repeater_index"
  }
  $new_net setSigType CLOCK
  $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $new_net
  foreach pin_name $pin_names {
    set slash [string last / $pin_name]
    set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect $new_net
  }
  lassign [$repeater getLocation] repeater_x repeater_y
  puts "clock_repeaters: [$repeater getName] [[$repeater getMaster] getName] at [format {%.1f %.1f} [expr {double($repeater_x) / $dbu}] [expr {double($repeater_y) / $dbu}]] um, net [$new_net getName], on $net_name for $count pin(s): $pin_names"
  incr repeater_index
}
puts "clock_repeaters: $repeater_index repeaters"
