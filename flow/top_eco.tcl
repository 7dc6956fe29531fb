# Top timing ECO
source flow/top_vias.tcl

# Estimate the wires of the nets that the repair makes. The resizer gives a
# new net no wire at all unless a placement estimate was made in the session
# (on the lane, 2,395 test repeaters' nets read 0 fF without it and 1.3 to
# 2.0 fF with it), and the fourth pass's repair sized its buffers so. Each
# read_spef therefore follows a placement estimate, and replaces it on every
# extracted net.
rename ::read_spef ::frx_plain_read_spef
proc ::read_spef {args} {
  estimate_parasitics -placement
  ::frx_plain_read_spef {*}$args
}

# Buffer each lane output that is over the slew limit at the lane's pin
# A lane's output driver cannot be resized at the top, and repair_design
# judges the net on its own wire estimate, which leaves it alone (fifth
# pass: 915 pins over the limit, most of them boundary registers behind
# lane outputs whose routed wires detour around the congestion beside the
# centre column). A buffer at the pin takes the routed wire off the driver.
proc buffer_lane_outputs {} {
  set limit [expr {320.0 * 0.9}]
  set_max_transition $limit [current_design]
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "frx_lane"} continue
    dict set nets [get_full_name $net] $driver
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [lindex [get_lib_cells */BUFx6f_ASAP7_75t_R] 0]
  set count 0
  dict for {name driver} $nets {
    set lane [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set iterm [$lane findITerm [get_property $driver lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net $name -buffer_cell [get_name $buffer] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name lane_output_buffer_$count
    incr count
  }
  puts "eco: $count lane outputs over [format %.0f $limit] ps buffered at the lane's pin"
}

# Repair slew in a round only where ECO_SLEW is 1
# A repair buffer's new net is routed around the congestion: on the sixth
# pass the first round's repair at SS put a BUFx2 (wire14966) on a net
# that was then routed at 85 fF, 617 ps of delay at FF, and setup at FF fell
# to -317.2 ps on a hold buffer channel's SRAM address, with 273 pins over
# the slew limit at FF against 27 before (runs/top_sixth_pass_eco.rst).
proc slew_round {} {
  return [expr {![info exists ::env(ECO_SLEW)] || $::env(ECO_SLEW)}]
}

# Clock changes of a round marked :clock (ECO_CLOCK 1):
# flow/top_eco_clock.tcl
source flow/top_eco_clock.tcl
set ::clock_changes 0
proc clock_round {} {
  return [expr {[info exists ::env(ECO_CLOCK)] && $::env(ECO_CLOCK)}]
}

rename ::repair_design ::frx_plain_repair_design
proc ::repair_design {args} {
  if {![slew_round]} {
    puts "eco: no slew repair in this round"
    return
  }
  buffer_lane_outputs
  ::frx_plain_repair_design {*}$args
}

# Keep the registers, latches and clock gates at their sizes, and leave the
# clock tree alone
# A resized cell has every net on its pins routed again. On the sixth pass
# the first round's repair resized flip-flops for the slew at their outputs
# and clock buffers for the slew at their loads, so clock leaf nets and scan
# enable nets were routed again, around the congestion: one clock leaf net
# went from 2.3 to 65.7 fF and one scan enable net from 11.3 to 79.6 fF, and
# at FF the next round read 1,165 ps of slew at a clock pin and 1,340 ps at
# scan enable pins, with hold at -325 ps. The repair may not choose these
# cells, and the slew upsizing skips them and every driver of a clock net;
# a flip-flop's output is buffered instead.
proc keep_sequential_sizes {} {
  set cells [get_lib_cells -quiet {*/SDFH* */DFF* */DLL* */DHL* */ICG*}]
  set_dont_use $cells
  puts "eco: [llength $cells] register, latch and clock gate cells kept out of the repair"
}

rename ::replace_cell ::frx_plain_replace_cell
proc ::replace_cell {inst cell} {
  set db_inst [sta::sta_to_db_inst $inst]
  set clock_driver 0
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {[[$db_inst getMaster] isSequential] || $clock_driver} {
    puts "eco: [get_full_name $inst] ([get_property $inst ref_name]) left at its size"
    return
  }
  ::frx_plain_replace_cell $inst $cell
}

# Route globally on the route stage's layers and reserves
# The repair session reads the routed database without them, so without
# this the incremental global routing of the new nets could take any layer.
rename ::global_route ::frx_plain_global_route
proc ::global_route {args} {
  if {"-start_incremental" ni $args} {
    ::frx_plain_global_route {*}$args
    return
  }
  keep_sequential_sizes
  # Pads come out before the router follows the changes: taken out after
  # it, the first stopped the session with GRT-0703 (no routed segment at
  # a pin position)
  if {[clock_round]} {
    remove_region_pads
  }
  set_routing_layers -signal M2-$::env(MAX_LAYER) -clock $::env(ROUTE_CLOCK_LAYERS)
  # Count the routed wires against the full track capacity. With the route
  # stage's reserves (0.5 on M2 down to 0.1 on M6 and M7) on top of the wires
  # already routed, the rounds detoured every net that they routed again:
  # after the eighth pass's second ECO lane 4's lane_data[608], whose load
  # had gained a hold delay cell, read 56.1 fF against 5.3 fF before, and 123
  # lane outputs were more than twice their routed load. Globally routed
  # again after delay cells at the loads of 80 of lane 4's outputs, those
  # nets read 14.6 fF of wire on average with the reserves and 7.2 fF
  # without them.
  set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) 0.0
  set_macro_extension 2
  # The top's global route ends with overflow. Without this the hold
  # repair's own update of the routing stopped with GRT-0232; with it, the
  # hold repair at FF had not ended after 15 minutes.
  if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
    lappend args -allow_congestion
  }
  if {[slew_round]} {
    ::frx_plain_global_route {*}$args
    return
  }

  # A round without slew repair: the slew upsizing is defined by now, and
  # this round leaves it out
  proc ::upsize_slew_drivers {share} {
    puts "eco: no slew upsizing in this round"
  }
  ::frx_plain_global_route {*}$args
}

# Repair hold with delay cells at the failing pins
# repair_timing -hold on the routed top legalizes every cell between its
# moves; at FF on the sixth pass (1,349 endpoints under its margin) it
# stopped with GRT-0232 in its own update of the global routing. Each
# failing register, macro or lane input instead gets hold buffers of its
# own beside the pin, one a round, and only while the pin keeps its setup
# slack at SS (read from the file that flow/top_setup_slacks.tcl writes on
# the same parasitics), taken as 2.5 times the delay added here.
proc read_setup_slacks {} {
  set slacks [dict create]
  set file [open $::env(ECO_SETUP_SLACKS)]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "eco: setup slack line not understood: $line"
    }
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $slacks
}

# Free placement area (um2) in square bins of ECO_HOLD_BIN um: row area
# less the cells and hard blockages on it, made on the first call
proc hold_add_box {box sign} {
  set bin $::hold_bin
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  for {set bx [expr {$x0 / $bin}]} {$bx * $bin < $x1} {incr bx} {
    set ix [expr {min($x1, ($bx + 1) * $bin) - max($x0, $bx * $bin)}]
    if {$ix <= 0} continue
    for {set by [expr {$y0 / $bin}]} {$by * $bin < $y1} {incr by} {
      set iy [expr {min($y1, ($by + 1) * $bin) - max($y0, $by * $bin)}]
      if {$iy <= 0} continue
      dict incr ::hold_free "$bx,$by" [expr {$sign * $ix * $iy}]
    }
  }
}

proc hold_free_map {} {
  if {[info exists ::hold_free]} return
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::hold_bin [expr {round($::env(ECO_HOLD_BIN) * $dbu)}]
  set ::hold_free [dict create]
  set ::hold_targets [dict create]
  foreach row [$block getRows] {
    hold_add_box [$row getBBox] 1
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    hold_add_box [$inst getBBox] -1
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      hold_add_box [$blockage getBBox] -1
    }
  }
}

# Place a hold delay cell where there is room near its load pin. On the
# eighth pass every delay cell went to its load pin, and the legalizer, with
# the unchanged cells locked, put 149 of 1,796 more than 10 um from it (up
# to 47 um): 91 of them stood in the east SRAM stack's 10 um channel, whose
# bins are 97% full, among the boundary registers that capture the east
# lanes' data. Each such cell then drove the rest of a long net: 202 of the
# 339 pins over the slew limit at sign-off and all 24 capacitance misses.
# The cell now goes to the nearest bin within ECO_HOLD_NEAR um of the pin
# that has the cell's area and ECO_HOLD_SPARE um2 more free; failing that,
# to the first such bin on the way to the net's driver within
# ECO_HOLD_REACH um; failing both, to the pin as before. A trial that took
# bins on the way to the driver without a reach put delay cells beside the
# east lanes' output pins, 25 um from their registers across an SRAM, and
# their routed outputs came to 54 fF against 23 fF. Returns x y in um and
# the pin's x y in DBU.
proc hold_bin_room {key need} {
  return [expr {[dict exists $::hold_free $key] && [dict get $::hold_free $key] >= $need}]
}

proc hold_site {iterm cell} {
  hold_free_map
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin $::hold_bin
  set master [[ord::get_db] findMaster $cell]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set need [expr {$area + $::env(ECO_HOLD_SPARE) * $dbu * $dbu}]
  lassign [$iterm getAvgXY] found x0 y0
  set near [expr {$::env(ECO_HOLD_NEAR) * $dbu}]
  set reach [expr {$::env(ECO_HOLD_REACH) * $dbu}]

  # Nearest bin with room around the pin, at the point of it nearest the pin
  set best ""
  set column [expr {$x0 / $bin}]
  set row [expr {$y0 / $bin}]
  set span [expr {int(ceil(double($near) / $bin))}]
  for {set bx [expr {$column - $span}]} {$bx <= $column + $span} {incr bx} {
    for {set by [expr {$row - $span}]} {$by <= $row + $span} {incr by} {
      if {![hold_bin_room "$bx,$by" $need]} continue
      set px [expr {min(max($x0, $bx * $bin + $bin / 10), ($bx + 1) * $bin - $bin / 10)}]
      set py [expr {min(max($y0, $by * $bin + $bin / 10), ($by + 1) * $bin - $bin / 10)}]
      set distance [expr {abs($px - $x0) + abs($py - $y0)}]
      if {$distance > $near} continue
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py "$bx,$by" 1]
      }
    }
  }

  # Else the first bin with room on the way to the driver, within reach
  if {$best eq ""} {
    set net [$iterm getNet]
    set x1 $x0
    set y1 $y0
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x1 y1
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$other getAvgXY] found x1 y1
      }
    }
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set steps [expr {int($length / ($bin / 2.0))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set t [expr {double($step) / $steps}]
      set px [expr {round($x0 + $t * ($x1 - $x0))}]
      set py [expr {round($y0 + $t * ($y1 - $y0))}]
      if {abs($px - $x0) + abs($py - $y0) > $reach} break
      set key "[expr {$px / $bin}],[expr {$py / $bin}]"
      if {[hold_bin_room $key $need]} {
        set best [list 0 $px $py $key 2]
        break
      }
    }
  }

  if {$best eq ""} {
    set best [list 0 $x0 $y0 "" 0]
  }
  lassign $best distance x y key kind
  if {$key ne ""} {
    dict incr ::hold_free $key [expr {-round($area)}]
  }
  incr ::hold_site_count($kind)
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $x0 $y0]
}

proc insert_hold_delays {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slacks [read_setup_slacks]
  set first_slack [dict create]
  set count 0
  set held [dict create]
  for {set round 1} {$round <= 12} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    set inserted 0
    foreach path $paths {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {[llength [get_ports -quiet $name]]} continue
      if {![dict exists $first_slack $name]} {
        dict set first_slack $name $slack
      }
      set added [expr {max(0.0, $slack - [dict get $first_slack $name])}]
      set deficit [expr {$margin - $slack}]
      set cell [expr {$deficit > 12.0 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
      set step [expr {$deficit > 12.0 ? 25.0 : 12.0}]
      set setup [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : 300.0}]
      if {$setup - 2.5 * ($added + $step) < 10.0} {
        dict set held $name [list $slack $setup]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lassign [hold_site $iterm $cell] x y pin_x pin_y
      incr count
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list $x $y] -buffer_name hold_eco_$count -net_name hold_eco_${count}_net
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set ::hold_targets [[$other getInst] getName] [list $pin_x $pin_y [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        }
      }
      incr inserted
    }
    puts "eco: hold round $round, [llength $paths] endpoints under [format %.1f $margin] ps, $inserted hold buffers inserted"
    if {!$inserted} break
  }
  puts "eco: $count hold buffers in all, [dict size $held] endpoints left for their setup slack at SS"
  if {$count} {
    foreach kind {0 1 2} {
      if {![info exists ::hold_site_count($kind)]} {
        set ::hold_site_count($kind) 0
      }
    }
    puts "eco: hold buffers placed in a bin with room within $::env(ECO_HOLD_NEAR) um of the pin: $::hold_site_count(1), on the way to the driver within $::env(ECO_HOLD_REACH) um: $::hold_site_count(2), at the pin for want of room: $::hold_site_count(0)"
  }
  dict for {name entry} $held {
    puts "eco: hold at $name left at [format %.1f [lindex $entry 0]] ps, setup at SS [format %.1f [lindex $entry 1]] ps"
  }
  return $count
}

rename ::repair_timing ::frx_plain_repair_timing
proc ::repair_timing {args} {
  set at [lsearch -exact $args -hold_margin]
  if {"-hold" ni $args || ![info exists ::env(ECO_SETUP_SLACKS)] || $at < 0} {
    ::frx_plain_repair_timing {*}$args
    return
  }
  set inserted [insert_hold_delays [lindex $args $at+1]]
  # End a round that changed nothing here, with the database as it was
  if {!$inserted && ![slew_round] && !$::clock_changes} {
    foreach mark $::frx_via_marks {
      odb::dbProperty_destroy $mark
    }
    set ::frx_via_marks {}
    write_db $::env(OUT)/eco.odb
    puts "eco: nothing to repair in this round"
    exit 0
  }
}

# Report how far legalization took the new delay cells from their load pins
rename ::detailed_placement ::frx_plain_detailed_placement
proc ::detailed_placement {args} {
  ::frx_plain_detailed_placement {*}$args
  if {![info exists ::hold_targets] || ![dict size $::hold_targets]} return
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far 0
  set worst 0.0
  set moved 0
  set worst_move 0.0
  dict for {name target} $::hold_targets {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $target pin_x pin_y site_x site_y
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set move [expr {(abs($x - $site_x) + abs($y - $site_y)) / $dbu}]
    if {$distance > 10.0} {
      incr far
    }
    if {$move > 5.0} {
      incr moved
    }
    set worst [expr {max($worst, $distance)}]
    set worst_move [expr {max($worst_move, $move)}]
  }
  puts "eco: legalized, $far of [dict size $::hold_targets] hold buffers over 10 um from their load pins (farthest [format %.1f $worst] um), $moved over 5 um from the site chosen (farthest [format %.1f $worst_move] um)"
}

# Route in detail in a session of its own (flow/top_eco_route.tcl)
# The router keeps its copy of the design after an error. On the sixth
# pass DRT-1231 stopped the first detailed routing in the repair session
# with 13,590 markers; the second, in the same session, read no design,
# began from those 13,590 markers and ended its ten passes on exactly as
# many. This session therefore ends after global routing, with the database
# and the guides written for the routing session.
rename ::detailed_route ::frx_plain_detailed_route
proc ::detailed_route {args} {
  write_db $::env(OUT)/eco_global_route.odb
  write_guides $::env(OUT)/eco_global_route.guide
  puts "eco: repaired and routed globally; detailed routing follows in a session of its own"
  exit 0
}

source flow/eco.tcl
