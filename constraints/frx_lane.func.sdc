# frx_lane functional mode

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# clk_lane
create_clock -name clk_lane -period 1000 -waveform {0 500} [get_ports clk_lane]
set_clock_uncertainty -setup 30 [get_clocks clk_lane]
set_clock_uncertainty -hold 8 [get_clocks clk_lane]

# clk_flit
# The top divides clk_lane through a clock gate, so clk_flit is high for one
# clk_lane phase and rises with every second clk_lane edge.
create_clock -name clk_flit -period 2000 -waveform {0 500} [get_ports clk_flit]
set_clock_uncertainty -setup 60 [get_clocks clk_flit]
set_clock_uncertainty -hold 8 [get_clocks clk_flit]

# The top's delivery of clk_flit against clk_lane
# The top balances the middle of each lane pin's sinks with the lane's own
# tree counted, and the lane's clk_flit tree is shorter than its clk_lane
# tree (101.8 against 139.0 ps at SS, 68.3 against 94.6 ps at FF, the means
# of the rising tree paths in this level's timing views), so the top
# delivers a lane's clk_flit pin up to 37.6 ps after its clk_lane pin (the
# top's ninth pass at SS), with the 5% derates on the two gates' separate
# parts on top. Paths from clk_flit to clk_lane keep 45 ps more setup
# margin, and paths from clk_lane to clk_flit 45 ps more hold margin, for
# that offset. Flat timing of the ninth pass missed setup by 30.0 ps inside
# lanes 1 and 2 on the deskew FIFO's clk_flit to clk_lane paths without it.
set_clock_uncertainty -setup 75 -from [get_clocks clk_flit] -to [get_clocks clk_lane]
set_clock_uncertainty -hold 53 -from [get_clocks clk_lane] -to [get_clocks clk_flit]

# clk_ring
create_clock -name clk_ring -period 10000 -waveform {0 5000} [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Select the functional mode
# Scan and test controls are static in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# PHY lane and strap inputs
set lane_clock [at_mean_arrival clk_lane]
set phy_inputs [get_ports {pipe_rx_data* pipe_rx_valid pipe_rx_start_block pipe_rx_ordered_set}]
set_input_delay {*}$lane_clock -max 500 $phy_inputs
set_input_delay {*}$lane_clock -min 0 $phy_inputs

# Lane index strap
# The top ties the strap to a constant for each instance, so it never switches
# in operation. A short budget keeps its paths timed without holding the
# descrambler seed and CRC mask to the PHY's arrival.
set_input_delay {*}$lane_clock -max 100 [get_ports lane_index*]
set_input_delay {*}$lane_clock -min 0 [get_ports lane_index*]

# Deskew loop and resets from the top
set top_inputs [get_ports {rst_lane rst_flit}]
set_input_delay {*}$lane_clock -max 400 $top_inputs
set_input_delay {*}$lane_clock -min 0 $top_inputs

# The top drives deskew_start from a register at the lane's site on the gate
# of the lane's clk_lane pin, so it reaches the pin near the time that clock
# does, well ahead of the lane's own tree. The shorter budget leaves the
# start's select in the FIFO's read multiplexer the time it needs.
set_input_delay {*}$lane_clock -max 250 [get_ports deskew_start]
set_input_delay {*}$lane_clock -min 0 [get_ports deskew_start]
set_output_delay {*}$lane_clock -max 600 [get_ports {lane_skp_seen lane_skp_lost}]
set_output_delay {*}$lane_clock -min 0 [get_ports {lane_skp_seen lane_skp_lost}]

# Lane outputs to the top's boundary registers
set flit_clock [at_mean_arrival clk_flit]
set lane_outputs [get_ports {lane_data* lane_syndrome* lane_crc* lane_valid lane_half}]
set_output_delay {*}$flit_clock -max 1500 $lane_outputs
set_output_delay {*}$flit_clock -min 0 $lane_outputs

# Register ring
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data* ring_in_valid rst_ring}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Scan ports
set_input_delay {*}$lane_clock -max 400 [get_ports scan_in*]
set_input_delay {*}$lane_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$lane_clock -max 600 [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0 [get_ports scan_out*]

# Ring crossings
# clk_ring is asynchronous to the datapath clocks. Every crossing is a two-flop
# synchronizer or a bus held stable by the four-phase handshake, so each path
# is bounded to one clk_lane period and its hold check is dropped. The scan
# chain's lockup from clk_ring into clk_flit flops is bounded the same way.
set datapath_clocks [get_clocks {clk_lane clk_flit}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to $datapath_clocks
# Bound the datapath to clk_ring crossings the same way, for the same reason.
set_max_delay 1000 -ignore_clock_latency -from $datapath_clocks -to [get_clocks clk_ring]
# Drop hold into the datapath because the handshake holds the bus for two synchronizer cycles.
set_false_path -hold -from [get_clocks clk_ring] -to $datapath_clocks
# Drop hold into clk_ring because the handshake holds the bus for two synchronizer cycles.
set_false_path -hold -from $datapath_clocks -to [get_clocks clk_ring]

