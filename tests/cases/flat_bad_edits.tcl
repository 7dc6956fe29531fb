# Bad timing and clock arrivals for the flat checks

# Read the top's parasitics over the joined nets
# Each net across a lane's edge is then left with the top's part alone.
read_spef $top_spef

# Widen the uncertainty past every period
set_clock_uncertainty -setup 20000 [all_clocks]
set_clock_uncertainty -hold 20000 [all_clocks]

# Lengthen the wire into a clock pin
# An assigned delay replaces the wire's own, so it is set to the wire's
# present delay plus the extra, late and early apart.
proc delay_clock_pin {pin extra} {
  set driver ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [$edge from_pin]
    }
  }
  $edges finish
  if {$driver eq ""} {
    error "no wire into [get_full_name $pin]"
  }
  foreach side {max min} {
    set wire [expr {[get_property $pin arrival_${side}_rise] - [get_property $driver arrival_${side}_rise]}]
    set_assigned_delay -net -$side -from $driver -to $pin [expr {$wire + $extra}]
  }
  puts "bad edit: $extra ps more wire from [get_full_name $driver] into [get_full_name $pin]"
}

# Delay the latest sink of every clock
foreach clock [array names ::latest_sink] {
  delay_clock_pin $::latest_sink($clock) 5000
}

# Delay the later end of the worst crossing
# Twice the sinks' delay keeps the crossing worse even where its other end
# is one of those sinks.
lassign $::crossing_worst launch capture difference
delay_clock_pin [expr {$difference >= 0 ? $launch : $capture}] 10000
