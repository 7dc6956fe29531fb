# Top routing
source flow/platform.tcl
source flow/checks.tcl
source flow/top_vias.tcl
read_corners {SS}

# Global routing with its repair, then detailed routing in a later session
set phase $::env(ROUTE_PHASE)
read_db $::env(OUT)/[expr {$phase eq "detail" ? "global_route" : "cts"}].odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(ROUTE_CLOCK_LAYERS)

if {$phase eq "global"} {
  # Leave room on the crowded lower layers
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-M5 0.2
  set_global_routing_layer_adjustment M6-$top_layer 0.1
  set_macro_extension 2

  # Route the clock nets without the tree's non-default rule
  # With it, the global router spent a round of congestion iterations on
  # each clock root net in turn, dropping the rule from one net a round, and
  # the top has 130 of them (121 behind the slot table's clock gates).
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "route: non-default rule taken off $cleared clock nets"

  # Count the pins over their slew or capacitance limit
  proc count_electrical_violators {} {
    with_output_to_variable violators {
      report_check_types -max_slew -max_capacitance -violators
    }
    return [regexp -all -line {\(VIOLATED\)} $violators]
  }

  # Route globally
  # A few gcells over the lanes end over capacity (16 on the seventh pass),
  # and the detailed router, which sees every track, clears them.
  global_route -congestion_iterations 10 -congestion_report_file $::env(OUT)/congestion.rpt -verbose -allow_congestion

  # Repair slew and capacitance on global-route parasitics, with a margin
  # On the seventh pass this repair ran on placement estimates, which showed
  # no slew miss, while global-route parasitics showed 706 and the routed
  # top 1,054 (at SS, mostly weak flip-flop outputs). The routed slews read
  # about 10% over the global route's and the placement estimates about 40%
  # under them. With global-route parasitics as the resizer's own source,
  # each net it changed was routed again at once, and no buffer was in after
  # ten minutes; they are therefore read as SPEF over a placement estimate,
  # which gives the repair's new nets their wires. The nets that the repair
  # and the legalizer touch are routed again incrementally, so the others
  # keep the routes that the repair judged. Nets that the legalizer moved
  # can still be routed around the congestion, so the repair runs again on
  # the new routes, up to ROUTE_REPAIR_ROUNDS times.
  set spef $::env(OUT)/global_route_repair.spef
  for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    estimate_parasitics -global_routing -spef_file $spef
    estimate_parasitics -placement
    read_spef $spef
    set over [count_electrical_violators]
    puts "route: repair round $round, $over slew and capacitance pins over the limit on global-route parasitics"
    if {!$over} break
    global_route -start_incremental
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
    repair_timing -setup -setup_margin 0 -max_passes 2000 -repair_tns 100 -skip_buffer_removal
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental -congestion_report_file $::env(OUT)/congestion_repair.rpt -allow_congestion
  }

  # Report timing and slew on the final global route
  estimate_parasitics -global_routing
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  puts "route: [count_electrical_violators] slew and capacitance pins over the limit on global-route parasitics"
  write_db $::env(OUT)/global_route.odb
  write_guides $::env(OUT)/global_route.guide
  exit
}

# Check antennas; the kit has no antenna rules, so this must find nothing
read_guides $::env(OUT)/global_route.guide
repair_antennas
check_antennas

# Route in detail
set_thread_count [ord::thread_count]
detailed_route -output_drc $::env(OUT)/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
write_db $::env(OUT)/route.odb
