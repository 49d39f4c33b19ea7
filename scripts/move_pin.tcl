# usage: MOVE_ODB=X.odb MOVE_PIN=clk MOVE_EDGE=north MOVE_LAYER=M5 MOVE_OUT=Y.odb openroad -exit -no_init scripts/move_pin.tcl
# Writes a copy of a database with one pin moved to the middle of an edge, as
# a bad input for the floorplan check.
read_db $::env(MOVE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

switch $::env(MOVE_EDGE) {
  north {set location [list [expr {$width / 2}] $height]; set size {0.024 0.2}}
  south {set location [list [expr {$width / 2}] 0]; set size {0.024 0.2}}
  west {set location [list 0 [expr {$height / 2}]]; set size {0.2 0.024}}
  east {set location [list $width [expr {$height / 2}]]; set size {0.2 0.024}}
}
place_pin -pin_name $::env(MOVE_PIN) -layer $::env(MOVE_LAYER) -location $location \
  -pin_size $size -force_to_die_boundary
file mkdir [file dirname $::env(MOVE_OUT)]
write_db $::env(MOVE_OUT)
