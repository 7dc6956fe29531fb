# Overfilled core and a wide channel for the utilization check

# Add unplaced buffers worth a quarter of the core's area
set core_area [box_area [$block getCoreArea]]
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
set count [expr {int(ceil(0.25 * $core_area / $buffer_area))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $buffer bad_fill_$i
}
puts "bad edit: $count BUFx24 added, [format %.1f [expr {$count * $buffer_area}]] um2"

# Move the second partition from the west 10 um further east
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $partitions] > 1} {
  set inst [lindex [lsort -integer -index 0 $partitions] 1 1]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
  puts "bad edit: [$inst getName] moved 10 um east"
}
