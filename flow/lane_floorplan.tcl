# Lane floorplan
source flow/platform.tcl
read_views SS {}
read_verilog $::env(OUT)/synth/synth.v
link_design frx_lane

# Size the partition
set width $::env(LANE_WIDTH)
set height $::env(LANE_HEIGHT)
set margin $::env(LANE_CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Keep signals on M1 to M5
set_routing_layers -signal M2-M5 -clock M2-M5

# Place the PHY inputs and the strap on the south edge, in bit order
set south [get_ports {pipe_rx_data[*] pipe_rx_valid pipe_rx_start_block pipe_rx_ordered_set lane_index[*]}]
set_io_pin_constraint -pin_names $south -region bottom:*
set south_names {}
foreach port $south {
  lappend south_names [get_full_name $port]
}
set_io_pin_constraint -group -order -pin_names [lsort -dictionary $south_names]

# Spread the outputs over the whole inner (east) edge, in name and bit order,
# with the deskew loop, clocks and resets in the middle. The top carries these
# buses over the lanes nearer the centre on M6, its only horizontal layer
# there, and a bus gathered into part of the edge overflows it.
set outputs {}
foreach port [get_ports {lane_data[*] lane_syndrome[*] lane_crc[*] lane_valid lane_half}] {
  lappend outputs [get_full_name $port]
}
set outputs [lsort -dictionary $outputs]
set middle [expr {[llength $outputs] / 2}]
set east [concat [lrange $outputs 0 [expr {$middle - 1}]] \
                 {lane_skp_seen deskew_start clk_lane clk_flit clk_ring rst_lane rst_flit rst_ring} \
                 [lrange $outputs $middle end]]
# M4 tracks start at 0.012 um with a 0.048 um pitch
set track_pitch 0.048
set track_offset 0.012
set first_track [expr {int(ceil((2.0 - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($height - 2.0 - $track_offset) / $track_pitch))}]
set step [expr {($last_track - $first_track) / ([llength $east] - 1)}]
set pin_depth 0.084
foreach name $east {
  set y [expr {$track_offset + $first_track * $track_pitch}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$width - $pin_depth / 2}] $y] \
    -pin_size [list $pin_depth 0.024] -force_to_die_boundary
  incr first_track $step
}

# Place the ring, scan and test ports on the north edge
set north [get_ports {ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid scan_in[*] scan_out[*] scan_en test_mode}]
set_io_pin_constraint -pin_names $north -region top:*

place_pins -hor_layers M4 -ver_layers M5

# Insert taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Build the grid: M1 and M2 follow the rows, M5 straps are the power pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

write_db $::env(OUT)/floorplan.odb
