# Hand-off views
# Run with CORNER for a corner's SPEF and model, or with MODE for a mode's SDC.
source flow/platform.tcl
set out $::env(OUT)
file mkdir $out
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set mode ""
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}

# Read the corner's cells, the SRAM and the lane model, then the routed design
read_libs $corner [macro_views $corner]
read_db $::env(DB)
set design [[ord::get_db_block] getName]
set spef $out/${design}_$corner.spef

# Write the mode's SDC, every budget resolved on the extracted design
# The SDC sources the sign-off's clock arrival procedures, so its port
# budgets name a reference register and are written out as plain SDC.
if {$mode ne ""} {
  puts "handoff: $design $mode SDC"
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  write_sdc $out/$design.$mode.sdc
  puts "handoff: wrote $out/$design.$mode.sdc"
  exit
}

# Extract with the flow's RC rules, alone in this session
# The ASAP7 rules hold one process corner, so the SS and FF files carry the
# same wires and differ only in the session that wrote them.
puts "handoff: $design at $corner"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "handoff: wrote $spef"
read_spef $spef

# Read the SDC without port drivers, budgets and loads
# The model keeps a driving cell in every input arc, and it sets the port
# budgets and loads aside itself.
foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
  rename $command frx_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach command {set_driving_cell set_input_delay set_output_delay set_load} {
  rename $command {}
  rename frx_$command $command
}

# Time the divided clocks' ports from clk_lane
# A model has arcs only to clocks defined on its ports, and clk_flit and
# clk_dec are defined inside the top. Without them clk_lane reaches those
# registers through the divider's gate, so every arc keeps the gate's delay.
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    puts "handoff: [get_name $clock] left out of the model"
    delete_generated_clock $clock
  }
}
set_propagated_clock [all_clocks]

# Write the timing model
set lib $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib
puts "handoff: wrote $lib"

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "handoff: wrote $out/$design.lef"
}
