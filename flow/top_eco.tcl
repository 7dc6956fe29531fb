# Top timing ECO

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

rename ::repair_design ::frx_plain_repair_design
proc ::repair_design {args} {
  buffer_lane_outputs
  ::frx_plain_repair_design {*}$args
}

source flow/eco.tcl
