# Fill, extraction and final files
source flow/platform.tcl
source flow/checks.tcl
read_corners {SS FF}
read_db $::env(OUT)/eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set design [$block getName]

# Fill the rows, taps kept
set fillers {}
foreach flavour $flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database and DEF before extraction, which drops the router's patches
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v
write_verilog -include_pwr_gnd $::env(OUT)/final_pg.v

# Extract and report at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT)/final.spef
foreach corner {SS FF} {
  puts "finish: timing at $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
