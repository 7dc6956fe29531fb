# Setup slack at SS of the endpoints
# The top's hold ECO at FF and the lane's scan-shift round keep each pin's
# delay cells within the setup slack that the pin has here, on the same
# extracted parasitics.
source flow/platform.tcl
source flow/checks.tcl
read_corners SS
read_db $::env(OUT)/$::env(IN).odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
set_propagated_clock [all_clocks]
read_spef $::env(OUT)/$::env(IN).spef

# List every endpoint within 300 ps of a setup miss
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 300]
set file [open $::env(OUT)/$::env(IN)_setup_SS.txt w]
puts $file "# Setup slack (ps) at SS of each endpoint under 300 ps, by flow/top_setup_slacks.tcl"
foreach path $paths {
  puts $file "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
}
close $file
puts "setup slacks: [llength $paths] endpoints under 300 ps at SS"
