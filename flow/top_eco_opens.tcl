# Routing of nets that the ECO left without wires

# Route nets left open by the ECO rounds
# On the eighth pass's third ECO the global router gave no guide to two of
# the :clock round's new clk_ring pad nets (clock_ring_pad_net15540 and
# clock_ring_pad_net15640, each between two cells a few rows apart), and
# the detailed router left both without a wire, with no marker; sign-off
# read them as opens. This session finds every net that has two pins or
# more and no wire, adds a guide over its pins on M1 to M3 where the global
# router gives none, and writes the database and guides for the routing
# session (flow/top_eco_route.tcl). Without such a net it writes the
# database unchanged as eco.odb.
source flow/top_vias.tcl
source flow/platform.tcl
read_db $::env(OUT)/$::env(IN).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the open nets
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open $net
  }
}
puts "eco opens: [llength $open] nets without wires[expr {[llength $open] ? ": [lmap net $open {$net getName}]" : ""}]"

# Check the routed result only (CHECK=1)
if {[info exists ::env(CHECK)] && $::env(CHECK)} {
  if {[llength $open]} {
    error "eco opens: [llength $open] nets still without wires after routing"
  }
  exit 0
}
if {![llength $open]} {
  write_db $::env(OUT)/eco.odb
  exit 0
}

# Route globally on the ECO's layers, without reserves
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) 0.0
set_macro_extension 2
global_route -start_incremental -allow_congestion
foreach net $open {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
global_route -end_incremental -allow_congestion
set guides $::env(OUT)/eco_global_route.guide
write_guides $guides

# Add a guide over the pins of each open net that has none
set in [open $guides]
set guided [dict create]
foreach line [split [read $in] "\n"] {
  dict set guided $line 1
}
close $in
set out [open $guides a]
set added 0
foreach net $open {
  if {[dict exists $guided [$net getName]]} continue
  set x0 ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set margin [expr {round(1.0 * $dbu)}]
  puts $out [$net getName]
  puts $out "("
  foreach layer {M1 M2 M3} {
    puts $out "[expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] $layer"
  }
  puts $out ")"
  incr added
}
close $out
puts "eco opens: guides added for $added nets"
write_db $::env(OUT)/eco_global_route.odb
