# Clock skew and insertion across the hierarchy

set sinks [clock_sinks]
set corner_name [string tolower $corner]

# Insertion limits by clock, none for clk_ring
foreach {clock limit} {clk_lane 600 clk_flit 720 clk_dec 720 clk_ring ""} {
  if {![dict exists $sinks $clock]} {
    incr misses
    puts "clock_skew_${clock}_${corner_name}_ps MISS (the clock reaches no register)"
    continue
  }

  # Find the earliest and latest sinks
  set pins [dict get $sinks $clock]
  set latest -1e30
  set earliest 1e30
  set highest -1e30
  foreach pin $pins {
    lassign [clock_arrival $pin] late nominal
    if {$late > $latest} {
      set latest $late
      set ::latest_sink($clock) $pin
    }
    if {$nominal < $earliest} {
      set earliest $nominal
      set first $pin
    }
    if {$nominal > $highest} {
      set highest $nominal
      set last $pin
    }
  }

  judge clock_skew_${clock}_${corner_name}_ps [expr {$highest - $earliest}] <= 100
  judge clock_insertion_${clock}_${corner_name}_ps $latest [expr {$limit eq "" ? "" : "<="}] $limit
  puts [format "  %d sinks, nominal arrival %.1f ps at %s to %.1f ps at %s, latest late arrival %.1f ps at %s" [llength $pins] \
          $earliest [get_full_name $first] $highest [get_full_name $last] $latest [get_full_name $::latest_sink($clock)]]
}
