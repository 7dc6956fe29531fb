# chasm_frx functional mode

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# clk_lane
create_clock -name clk_lane -period 1000 -waveform {0 500} [get_ports clk_lane]
set_clock_uncertainty -setup 30 [get_clocks clk_lane]
set_clock_uncertainty -hold 8 [get_clocks clk_lane]

# clk_flit and clk_dec
# Each divided clock is defined on the outputs of all its region gates, with
# the phase it has at the clock entry. A gate passes one clk_lane high phase
# when its enable is set, so clk_flit rises with every second clk_lane edge
# and clk_dec with every fourth. clk_lane itself needs no definition behind
# its gates, whose enables are held high.
set flit_gates [get_pins {*u_flit_gate.u_icg/GCLK *u_flit_out_gate.u_icg/GCLK}]
set dec_gates [get_pins {*u_dec_gate.u_icg/GCLK *u_dec_out_gate.u_icg/GCLK}]
create_generated_clock -name clk_flit -source [get_ports clk_lane] -edges {1 2 5} $flit_gates
create_generated_clock -name clk_dec -source [get_ports clk_lane] -edges {1 2 9} $dec_gates
set_clock_uncertainty -setup 60 [get_clocks clk_flit]
set_clock_uncertainty -hold 8 [get_clocks clk_flit]
set_clock_uncertainty -setup 120 [get_clocks clk_dec]
set_clock_uncertainty -hold 8 [get_clocks clk_dec]

# Forwarded clocks, each from a gate of its own beside its port registers
set flit_out_gate [get_pins *u_clock_flit_output.u_flit_out_gate.u_icg/GCLK]
set dec_out_gate [get_pins *u_clock_acknak.u_dec_out_gate.u_icg/GCLK]
create_generated_clock -name clk_flit_out -source $flit_out_gate -divide_by 1 [get_ports clk_flit_out]
create_generated_clock -name clk_dec_out -source $dec_out_gate -divide_by 1 [get_ports clk_dec_out]
set_clock_uncertainty -setup 60 [get_clocks clk_flit_out]
set_clock_uncertainty -hold 8 [get_clocks clk_flit_out]
set_clock_uncertainty -setup 120 [get_clocks clk_dec_out]
set_clock_uncertainty -hold 8 [get_clocks clk_dec_out]

# clk_ring
create_clock -name clk_ring -period 10000 -waveform {0 5000} [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Select the functional mode
# Scan and test controls are static in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {flit_* ring_out_* scan_out* clk_flit_out}]
set_load 10 [get_ports {acknak_data* acknak_valid clk_dec_out}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM further, because its view is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PHY lanes
set lane_clock [at_mean_arrival clk_lane]
set phy_inputs [get_ports {pipe_rx_*}]
set_input_delay {*}$lane_clock -max 450 $phy_inputs
set_input_delay {*}$lane_clock -min 0 $phy_inputs

# Transaction layer
set flit_clock [at_mean_arrival clk_flit]
set flit_outputs [get_ports {flit_*}]
set_output_delay {*}$flit_clock -max 1000 $flit_outputs
set_output_delay {*}$flit_clock -min 0 $flit_outputs

# Check the same budget against the forwarded clk_flit_out, which the
# transaction layer captures with
set_output_delay -clock clk_flit_out -max 1000 -add_delay $flit_outputs
set_output_delay -clock clk_flit_out -min 0 -add_delay $flit_outputs

# Transmit side
set dec_clock [at_mean_arrival clk_dec]
set_input_delay {*}$dec_clock -max 2200 [get_ports acknak_ready]
set_input_delay {*}$dec_clock -min 0 [get_ports acknak_ready]
set acknak_outputs [get_ports {acknak_data* acknak_valid}]
set_output_delay {*}$dec_clock -max 2200 $acknak_outputs
set_output_delay {*}$dec_clock -min 0 $acknak_outputs

# Check the same budget against the forwarded clk_dec_out
set_output_delay -clock clk_dec_out -max 2200 -add_delay $acknak_outputs
set_output_delay -clock clk_dec_out -min 0 -add_delay $acknak_outputs

# Register ring
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports
set_input_delay {*}$lane_clock -max 200 [get_ports scan_in*]
set_input_delay {*}$lane_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$lane_clock -max 200 [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0 [get_ports scan_out*]

# Reset ports
# Launch each reset on its own clock so that its synchronizer is a timed endpoint
set_input_delay -clock clk_lane 0 [get_ports rst_lane_n]
set_input_delay -clock clk_ring 0 [get_ports rst_ring_n]

# rst_lane_n and rst_ring_n are asynchronous and each enters a two-flop
# synchronizer, so the path is bounded to one clk_lane period and has no hold
# check. rst_lane_n also reaches the test inputs of the clk_lane gates, where
# it only matters while the held-high enables may still be 0.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_lane_n rst_ring_n}]
# Drop hold on the reset ports because they are asynchronous and synchronized.
set_false_path -hold -from [get_ports {rst_lane_n rst_ring_n}]

# Ring crossings
# clk_ring is asynchronous to the datapath clocks. Every crossing is a
# two-flop synchronizer or a bus held stable by the four-phase handshake, so
# each path is bounded to one clk_lane period.
set datapath_clocks [get_clocks {clk_lane clk_flit clk_dec}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to $datapath_clocks
# Bound the datapath to clk_ring crossings the same way, for the same reason.
set_max_delay 1000 -ignore_clock_latency -from $datapath_clocks -to [get_clocks clk_ring]
# Drop hold into the datapath because the handshake holds the bus for two synchronizer cycles.
set_false_path -hold -from [get_clocks clk_ring] -to $datapath_clocks
# Drop hold into clk_ring because the handshake holds the bus for two synchronizer cycles.
set_false_path -hold -from $datapath_clocks -to [get_clocks clk_ring]

