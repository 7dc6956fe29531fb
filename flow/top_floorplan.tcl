# Top floorplan
source flow/platform.tcl
read_views SS [macro_views SS]
read_verilog $::env(OUT)/synth/synth.v
link_design chasm_frx
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline and columns, west to east: strip, lanes 0 to 3 with their channels,
# centre column, lanes 4 to 7 with their channels, strip
set width $::env(TOP_WIDTH)
set height $::env(TOP_HEIGHT)
set strip $::env(TOP_STRIP)
set lane_width $::env(LANE_WIDTH)
set lane_height $::env(LANE_HEIGHT)
set channel $::env(TOP_LANE_CHANNEL)
set centre $::env(TOP_CENTRE_WIDTH)
set centre_west [expr {$strip + 4 * ($lane_width + $channel)}]
set centre_east [expr {$centre_west + $centre}]
# Start the rows one row above the die edge, because a ground rail on the
# edge lies half outside the die and pdngen drops its vias
set row_height 0.27
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 $row_height $width $height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Place a macro with its lower-left corner at x, y um
proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Place lanes 0 to 3 upright west of the centre and 4 to 7 mirrored east of it,
# so that every lane's inner edge faces the centre column. The lane's M5 pins
# sit on its tracks at 0.012 um plus multiples of 0.048 um, and its width is
# a whole number of tracks, so a mirrored lane puts them on the top's tracks
# only from an origin 0.024 um off the upright lanes' phase: the mirrored
# lanes sit that much west of the column grid (440 pins off the tracks,
# DRT-0418, before).
set mirror_shift 0.024
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "frx_lane"} continue
  regexp {(\d+)$} [$inst getName] -> lane
  if {$lane < 4} {
    place_at $inst [expr {$strip + $lane * ($lane_width + $channel)}] $strip R0
  } else {
    place_at $inst [expr {$centre_east + $channel + ($lane - 4) * ($lane_width + $channel) - $mirror_shift}] $strip MY
  }
}

# Keep the global placer's cells out of the strips and the channels between
# lanes. Logic placed there sends its nets over the lanes on M6, the top's
# only horizontal layer there, which the lane buses already load. The
# blockages are soft, so that repair buffers may still be legalized in them.
set lane_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "frx_lane"} continue
  set box [$inst getBBox]
  lappend lane_columns [list [$box xMin] [$box xMax]]
}
set lane_columns [lsort -integer -index 0 $lane_columns]
set edges [list 0]
foreach column $lane_columns {
  lappend edges {*}$column
}
lappend edges [expr {round($width * $dbu)}]
set centre_west_dbu [expr {round($centre_west * $dbu)}]
set centre_east_dbu [expr {round($centre_east * $dbu)}]
set soft_count 0
foreach {gap_x0 gap_x1} $edges {
  # Each gap between lane columns, less the centre column
  foreach {x0 x1} [list $gap_x0 [expr {min($gap_x1, $centre_west_dbu)}] [expr {max($gap_x0, $centre_east_dbu)}] $gap_x1] {
    if {$x1 <= $x0} continue
    set blockage [odb::dbBlockage_create $block $x0 0 $x1 [expr {round($height * $dbu)}]]
    $blockage setSoft
    incr soft_count
  }
}
puts "floorplan: $soft_count soft blockages over the strips and lane channels"

# Stack the SRAMs in facing pairs, upright, pins towards a shared channel
# SRAM k holds lane k's data: 0 to 3 west of the keep-out, 4 to 7 east of it.
set sram_width 16.72
set sram_height 84.0
set sram_channel $::env(TOP_SRAM_CHANNEL)
set stack_width [expr {2 * $sram_width + $sram_channel}]
set margin 1.08
set row_gap 1.62

# Put the SRAM pins on the routing tracks. The pins lie on M4 at the left
# edge (x 0 to 0.024 um), their centres at 0.060 um plus multiples of
# 0.048 um. M4 tracks run at 0.012 um plus multiples of 0.048 um, and M5
# tracks likewise in x. Off these tracks the detailed router found no path
# into the pins of the R0 SRAMs (DRT-0255).
proc snap_up {value pitch residue} {
  return [expr {$residue + ceil(($value - $residue) / $pitch - 1e-6) * $pitch}]
}
set track_pitch 0.048
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  regexp {g_sram.?\[(\d+)} [$inst getName] -> index
  set stack_x [expr {$index < 4 ? $centre_west + $margin : $centre_east - $margin - $stack_width}]
  set level [expr {($index % 4) / 2}]
  set y [snap_up [expr {$row_gap + $level * ($sram_height + $row_gap)}] $track_pitch 0.0]
  if {$index % 2 == 0} {
    # Mirrored: the pins' centres sit at x + 16.708 um
    place_at $inst [snap_up $stack_x $track_pitch 0.008] $y MY
  } else {
    place_at $inst [snap_up [expr {$stack_x + $sram_width + $sram_channel}] $track_pitch 0.0] $y R0
  }
}

# Block the PHY's common block: no cells and no wires on M1 to M7
set keepout_width $::env(TOP_KEEPOUT_WIDTH)
set keepout_height $::env(TOP_KEEPOUT_HEIGHT)
set keepout [list [expr {round(($width - $keepout_width) / 2 * $dbu)}] 0 \
                  [expr {round(($width + $keepout_width) / 2 * $dbu)}] [expr {round($keepout_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$keepout
}

# Cut rows under macros
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Cut the rows under the keep-out by hand, because cut_rows sees only macros
# and would leave taps in it
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set halo [expr {round(1.0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0 - $halo || [$box xMin] >= $keepout_x1 + $halo} continue
  set site [$row getSite]
  set pitch [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_x0 - $halo - $x0) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$x0 + (($keepout_x1 + $halo - $x0 + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($x1 - $east_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
  }
}

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Place each lane's PHY inputs on the south edge under its lane
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "frx_lane"} continue
  regexp {(\d+)$} [$inst getName] -> lane
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set pins {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
    lappend pins "pipe_rx_data\[$bit\]"
  }
  lappend pins "pipe_rx_valid\[$lane\]" "pipe_rx_start_block\[$lane\]" "pipe_rx_ordered_set\[$lane\]"
  set_io_pin_constraint -pin_names $pins -region bottom:$x0-$x1
}

# Bring clk_lane and rst_lane_n in just west of the keep-out
set keepout_west [expr {($width - $keepout_width) / 2}]
set_io_pin_constraint -pin_names {clk_lane rst_lane_n} -region bottom:[expr {$keepout_west - 6}]-[expr {$keepout_west - 1}]

# Flit data north between the SRAM stacks, ack/NAK east, ring and test west
# The stacks reach to about 1.5 um from the north edge, which leaves no room
# for port buffers above them.
set flit_west [expr {$centre_west + $margin + $stack_width + 1.0}]
set flit_east [expr {$centre_east - $margin - $stack_width - 1.0}]
set_io_pin_constraint -pin_names [get_ports {flit_* clk_flit_out}] -region top:$flit_west-$flit_east
set_io_pin_constraint -pin_names [get_ports {acknak_* clk_dec_out}] -region right:*
set_io_pin_constraint -pin_names [get_ports {ring_* clk_ring rst_ring_n test_mode scan_en scan_in* scan_out*}] -region left:*
# Allow pins on neighbouring tracks, and keep the flit pins off the M5 strap
# pairs. The 1,027 flit pins between the stacks (about 90 um) found 935 slots
# at the default two tracks apart, and packed that densely, a pin placed on a
# strap found no free track to move to once the grid was built.
set strap_pitch 5.4
set strap_offset 0.3
set excludes {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  if {$x + 0.5 < $flit_west || $x - 0.5 > $flit_east} continue
  lappend excludes -exclude top:[format %.3f [expr {$x - 0.144}]]-[format %.3f [expr {$x + 0.336}]]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks {*}$excludes

# Give each load of a constant its own tie cell
# Mapped flat, the synthesis makes one TIEHI and one TIELO for the whole
# level. On the ninth pass they drove 12 and 32 loads across the die, and
# their loads were the 44 worst slew pins (753 ps at SS). The placer puts
# each new tie cell beside its load.
foreach {tie port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set tie_cell [lindex [get_lib_cells */$tie] 0]
  if {$tie_cell eq ""} {
    error "top floorplan: no Liberty cell $tie"
  }
  set library [get_name [get_property $tie_cell library]]
  repair_tie_fanout -separation 0 $library/$tie/$port
}

# Build the grid: M5 over the top's own area, M6 and M7 over the whole die
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 at half the M5 and M6 pitch over the whole die. At 10.8 um the lanes,
# whose current enters through their own M5 straps, dropped 1.71% against
# the top's 1.5% share.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Cross each SRAM's M4 rails with M5
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Join the lanes' M5 straps from M6
define_pdn_grid -name lane -macro -cells frx_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

# Move port pins off the straps
source flow/pin_moves.tcl
move_pins_off_straps

write_db $::env(OUT)/floorplan.odb
