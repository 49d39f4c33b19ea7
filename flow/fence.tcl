set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The spine lies between the tile rows.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_low [$core yMin]
set spine_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}

set depth [expr {round($fence_depth_um * $units)}]
set clearance [expr {round(2.0 * $units)}]
foreach {prefix side} {u_pass_west west u_pass_east east} {
  if {$side eq "west"} {
    set x_low [$core xMin]
    set x_high [expr {$x_low + $depth}]
  } else {
    set x_high [$core xMax]
    set x_low [expr {$x_high - $depth}]
  }
  set region [odb::dbRegion_create $block fence_$prefix]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_low [expr {$spine_low + $clearance}] $x_high [expr {$spine_high - $clearance}]
  set group [odb::dbGroup_create $region fence_$prefix]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "fence: no cells of $prefix"
  }
  puts [format "fence: %d cells of %s in x %.3f to %.3f, y %.3f to %.3f um" $count $prefix \
    [expr {$x_low / double($units)}] [expr {$x_high / double($units)}] \
    [expr {($spine_low + $clearance) / double($units)}] [expr {($spine_high - $clearance) / double($units)}]]
}

# CHANNELS
# Blockages over the channels' free row sites, made when the stage first
# legalizes, after global placement (flow/channels.tcl).
source flow/channels.tcl
proc channel_blockages_at_legalization {args} {
  if {[llength [[ord::get_db_block] getBlockages]] == 0} {
    make_channel_blockages
  }
}
trace add execution detailed_placement enter channel_blockages_at_legalization
