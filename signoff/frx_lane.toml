include = "signoff/frx_lane.limits.toml"
design = "designs/frx_lane.json"

# clk_flit is clk_lane divided by 2 at the top, so the two keep a fixed phase
related_clocks = [["clk_flit", "clk_lane"]]

[files]
synth = "build/lane/synth/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/frx_lane.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/frx_lane.scan_shift.sdc"]

# Port budgets at the lane's pins, the top's share taken out
[[timing.port]]
name = "pipe_rx_*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "lane_index*"
modes = ["func"]
input_ns = [0.0, 0.10]

[[timing.port]]
name = "lane_skp_*"
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "deskew_start"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 1.50]

[[timing.port]]
name = "rst_lane"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "rst_flit"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "rst_ring"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.60]

# Drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift at 100 MHz: every port within 4 ns
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SRAM model of the project, used by the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Unit bench of the lane alone
[[extra_bench]]
top = "frx_lane_tb"
files = ["tb/frx_tb_pkg.sv", "tb/frx_lane_tb.sv"]
plusargs = ["+lane=0 +seed=1", "+lane=3 +seed=2 +wide_start", "+lane=6 +seed=3"]

# Test mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared with the scan ports so that the lane's pins match the top's test interface; the lane has no clock multiplexer or test point for it to select"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock, transparent while the earlier clock is low"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"

# Lane index strap
[[crossing]]
scheme = "static"
from = ["lane_index"]
reason = "strap tied to a constant for each instance at the top; it never changes in operation"

# Ring crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_counter_crossing.request", "u_registers.u_counter_crossing.acknowledge",
        "u_registers.u_control_crossing.u_crossing.request", "u_registers.u_control_crossing.u_crossing.acknowledge"]
reason = "four-phase handshake between clk_lane and clk_ring, two flip-flops each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_control_crossing.u_crossing.g_source_check.toggle"]
reason = "the ring side's toggle, whose changes the control crossing counts before it serves a write, through a two-flip-flop synchronizer into clk_lane"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_counter_crossing.held_data", "u_registers.u_control_crossing.u_crossing.held_data"]
reason = "bus held stable from the request until the acknowledge falls, captured on the synchronized request"

[[crossing]]
scheme = "synchroniser"
to = ["u_registers.u_status_sync.stage1"]
from = ["rst_lane", "u_registers.descramble_disable", "u_deskew_fifo.overflow", "u_input.aligned"]
reason = "single status bits and the lane reset into clk_ring"
