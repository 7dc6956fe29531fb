# frx_lane scan shift

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# Shift clocks
# The tester drives clk_lane, the bypassed clk_flit and clk_ring from one
# source at 100 MHz, so every path between them is timed as synchronous.
create_clock -name clk_lane -period 10000 -waveform {0 5000} [get_ports clk_lane]
create_clock -name clk_flit -period 10000 -waveform {0 5000} [get_ports clk_flit]
create_clock -name clk_ring -period 10000 -waveform {0 5000} [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks {clk_lane clk_flit clk_ring}]
set_clock_uncertainty -hold 8 [get_clocks {clk_lane clk_flit clk_ring}]

# Crossings between clk_ring and clk_lane keep 60 ps more hold margin
# The top drives a lane's clk_ring and clk_lane pins from trees of their own,
# and in shift every crossing between them is timed as synchronous. In flat
# timing of the top's eighth pass, the 5% derates on the two trees' separate
# parts took about 40 ps from each direction's hold slack, and the crossings
# that the lane alone met by a few picoseconds missed by up to 35.3 ps at FF
# (LANE_CONTROL's crossing, clk_ring to clk_lane). With 60 ps more here, each
# direction carries that margin into the top.
set_clock_uncertainty -hold 68 -from [get_clocks clk_ring] -to [get_clocks clk_lane]
set_clock_uncertainty -hold 68 -from [get_clocks clk_lane] -to [get_clocks clk_ring]

# Paths from clk_lane to clk_flit keep 45 ps more hold margin, since the top
# delivers a lane's clk_flit pin up to 37.6 ps after its clk_lane pin (see
# the functional mode's constraints)
set_clock_uncertainty -hold 53 -from [get_clocks clk_lane] -to [get_clocks clk_flit]

# Select scan shift
# Test mode is static while the chains shift. The scan enable is timed as
# an input, as the top times it: held at a case value here, it had no path
# to the flip-flops' SE pins, so neither this level's repair nor its timing
# views saw it, and flat timing of the top's tenth pass read a hold slack
# of -22.5 ps at FF from the top's scan_en port to lane 0's
# u_registers.os_dropped_count[15] SE pin (-6.1 ps at FF at this level
# alone, with its seventh build and a minimum input delay of 0). The top's
# scan enable reaches the lane's pin up to about 30 ps before the mean
# arrival of the lane's clk_lane registers, so the minimum input delay
# here is -30 ps.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
if {![info exists ::env(FRX_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# Each output carries the load of its routed net at the top, so that its
# driver is sized for the wire to the centre column (lane 0 and lane 7 lie
# about 110 um away), not for a default load.
source [file join [file dirname [info script]] frx_lane.loads.sdc]
# The routed top that gave those loads had no lane_skp_lost net. It runs
# beside lane_skp_seen to the deskew control, so it takes that net's load.
set_load 21.7 [get_ports lane_skp_lost]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan ports
set lane_clock [at_mean_arrival clk_lane]
set_input_delay {*}$lane_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$lane_clock -min -30 [get_ports scan_en]
set_input_delay {*}$lane_clock -max 4000 [get_ports scan_in*]
set_input_delay {*}$lane_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$lane_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0 [get_ports scan_out*]

# PHY lane, strap, deskew loop and resets
set lane_inputs [get_ports {pipe_rx_data* pipe_rx_valid pipe_rx_start_block pipe_rx_ordered_set lane_index* deskew_start rst_lane rst_flit}]
set_input_delay {*}$lane_clock -max 4000 $lane_inputs
set_input_delay {*}$lane_clock -min 0 $lane_inputs
set_output_delay {*}$lane_clock -max 4000 [get_ports {lane_skp_seen lane_skp_lost}]
set_output_delay {*}$lane_clock -min 0 [get_ports {lane_skp_seen lane_skp_lost}]

# Lane outputs
set flit_clock [at_mean_arrival clk_flit]
set lane_outputs [get_ports {lane_data* lane_syndrome* lane_crc* lane_valid lane_half}]
set_output_delay {*}$flit_clock -max 4000 $lane_outputs
set_output_delay {*}$flit_clock -min 0 $lane_outputs

# Register ring
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data* ring_in_valid rst_ring}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_data* ring_out_valid}]
