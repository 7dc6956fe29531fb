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
                 {lane_skp_seen lane_skp_lost deskew_start clk_lane clk_flit clk_ring rst_lane rst_flit rst_ring} \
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

# Spread the north and south ports over the whole edge, on M5 tracks clear
# of the M5 straps. The top reaches the north pins only from M6 above the lane
# (the lanes reach the die's north edge), so each pin is 0.5 um deep, which
# lets the top's router land its vias on one of several M6 tracks. Packed at
# two tracks apart, every via of a row fell on the same M6 track, and the
# top's detailed routing ended with about 3,000 markers there.
set strap_offset 1.5
set strap_pitch 5.4
set pin_depth 0.5
proc edge_tracks {width margin strap_first strap_pitch clearance} {
  # M5 tracks start at 0.012 um with a 0.048 um pitch. A strap pair covers
  # 0.06 um west of its first strap's centre to 0.252 um east of it.
  set tracks {}
  for {set x 0.012} {$x < $width - $margin} {set x [expr {$x + 0.048}]} {
    if {$x < $margin} continue
    set clear 1
    for {set c $strap_first} {$c < $width} {set c [expr {$c + $strap_pitch}]} {
      if {$x > $c - 0.06 - $clearance && $x < $c + 0.252 + $clearance} {
        set clear 0
      }
    }
    if {$clear} {
      lappend tracks [format %.3f $x]
    }
  }
  return $tracks
}
proc spread_pins {names tracks y depth} {
  set count [llength $names]
  set free [llength $tracks]
  if {$count > $free} {
    error "floorplan: $count pins for $free free M5 tracks"
  }
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(($index + 0.5) * $free / $count)}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $depth] \
      -force_to_die_boundary
    incr index
  }
}
set tracks [edge_tracks $width $margin [expr {$margin + $strap_offset}] $strap_pitch 0.1]

# South: the PHY inputs and the lane index strap, in bit order
set south [lsort -dictionary [concat \
  [lmap port [get_ports {pipe_rx_data[*] lane_index[*]}] {get_full_name $port}] \
  {pipe_rx_valid pipe_rx_start_block pipe_rx_ordered_set}]]
spread_pins $south $tracks [expr {$pin_depth / 2}] $pin_depth

# North: each ring input beside the ring output of the same bit, so that a
# hop between neighbouring lanes crosses about one lane width whether the
# lanes are upright or mirrored; then the scan and test ports
set north {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}
lappend north ring_in_valid ring_out_valid scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\] scan_en test_mode
if {[llength $north] != [llength [get_ports {ring_* scan_* test_mode}]]} {
  error "floorplan: north edge list does not match the ports"
}
spread_pins $north $tracks [expr {$height - $pin_depth / 2}] $pin_depth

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
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

write_db $::env(OUT)/floorplan.odb
