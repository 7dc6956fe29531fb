# Abstract and timing view
# One corner a session, because with several corners loaded every view gets
# the slow corner's clock-to-output.
source flow/platform.tcl
set corner $::env(CORNER)
read_libs $corner {}
read_db $::env(DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Annotate the extracted wires and time the built tree, or estimate the wires
# with ideal clocks before the tree
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Write the Liberty view without port drivers, which would count into every arc
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $::env(VIEWS)/${design}_$corner.lib

# Write the abstract, netlist and SDC once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
  write_verilog $::env(VIEWS)/$design.v
  write_sdc $::env(VIEWS)/$design.sdc
}
