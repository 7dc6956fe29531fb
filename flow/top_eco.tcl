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
  set_routing_layers -signal M2-$::env(MAX_LAYER) -clock $::env(ROUTE_CLOCK_LAYERS)
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-M5 0.2
  set_global_routing_layer_adjustment M6-$::env(MAX_LAYER) 0.1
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
      lassign [$iterm getAvgXY] found x y
      incr count
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_eco_$count -net_name hold_eco_${count}_net
      incr inserted
    }
    puts "eco: hold round $round, [llength $paths] endpoints under [format %.1f $margin] ps, $inserted hold buffers inserted"
    if {!$inserted} break
  }
  puts "eco: $count hold buffers in all, [dict size $held] endpoints left for their setup slack at SS"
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
  if {!$inserted && ![slew_round]} {
    foreach mark $::frx_via_marks {
      odb::dbProperty_destroy $mark
    }
    set ::frx_via_marks {}
    write_db $::env(OUT)/eco.odb
    puts "eco: nothing to repair in this round"
    exit 0
  }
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
