# Clock arrival difference on crossings

set corner_name [string tolower $corner]
set related {clk_lane clk_flit clk_dec}

# Map each sink to its clock
set sink_clock {}
dict for {clock pins} [clock_sinks] {
  foreach pin $pins {
    dict set sink_clock [get_full_name $pin] $clock
  }
}

# Walk every crossing from its capture pin back to its launch registers
set worst {}
set pairs 0
foreach launch $related {
  foreach capture $related {
    if {$launch eq $capture} continue

    # Keep only the endpoint pins, because a later property query can search
    # again and free the path ends
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1]
    set end_pins [lmap end $ends {$end pin}]
    unset ends
    set ports 0
    set found 0
    foreach end_pin $end_pins {
      if {[get_property $end_pin is_port]} {
        incr ports
        continue
      }

      # Find the clock pin of the capture register, SRAM or clock gate
      set capture_pin ""
      foreach pin [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "direction == input && is_clock"] {
        if {$capture in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
          set capture_pin $pin
        }
      }
      if {$capture_pin eq ""} {
        error "no $capture clock pin beside the endpoint [get_full_name $end_pin]"
      }
      lassign [clock_arrival $capture_pin] late capture_time

      # Compare with each launch register on the other clock
      foreach start [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs enabled] {
        set name [get_full_name $start]
        if {![dict exists $sink_clock $name] || [dict get $sink_clock $name] ne $launch} continue
        lassign [clock_arrival $start] late launch_time
        set difference [expr {$launch_time - $capture_time}]
        set level [level_of $start]
        if {$level eq "top"} {
          set level [level_of $capture_pin]
        }
        incr found
        if {![dict exists $worst $level] || abs($difference) > abs([lindex [dict get $worst $level] 0])} {
          dict set worst $level [list $difference $start $capture_pin $launch $capture]
        }
      }
    }
    incr pairs $found
    puts "  $launch to $capture: [llength $end_pins] endpoints, $found register pairs, $ports output ports left out"
  }
}
if {!$pairs} {
  error "no crossing found among $related"
}

# Judge each lane instance and the top
set overall 0.0
foreach level [concat $lanes top] {
  if {![dict exists $worst $level]} {
    puts "crossing_arrival_${level}_${corner_name}_ps none, no crossing found"
    continue
  }
  lassign [dict get $worst $level] difference start capture_pin launch capture
  judge crossing_arrival_${level}_${corner_name}_ps [expr {abs($difference)}] <= 80
  puts [format "  %s at %s, %+.1f ps against %s at %s" $launch [get_full_name $start] $difference \
          $capture [get_full_name $capture_pin]]
  if {abs($difference) >= $overall} {
    set overall [expr {abs($difference)}]
    set ::crossing_worst [list $start $capture_pin $difference]
  }
}
judge crossing_arrival_${corner_name}_ps $overall <= 80
