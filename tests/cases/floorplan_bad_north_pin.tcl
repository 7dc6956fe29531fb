# Flit pins over an SRAM stack for the floorplan check

# Move the first four flit_data pins over the first SRAM found
set sram ""
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set sram [$inst getBBox]
    break
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  if {$moved == 4 || $sram eq "" || ![string match flit_data* [$bterm getName]]} continue
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set pin_width [expr {[$box xMax] - [$box xMin]}]
  set x [expr {[$sram xMin] + 1000 + $moved * 2 * $pin_width}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x [$box yMin] [expr {$x + $pin_width}] [$box yMax]
  $bpin setPlacementStatus PLACED
  incr moved
}
puts "bad edit: $moved flit_data pins moved over an SRAM"
