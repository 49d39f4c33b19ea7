# usage: MOVE_ODB=X.odb MOVE_OUT=Y.odb [MOVE_DX_UM=3.0] openroad -exit -no_init scripts/move_tile.tcl
# Writes a copy of the top's database with the east-most tile of the north row
# moved east, as a bad input for the floorplan check.
read_db $::env(MOVE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set dx [expr {round([expr {[info exists ::env(MOVE_DX_UM)] ? $::env(MOVE_DX_UM) : 3.0}] * $dbu)}]

set moved ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 < $middle} continue
  if {$moved eq "" || [$box xMin] > [[$moved getBBox] xMin]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "move_tile: no tile in the north row"
}

lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $dx}] $y
$moved setPlacementStatus FIRM
puts [format "move_tile: %s moved %.3f um east" [$moved getName] [expr {double($dx) / $dbu}]]
file mkdir [file dirname $::env(MOVE_OUT)]
write_db $::env(MOVE_OUT)
