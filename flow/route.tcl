# Routing
source flow/platform.tcl
source flow/checks.tcl
set hold_session [expr {[info exists ::env(HOLD_SESSION)] && $::env(HOLD_SESSION)}]
if {$hold_session} {
  read_corners {SS}
} else {
  read_corners {SS FF}
}
# Phases: all in one session (the lane), or global routing with its repair,
# then detailed routing in a later session (the top)
set phase [expr {[info exists ::env(ROUTE_PHASE)] ? $::env(ROUTE_PHASE) : "all"}]
read_db $::env(OUT)/[expr {$phase eq "detail" ? "global_route" : "cts"}].odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set top_layer $::env(MAX_LAYER)

if {$phase in {all global}} {
  # Keep signals between M2 and the level's top layer, and clocks on the
  # layers that the level's settings give
  set_routing_layers -signal M2-$top_layer -clock $::env(ROUTE_CLOCK_LAYERS)

  # Leave room on the crowded lower layers
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4-M5 0.2
  # Above M5 the top carries the lane buses over the lanes; its wide pitch and
  # the power straps, which the router counts, leave less to reserve
  if {$top_layer ne "M5"} {
    set_global_routing_layer_adjustment M6-$top_layer 0.1
  }
  set_macro_extension 2

  # At the top, route the clock nets without the tree's non-default rule.
  # With it, the global router spent a round of congestion iterations on
  # each clock root net in turn, dropping the rule from one net a round, and
  # the top has 130 of them (121 behind the slot table's clock gates).
  if {[info exists ::env(ROUTE_CLOCK_NDR)] && !$::env(ROUTE_CLOCK_NDR)} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
      }
    }
    puts "route: non-default rule taken off $cleared clock nets"
  }

  # Route globally. Over a hardened block the global router keeps about a
  # third of M6's tracks (the top's M6 resources rose from 1,244,483 to
  # 1,652,963 with the lanes taken out), while the lanes leave M6 empty. The
  # top therefore lets global routing end with overflow over the lanes and
  # leaves it to the detailed router, which sees every track.
  set congestion_args {}
  if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
    set congestion_args -allow_congestion
  }
  global_route -congestion_iterations 10 -congestion_report_file $::env(OUT)/congestion.rpt -verbose {*}$congestion_args

  # Repair timing on global-route parasitics. In the lane the router is told
  # which nets change and routes them again. At the top, whose global route
  # ends with overflow, every repeater's estimate on global-route parasitics
  # rerouted the congested region (repair_design had placed none after 20
  # minutes), so the top repairs on placement parasitics and is routed
  # globally again after its repairs.
  if {$congestion_args eq ""} {
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
  repair_design -slew_margin 10 -cap_margin 10
  # Keep the buffers that earlier stages placed: on the lane at the fixed
  # outline, a removal during incremental global routing stopped the router
  # with GRT-0228 (an edge usage of 65535)
  repair_timing -setup -setup_margin 0 -max_passes 2000 -repair_tns 100 -skip_buffer_removal
  if {!$hold_session} {
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 30
  }
  detailed_placement
  check_placement -verbose
  global_connect
  if {$congestion_args eq ""} {
    global_route -end_incremental -congestion_report_file $::env(OUT)/congestion_repair.rpt
  } else {
    global_route -congestion_iterations 10 -congestion_report_file $::env(OUT)/congestion_repair.rpt -verbose {*}$congestion_args
  }
  estimate_parasitics -global_routing
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  write_db $::env(OUT)/global_route.odb
  write_guides $::env(OUT)/global_route.guide
}
if {$phase eq "global"} {
  exit
}
if {$phase eq "detail"} {
  set_routing_layers -signal M2-$top_layer -clock $::env(ROUTE_CLOCK_LAYERS)
  read_guides $::env(OUT)/global_route.guide
}

# Check antennas; the kit has no antenna rules, so this must find nothing
repair_antennas
check_antennas

# Route in detail
set_thread_count [ord::thread_count]
detailed_route -output_drc $::env(OUT)/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
write_db $::env(OUT)/route.odb
