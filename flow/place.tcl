# Placement
source flow/platform.tcl
source flow/checks.tcl
source flow/scan.tcl
read_libs SS [macro_views SS]
read_db $::env(OUT)/floorplan.odb

# Swap the flops for scan flops, so that placement sees their size
scan_swap
read_constraints $::env(SDC)
free_scan_enable
source $platform_dir/setRC.tcl

# Estimate clock wires on M5, as the tree will be routed
set_wire_rc -clock -layer M5

# Spread the cells
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Place the top's clock regions that lie in channels and strips
if {[info exists ::env(CLOCK_REGIONS)] && $::env(CLOCK_REGIONS)} {
  source flow/clock_regions.tcl
  place_clock_regions
  place_stack_channels
}

# Spread spare cells over the level's logic area
source flow/spares.tcl
lassign $::env(SPARES) columns rows x0 y0 x1 y1
place_spares $columns $rows [list $x0 $y0 $x1 $y1]

# Stitch the chains by location, ending on clk_lane flops
scan_stitch $::env(OUT)/scan_chains.txt clk_lane
estimate_parasitics -placement
report_design_area
puts "global placement: wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# Buffer ports and repair slew, capacitance and fanout, with repeaters on
# long wires
buffer_ports
repair_design -max_wire_length $::env(MAX_WIRE_UM)

# Repair setup with ideal clocks
repair_timing -setup -setup_margin 0 -max_passes 4000 -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Hold the database to the flow's rules
check_constraints
check_supplies
check_macros

# Report timing at SS
estimate_parasitics -placement
report_clock_properties
report_design_area
foreach clock [get_clocks *] {
  set registers [all_registers -clock [get_name $clock]]
  if {![llength $registers]} continue
  report_checks -path_delay max -to $registers -group_path_count 1 -format end
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT)/place.odb
write_verilog $::env(OUT)/place.v
