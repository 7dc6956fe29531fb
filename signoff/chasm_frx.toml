include = "signoff/chasm_frx.limits.toml"
design = "designs/chasm_frx.json"

[files]
synth = "build/top/synth/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/chasm_frx.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/chasm_frx.scan_shift.sdc"]

# Forwarded clocks, with the periods and uncertainty of their sources
[[timing.clock]]
name = "clk_flit_out"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_dec_out"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Drivers and loads of the ports that the limits leave out
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.20]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.20]

# Scan shift at 100 MHz: every port within 4 ns
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Hold buffer SRAM, with the project's model
# The kit's model ORs each write into the old word.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Lane partition, hardened once and placed eight times
[[macro]]
name = "frx_lane"
lef = "build/lane/views/frx_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/views/frx_lane_SS.lib", typical = "build/lane/views/frx_lane_TT.lib", fast = "build/lane/views/frx_lane_FF.lib" }

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock, transparent while the earlier clock is low"

# Ack/NAK message: type in bits 15:14 (ack 00, NAK 01), bits 13:10 reserved
# and sent as zero, sequence number in bits 9:0
[[allow]]
what = "constant_output"
names = ["acknak_data[15]", "acknak_data[13]", "acknak_data[12]", "acknak_data[11]", "acknak_data[10]"]
reason = "bit 15 is zero in both message types and bits 13:10 are the message's reserved field, sent as zero"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"

# Reset inputs
# rst_lane_n opens the clk_lane gates
[[crossing]]
scheme = "other"
from = ["rst_lane_n"]
to = ["u_clock_*.u_lane_gate.u_icg"]
modes = ["func"]
reason = "while rst_lane_n is low, each region's clk_lane gate passes clk_lane through its test input, so that the held-high register behind it loads 1 from any start state; the gate's enable is already 1 when rst_lane_n rises, so its release changes no clock edge (microarchitecture, Clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["rst_lane_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized by two flip-flops in frx_reset_control"

# Distributed resets
# Each region launches its resets in its own domains; the decision region's
# clk_lane and clk_dec resets also feed the top registers' ring side
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_decision.rst_dec", "u_clock_decision.rst_lane"]
to = ["u_top_registers.u_reset_sync.stage1"]
reason = "the datapath resets enter clk_ring through the top registers' two-flip-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_clock_lane*.rst_lane"]
to = ["u_lane*.rst_lane"]
reason = "each lane's reset is registered on its site's clk_lane gate at the top and enters the lane's clk_ring logic through the lane's own two-flip-flop synchronizer (u_registers.u_status_sync), which the lane's own run checks"

# Scan chain end
[[crossing]]
scheme = "other"
from = ["u_top_registers.u_renak_control.written[15]"]
to = ["scan_out"]
reason = "the last flip-flop of a scan chain drives its scan_out port, which carries data only while the chains shift in scan_shift; chain 0 continues lane 0's chain through the top registers' clk_ring flip-flops, which lie first in the west-to-east order, and ends on one of them, which one following the placement (a ring node register on the ninth pass, the RENAK control's acknowledge synchroniser's second stage on the tenth, ring node register ring_out_data[13] on the eleventh, bit 11 of the RENAK control crossing's held data on the thirteenth, ring node register ring_out_data[12] on the fourteenth, bit 15 of the RENAK control's written value on the fifteenth)"

# Ring crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_top_registers.u_dec_snapshot.request", "u_top_registers.u_dec_snapshot.acknowledge",
        "u_top_registers.u_lane_snapshot.request", "u_top_registers.u_lane_snapshot.acknowledge",
        "u_top_registers.u_renak_control.u_crossing.request", "u_top_registers.u_renak_control.u_crossing.acknowledge",
        "u_top_registers.u_deskew_control.u_crossing.request", "u_top_registers.u_deskew_control.u_crossing.acknowledge"]
reason = "four-phase handshakes between clk_ring and the datapath clocks, two flip-flops each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_registers.u_renak_control.u_crossing.g_source_check.toggle",
        "u_top_registers.u_deskew_control.u_crossing.g_source_check.toggle"]
reason = "the ring side's toggles, whose changes the control crossings count before they serve a write, through two-flip-flop synchronizers into clk_dec and clk_lane"

[[crossing]]
scheme = "qualified"
from = ["u_top_registers.u_dec_snapshot.held_data", "u_top_registers.u_lane_snapshot.held_data",
        "u_top_registers.u_renak_control.u_crossing.held_data", "u_top_registers.u_deskew_control.u_crossing.held_data"]
reason = "bus held stable from the request until the acknowledge falls, captured on the synchronized request"
