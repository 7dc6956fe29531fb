# Hold repair at the fast corner, alone in its session, after the clock tree
source flow/platform.tcl
source flow/checks.tcl
read_libs FF [macro_views FF]
read_db $::env(OUT)/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect
check_supplies
report_worst_slack -min
report_design_area
write_db $::env(OUT)/cts.odb
