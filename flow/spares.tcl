# Spare cells for metal-only changes
# Each group shares one tie-low cell for its inputs and leaves its outputs open.
proc place_spares {columns rows box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set db [ord::get_db]
  set tie [$db findMaster TIELOx1_ASAP7_75t_R]
  set kinds {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R AO22x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R}
  set count 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) * $dbu}]
      set y [expr {($y0 + ($row + 0.5) * ($y1 - $y0) / $rows) * $dbu}]
      set group spare_${column}_${row}

      # Create the tie cell and its net
      set tie_inst [odb::dbInst_create $block $tie ${group}_tie]
      $tie_inst setLocation [expr {int($x)}] [expr {int($y)}]
      $tie_inst setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${group}_low]
      [$tie_inst findITerm L] connect $tie_net

      # Create the spares beside it, inputs on the tie net
      set offset 0
      foreach kind $kinds {
        set master [$db findMaster $kind]
        set inst [odb::dbInst_create $block $master ${group}_[string map {_ASAP7_75t_R ""} $kind]]
        incr offset [$tie getWidth]
        $inst setLocation [expr {int($x) + $offset}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        incr offset [$master getWidth]
        incr count
      }
    }
  }
  # Connect their supplies before dont_touch keeps global_connect off them
  add_global_connection -net VDD -inst_pattern {spare_.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {spare_.*} -pin_pattern {^VSS$} -ground
  global_connect
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*]
  puts "spares: $count spare cells in [expr {$columns * $rows}] groups"
}
