# chasm_frx scan shift

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# Shift clocks
# The tester drives clk_lane and clk_ring from one source at 100 MHz, so every
# path between them is timed as synchronous.
create_clock -name clk_lane -period 10000 -waveform {0 5000} [get_ports clk_lane]
create_clock -name clk_ring -period 10000 -waveform {0 5000} [get_ports clk_ring]

# Gated clocks
# In test mode every region gate passes clk_lane through its test input, so
# clk_flit and clk_dec are clk_lane under their own names. test_mode and
# scan_en are left free at the gates: with a constant 1 on a gate's test input
# the timer drops the gate's clock arc, and every register behind it and the
# latency of these clocks would go untimed. clk_lane thus passes each gate as
# a gated clock, as in func.
set flit_gates [get_pins {*u_flit_gate.u_icg/GCLK *u_flit_out_gate.u_icg/GCLK}]
set dec_gates [get_pins {*u_dec_gate.u_icg/GCLK *u_dec_out_gate.u_icg/GCLK}]
create_generated_clock -name clk_flit -source [get_ports clk_lane] -divide_by 1 $flit_gates
create_generated_clock -name clk_dec -source [get_ports clk_lane] -divide_by 1 $dec_gates

# Forwarded clocks
set flit_out_gate [get_pins *u_clock_flit_output.u_flit_out_gate.u_icg/GCLK]
set dec_out_gate [get_pins *u_clock_acknak.u_dec_out_gate.u_icg/GCLK]
create_generated_clock -name clk_flit_out -source $flit_out_gate -divide_by 1 [get_ports clk_flit_out]
create_generated_clock -name clk_dec_out -source $dec_out_gate -divide_by 1 [get_ports clk_dec_out]

set shift_clocks [get_clocks {clk_lane clk_ring clk_flit clk_dec clk_flit_out clk_dec_out}]
set_clock_uncertainty -setup 300 $shift_clocks
set_clock_uncertainty -hold 8 $shift_clocks

# Select scan shift
# The scan enable and test mode are static while the chains shift. Their
# values are set only where the mode depends on them: the reset synchronizer
# bypass, which hands the reset ports straight to the sequencer, and the SRAM
# chip enables, which the wrapper holds low.
set_case_analysis 1 [get_pins *u_reset_control.u_test_buffer/Y]
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name == ce_in"]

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

# Scan ports
set lane_clock [at_mean_arrival clk_lane]
set_input_delay {*}$lane_clock -max 4000 [get_ports scan_in*]
set_input_delay {*}$lane_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$lane_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0 [get_ports scan_out*]

# Functional inputs, resets and mode controls, held by the tester on the shift clock
set lane_inputs [get_ports {pipe_rx_* rst_lane_n acknak_ready test_mode scan_en}]
set_input_delay {*}$lane_clock -max 4000 $lane_inputs
set_input_delay {*}$lane_clock -min 0 $lane_inputs
set functional_outputs [get_ports {flit_* acknak_data* acknak_valid}]
set_output_delay {*}$lane_clock -max 4000 $functional_outputs
set_output_delay {*}$lane_clock -min 0 $functional_outputs

# Register ring
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data* ring_in_valid rst_ring_n}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# SRAM inputs
# ce_in is held low while scan_en is high, so the macros ignore their address,
# data and write enable during shift, and those pins need no hold check here.
# formal/sram_idle.sh proves that ce_in is 0 whenever scan_en is 1.
set srams [get_cells -filter "ref_name == fakeram_256x128" *]
set_false_path -hold -to [get_pins -of_objects $srams -filter "direction == input && name != clk"]
