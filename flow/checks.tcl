# Flow checks

# Stop on any object query that matches nothing while a constraint file is
# read, unless the query says -quiet
proc read_constraints {files} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::frx_plain_$command
    proc ::$command {args} [string map [list NAME $command] {
      set found [::frx_plain_NAME {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraint matches nothing: NAME $args"
      }
      return $found
    }]
  }
  set code [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::frx_plain_$command ::$command
  }
  if {$code} {
    error $message
  }
}

# Stop on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
  with_output_to_variable text {
    check_setup -verbose -no_clock -loops -generated_clocks
  }
  if {[string trim $text] ne ""} {
    puts $text
    error "check_setup is not clean"
  }

  # List the unconstrained endpoints
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
  }
  set endpoints {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend endpoints $name
    }
  }

  # Let forwarded clock ports pass, which are clock sources and not data
  set forwarded {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend forwarded [get_full_name $source]
    }
  }

  # Let scan outputs pass only while no scan flop exists
  # The lanes' views give their unstitched scan outputs no arcs.
  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set unstitched {}
  set open {}
  foreach name $endpoints {
    if {$name in $forwarded} continue
    if {!$scan_flops && [string match scan_out* $name]} {
      lappend unstitched $name
      continue
    }
    lappend open $name
  }
  if {[llength $open]} {
    puts "unconstrained endpoints: [join [lrange $open 0 19] { }]"
    error "[llength $open] endpoints are unconstrained"
  }
  if {[llength $unstitched]} {
    puts "constraints: scan not inserted yet, [llength $unstitched] scan outputs not judged"
  }
  puts "constraints: check_setup clean"
}

# Stop on a supply pin that is on no net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are on no net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "supplies: every supply pin connected"
}

# Stop on a macro that is unplaced, outside the core or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macro $name is not placed"
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name has orientation [$inst getOrient]"
    }
    foreach {other others} $boxes {
      lassign $others x0 y0 x1 y1
      if {[lindex $edges 0] < $x1 && $x0 < [lindex $edges 2] && [lindex $edges 1] < $y1 && $y0 < [lindex $edges 3]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name $edges
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Time the scan enable as a clk_lane input in the flow, so that its net gets
# buffers. It is held constant in both sign-off modes and changes only while
# the clocks are slow, so it is given the whole clk_lane period and no hold
# check, which would otherwise pad every scan flop's SE pin.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk_lane -max 0 [get_ports scan_en]
  set_input_delay -clock clk_lane -min 0 [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# Clock pins of the edge-triggered registers that a clock alone reaches
# all_registers -clock also returns the registers of clocks generated from
# it, behind the dividers; their pins carry only the generated clock.
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clocks eq [list $clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean clock arrival (ps) at the registers of a clock, at the slowest corner
# loaded
proc mean_clock_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [clock_register_pins $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "mean_clock_arrival: no arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "mean_clock_arrival: no registers on $clock"
  }
  return [expr {$sum / $count}]
}
