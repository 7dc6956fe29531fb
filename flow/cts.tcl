# Clock tree
source flow/platform.tcl
source flow/checks.tcl

# Repair hold here at both corners, or at FF in a session of its own where a
# divided clock would take the slow corner's latency to its divider at FF too
set hold_session [expr {[info exists ::env(HOLD_SESSION)] && $::env(HOLD_SESSION)}]
if {$hold_session} {
  read_corners {SS}
} else {
  read_corners {SS FF}
}
read_db $::env(OUT)/place.odb
read_constraints $::env(SDC)
free_scan_enable
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5

# At the top, build the clk_lane trunk to the clock regions by script, and
# local trees behind each region's gates
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set regions {}
if {[info exists ::env(CLOCK_REGIONS)] && $::env(CLOCK_REGIONS)} {
  source flow/clock_trunk.tcl
  set regions [build_top_clock $buffers]
} else {
  # Build the trees
  # LVT buffers: at the top's 12,000 sinks, RVT buffers gave about 8 levels
  # of 35 to 45 ps each at SS
  clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_L {*}$::env(CTS_TREE_ARGS)
}

write_db $::env(OUT)/cts_tree.odb

# Time the trees with the budgets taken from the mean register arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew

# Repair slew, setup and hold, hold at both corners. The repair leaves a
# port under case analysis unbuffered, and at the top test_mode reaches the
# lanes and every clock gate over the whole die (2.5 ns of slew when it fed
# two gates), so its case is lifted for the slew repair alone.
set test_port [get_ports -quiet test_mode]
set test_case [expr {[llength $test_port] && [llength $regions]}]
if {$test_case} {
  unset_case_analysis $test_port
}
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $::env(MAX_WIRE_UM)
if {$test_case} {
  set_case_analysis 0 $test_port
}
repair_timing -setup -setup_margin 0 -max_passes 4000 -repair_tns 100
if {!$hold_session} {
  repair_timing -hold -hold_margin 15 -max_buffer_percent 30
}
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report timing
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT)/cts.odb
