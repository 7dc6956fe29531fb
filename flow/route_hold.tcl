# Hold repair at the fast corner on global-route parasitics, alone in its
# session, between global and detailed routing
# With several corners loaded, a divided clock takes the slow corner's
# latency to its divider at the fast one too.
source flow/platform.tcl
source flow/checks.tcl
read_corners {FF}
read_db $::env(OUT)/global_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
read_guides $::env(OUT)/global_route.guide
estimate_parasitics -global_routing
report_worst_slack -min

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -min
report_design_area
write_db $::env(OUT)/global_route.odb
write_guides $::env(OUT)/global_route.guide
