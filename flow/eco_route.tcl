# The ECO stage's detailed route where it takes the changed nets alone
# (ECO_REROUTE=changed), in a session of its own for each attempt
# (flow/eco_route.sh). Such a route can stop with DRT-1231, a pin without an
# access point, on a net that it doesn't route (run r41: a scan-enable pin
# 130 um from any channel, 8 minutes in). The remedy is to take that net's
# wires too and route again from the guides; ECO_ROUTE_PINS names the file of
# the pins that stopped earlier attempts, one a line.
source flow/common.tcl

read_db $out_dir/6_eco_groute.odb
set block [ord::get_db_block]
if {$design eq "rtu_tile"} {
  set top_layer M6
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The level's ECO steps act through traces on later commands (the top's on the
# fill), so they are sourced in this session too.
if {[info exists ::env(ECO_SCRIPTS)] && [llength $::env(ECO_SCRIPTS)] > 0} {
  foreach script $::env(ECO_SCRIPTS) {
    source $script
  }
}

# The database escapes the brackets of instance names, and the router's
# message gives them so.
set taken 0
set channel [open $::env(ECO_ROUTE_PINS)]
foreach pin [split [string trim [read $channel]] \n] {
  if {$pin eq ""} continue
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    error "eco_route: no instance for $pin in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_route: $pin has no net"
  }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    error "eco_route: DRT-1231 on $pin, whose net [$net getName] has no wire to take"
  }
  odb::dbWire_destroy $wire
  incr taken
  puts "eco_route: the wires of [$net getName] ($pin) are taken too"
}
close $channel
puts "eco_route: $taken nets taken for pins that stopped earlier attempts"

file delete $out_dir/6_eco_drc.rpt
detailed_route -output_drc $out_dir/6_eco_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_END_ITER)
# The router writes no report for a clean route.
set route_violations 0
if {[file exists $out_dir/6_eco_drc.rpt]} {
  set channel [open $out_dir/6_eco_drc.rpt]
  set route_violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "eco_route: $route_violations violations after detailed routing"

source flow/eco_fill.tcl
