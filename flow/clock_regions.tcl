# Clock region placement

# The cells of one clock region, by instance name expressions. The names
# keep the escapes of their brackets (g_lane\[0\]).
proc region_cells {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Stack cells in a column at x (um), centred on y (um), alternately above and
# below it; the legalizer then puts each on the nearest free site
proc stack_cells {cells x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set step [expr {round(0.27 * $dbu)}]
  set index 0
  foreach inst $cells {
    set offset [expr {(($index + 1) / 2) * $step * ($index % 2 ? 1 : -1)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) + $offset}]
    $inst setPlacementStatus PLACED
    incr index
  }
}

# Move the glue cells of moved region cells with them: a cell that is no
# register and whose every signal neighbour is a moved cell, a hardened
# block's pin or a port goes to the centre of its moved neighbours. On the
# sixth pass an inverter between two registers of the ack/NAK clock site, and
# one between lane 6's reset register and the lane's pin, stayed where global
# placement had put them, far from both (326 ps of slew on one). Two rounds
# take chains of two such cells.
proc move_glue_cells {cells} {
  set moved [dict create]
  foreach inst $cells {
    dict set moved $inst 1
  }
  set glued 0
  for {set round 0} {$round < 2} {incr round} {
    set candidates [dict create]
    dict for {inst -} $moved {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          set master [$cell getMaster]
          if {[dict exists $moved $cell] || [$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]} continue
          dict set candidates $cell 1
        }
      }
    }
    dict for {cell -} $candidates {
      set xs {}
      set ys {}
      set glue 1
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $cell || [[$neighbour getMaster] isBlock]} continue
          if {![dict exists $moved $neighbour]} {
            set glue 0
            break
          }
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
        if {!$glue} break
      }
      if {!$glue || ![llength $xs]} continue
      $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $cell setPlacementStatus PLACED
      dict set moved $cell 1
      incr glued
    }
  }
  puts "clock regions: $glued glue cells moved with their region cells"
}

# Move each chain of inverters and buffers from a region register to a lane
# input to the register, and give a chain that also drives other loads a
# copy of its own. On the seventh pass lane 6's rst_lane and deskew_start
# each ran from its site register through cells that global placement had
# put in the centre column, 180 um away and back through four repeaters, and
# missed setup by 11.6 ps at SS: an inverter with a second load there, and
# an inverter and a buffer that the glue move left, since each waited for
# the other. A cell of a copied chain left without a load is removed.
proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc split_lane_input_chains {cells} {
  set block [ord::get_db_block]
  set moved [dict create]
  foreach inst $cells {
    dict set moved $inst 1
  }
  set split 0
  set removed 0
  set moved_chains 0
  foreach lane [$block getInsts] {
    if {![[$lane getMaster] isBlock]} continue
    foreach pin [$lane getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

      # Walk back through single-input cells to a region register
      set chain {}
      set shared 0
      set driver [signal_driver $net]
      while {$driver ne "NULL" && [llength $chain] < 4} {
        set inst [$driver getInst]
        if {[dict exists $moved $inst] || [[$inst getMaster] isBlock]} break
        set inputs [signal_inputs $inst]
        if {[[$inst getMaster] isSequential] || [llength $inputs] != 1} {
          set driver NULL
          break
        }
        if {[llength [[$driver getNet] getITerms]] > 2} {
          set shared 1
        }
        lappend chain $inst
        set driver [signal_driver [[lindex $inputs 0] getNet]]
      }
      if {![llength $chain] || $driver eq "NULL" || ![dict exists $moved [$driver getInst]]} continue

      # Move a chain of its own to the register
      lassign [[$driver getInst] getLocation] x y
      if {!$shared} {
        foreach inst $chain {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          dict set moved $inst 1
        }
        incr moved_chains
        continue
      }

      # Copy a shared chain from the register to the pin
      set source [$driver getNet]
      set index 0
      foreach inst [lreverse $chain] {
        set name "lane_input_chain_${split}_$index"
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        foreach iterm [$inst getITerms] {
          set mterm [[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm $mterm] connect $source
          } elseif {[$iterm isOutputSignal]} {
            [$copy findITerm $mterm] connect $copy_net
          }
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        dict set moved $copy 1
        set source $copy_net
        incr index
      }
      $pin disconnect
      $pin connect $source
      puts "clock regions: [$lane getName]/[[$pin getMTerm] getName] given a chain of [llength $chain] cells of its own"

      # Remove the old cells that drive nothing now
      foreach inst $chain {
        set output NULL
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set output $iterm
          }
        }
        set out_net [$output getNet]
        if {[llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]]} break
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
      }
      incr split
    }
  }
  puts "clock regions: $moved_chains lane input chains moved to their region registers, $split copied from them, $removed old cells removed"
}

# Keep the clock gates out of the timing repair: the top's placement and
# clock tree stages repair without cloning any gate, since the plan draws
# one gate for each region and lane pin. The clock tree builder still copies
# lane 0's clk_lane gate (clone_1_u_clock_lane0.u_lane_gate.u_icg) to drive
# the lane's pin apart from the site's registers.
if {![llength [info commands frx_repair_timing]]} {
  rename repair_timing frx_repair_timing
  proc repair_timing {args} {
    frx_repair_timing -skip_gate_cloning {*}$args
  }
}

# Move each lane site into the channel beside its lane's clock pins, the clock
# entry to the clk_lane pin and the ack/NAK port into the east strip. The
# global placer keeps out of the channels and strips, whose soft blockages
# keep the lane buses' M6 tracks free, so these regions are placed by name.
proc place_clock_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  set all_cells {}

  # Put each lane site at its lane's clk_lane pin, 0.5 um into the channel
  foreach lane_inst [$block getInsts] {
    if {[[$lane_inst getMaster] getName] ne "frx_lane"} continue
    regexp {(\d+)$} [$lane_inst getName] -> lane
    lassign [[$lane_inst findITerm clk_lane] getAvgXY] found pin_x pin_y
    set box [$lane_inst getBBox]
    set cells [region_cells [list "^u_clock_lane${lane}\\." "^u_deskew_control\\.g_lane\\\\?\\\[${lane}\\\\?\\\]\\."]]
    if {![llength $cells]} {
      error "clock regions: no cells of lane site $lane"
    }
    if {[$lane_inst getOrient] eq "R0"} {
      set x [expr {[$box xMax] / double($dbu) + 0.5}]
    } else {
      set x [expr {[$box xMin] / double($dbu) - 2.5}]
    }
    stack_cells $cells $x [expr {$pin_y / double($dbu)}]
    incr moved [llength $cells]
    lappend all_cells {*}$cells
    puts "clock regions: lane site $lane, [llength $cells] cells at x [format %.2f $x] um"
  }

  # Put the clock entry at the clk_lane pin
  set clock_port [$block findBTerm clk_lane]
  set cells [region_cells {{^u_clock_entry\.}}]
  if {$clock_port ne "NULL" && [llength $cells]} {
    set pin_box [$clock_port getBBox]
    set x [expr {[$pin_box xMin] / double($dbu) - 4.0}]
    set y [expr {[$core yMin] / double($dbu) + 8.0}]
    stack_cells $cells $x $y
    incr moved [llength $cells]
    lappend all_cells {*}$cells
    puts "clock regions: clock entry, [llength $cells] cells"
  }

  # Put the ack/NAK port in the east strip beside its pins
  set sum 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match acknak_* [$bterm getName]] && [$bterm getName] ne "clk_dec_out"} continue
    set pin_box [$bterm getBBox]
    set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set cells [region_cells {{^u_acknak_port\.} {^u_clock_acknak\.}}]
  if {$count && [llength $cells]} {
    set x [expr {[$core xMax] / double($dbu) - $::env(TOP_STRIP) + 0.5}]
    stack_cells $cells $x [expr {$sum / $count / $dbu}]
    incr moved [llength $cells]
    lappend all_cells {*}$cells
    puts "clock regions: ack/NAK port, [llength $cells] cells at x [format %.2f $x] um"
  }
  puts "clock regions: $moved cells moved"
  split_lane_input_chains $all_cells
  move_glue_cells $all_cells
}

# Move each SRAM stack's channel logic into the channel between its facing
# pairs, so that the stack's read capture, write staging and SRAM control sit
# on the branch of its SRAM clock pins. The placer otherwise pulls them
# towards the assembly in the centre column. The cells are spread over the
# channel's height in the order of their placed heights, and the legalizer
# puts them on its rows. A fence served neither placer: global placement
# diverged with it (GPL-0307), and the legalizer found no site in it for
# the channel's registers (DPL-0017) at 39% of its rows' area.
proc place_stack_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(1.0 * $dbu)}]
  set all_cells {}
  foreach side {west east} first {0 4} {
    set mirrored_x1 0
    set upright_x0 [[$block getDieArea] xMax]
    set y0 [[$block getDieArea] yMax]
    set y1 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
      if {![regexp {g_sram\\?\[(\d+)} [$inst getName] -> index]} continue
      if {$index < $first || $index >= $first + 4} continue
      set box [$inst getBBox]
      if {[$inst getOrient] eq "MY"} {
        set mirrored_x1 [expr {max($mirrored_x1, [$box xMax])}]
      } else {
        set upright_x0 [expr {min($upright_x0, [$box xMin])}]
      }
      set y0 [expr {min($y0, [$box yMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set cells {}
    foreach inst [region_cells [list "^u_hold_buffer\\.u_${side}_channel\\." "^u_clock_${side}_stack\\."]] {
      if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
      }
    }
    if {![llength $cells] || $upright_x0 - $mirrored_x1 < 2 * $halo} {
      error "clock regions: no channel or no cells for the $side stack"
    }
    # Spread the cells over the channel's height in the order of their
    # heights, four to a row of the spread
    set x0 [expr {$mirrored_x1 + $halo}]
    set x1 [expr {$upright_x0 - $halo - round(1.5 * $dbu)}]
    set order {}
    set area 0
    foreach inst $cells {
      lappend order [list [lindex [$inst getLocation] 1] $inst]
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set index 0
    set count [llength $order]
    foreach entry [lsort -integer -index 0 $order] {
      set inst [lindex $entry 1]
      set x [expr {$x0 + ($index % 4) * ($x1 - $x0) / 4}]
      set y [expr {$y0 + ($index * ($y1 - $y0 - round(0.54 * $dbu))) / $count}]
      $inst setLocation $x $y
      incr index
    }
    set box_area [expr {double($upright_x0 - $mirrored_x1 - 2 * $halo) * ($y1 - $y0)}]
    lappend all_cells {*}$cells
    puts "clock regions: $side stack channel, [llength $cells] cells in [format %.2f [expr {($upright_x0 - $mirrored_x1 - 2 * $halo) / double($dbu)}]] um, [format %.0f [expr {100.0 * $area / $box_area}]]% of its area"
  }
  move_glue_cells $all_cells
}
