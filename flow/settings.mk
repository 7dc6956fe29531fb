# Chasm-FRX flow settings

# Synthesis
# Flops and clock buffers come from the first flavour. SLVT is kept for
# timing repair so that it stays under its share of the cells.
SYNTH_VT = RVT LVT
LANE_SYNTH_PERIOD_PS = 1000
TOP_SYNTH_PERIOD_PS = 1000
# Map the top flat. Kept in units, its register inverters at unit boundaries
# took it over the size check (52,465 cells against 51,000).
LANE_SYNTH_FLATTEN = 0
TOP_SYNTH_FLATTEN = 1

# Lane floorplan (um)
LANE_WIDTH = 24.0
LANE_HEIGHT = 167.4
LANE_CORE_MARGIN = 0.54
LANE_UTILIZATION = 54
LANE_MIN_LAYER = M1
LANE_MAX_LAYER = M5

# Top floorplan (um)
TOP_WIDTH = 432.0
TOP_HEIGHT = 172.8
TOP_STRIP = 5.376
TOP_LANE_CHANNEL = 6.048
TOP_CENTRE_WIDTH = 180.864
TOP_SRAM_CHANNEL = 10.0
TOP_KEEPOUT_WIDTH = 30.0
TOP_KEEPOUT_HEIGHT = 20.0
TOP_UTILIZATION = 52
TOP_MAX_LAYER = M7

# Placement
LANE_PLACE_DENSITY = 0.62
TOP_PLACE_DENSITY = 0.60
PLACE_VT = R L

# Longest wire (um) that repair leaves without a repeater. In the lane, a
# deskew FIFO write select of 61 loads routed to 0.60 ns of slew at
# extraction, which repair on placement estimates had passed; at the top, the
# lane buses cross up to 110 um of lanes to the centre column.
LANE_MAX_WIRE_UM = 60
TOP_MAX_WIRE_UM = 100

# Clock trees
# At the top, clusters of 20 sinks within 40 um left the H-tree's last level
# driving 14 leaf buffers over 66 by 32 um (92 ps of wire, 305 ps of slew),
# so the top clusters at the tool's own size and buffers long clock wires
LANE_CTS_TREE_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels
TOP_CTS_TREE_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Clock routing layers. The trees are built and timed with M5's wire
# values, and at the top, on global-route parasitics, clocks on M2 to M7
# reached the clk_flit registers up to 851 ps against 813 ps on M4 to M7.
LANE_CLOCK_LAYERS = M2-M5
TOP_CLOCK_LAYERS = M4-M7

# Longest distance (um) from a clock sink of the top to the tree buffer that
# drives it; a sink further away gets a buffer of its own. On the seventh
# pass's placement, 18 sinks lay further than 60 um and 208 more beyond
# 40 um, where a buffer would move each sink's arrival.
TOP_CLOCK_SINK_REACH = 60

# Spare cells: columns, rows and the box (um) they spread over
LANE_SPARES = 1 4 1.0 2.0 23.0 165.4
TOP_SPARES = 2 4 186.0 25.0 246.0 170.0

# Scan
SCAN_CHAINS_LANE = 2
# The top's eight own chains, and the sixteen lane chains that continue
# through top flip-flops to their ports
SCAN_CHAINS_TOP = 24
SCAN_MAX_LENGTH = 1500
# Longest Manhattan distance (um) from a top chain's last flip-flop to its
# scan_out pin. The scan ports are on the west edge, and on the sixth pass a
# chain that ended in the east strip missed its port budget by 369 ps in func
# (1,018 ps of wire and repeaters across the die); chains that ended in the
# centre column met it.
TOP_SCAN_END_REACH = 200
# Flops a scan enable buffer drives. At the top, repair stalled on the
# 12,825-load enable net; in the lane, the repaired net still left 68 SE pins
# over the slew limit at sign-off.
TOP_SCAN_ENABLE_GROUP = 40
LANE_SCAN_ENABLE_GROUP = 40

# Threads of the stages that route in detail, pinned so that a rebuild
# repeats the recorded run
LANE_ROUTE_THREADS = 8
LANE_ECO_THREADS = 6
TOP_ROUTE_THREADS = 14

# Hold margin (ps) of the lane's repair on global-route parasitics. With
# 15 ps, one scan path read -0.99 ps at FF once extracted; flat timing reads
# hold inside a block a few picoseconds worse than alone.
LANE_ROUTE_HOLD_MARGIN = 25

# Slew and capacitance margins (%) of the top's repair after global routing,
# on global-route parasitics. The routed slews of the seventh pass read about
# 10% over the global route's on the same pins. With 20% on the ninth pass,
# 52 pins at SRAM channel and boundary registers read 320 to 347 ps after
# the hold ECO (up to 8.4% over the limit), mostly flip-flop outputs into a
# scan input that the ECO had given a delay cell; the slew margin is 30%.
TOP_ROUTE_SLEW_MARGIN = 30
TOP_ROUTE_CAP_MARGIN = 20
# Rounds of that repair, each on the routes that the one before left
TOP_ROUTE_REPAIR_ROUNDS = 3

# Timing ECO on the routed database: hold margin (ps) on extracted parasitics.
# The lane keeps 6 ps, since hold inside a partition reads a few ps worse in
# flat timing across the hierarchy than on the partition alone.
LANE_ECO_HOLD_MARGIN = 6
# The lane's func round also repairs setup. The tenth build's route left
# -2.2 ps at SS on the flow's extraction and -1.3 ps at sign-off, on two
# FIFO write paths from the read pointer.
LANE_ECO_SETUP = 1
# The top's ECO repairs only when this is 1. Its hold repair puts delay
# cells at the failing pins, within each pin's setup slack at SS; the
# resizer's own hold repair legalized every cell between its moves and
# stopped in its own global routing (GRT-0232) on the sixth pass
# (runs/top_sixth_pass_eco.rst).
TOP_ECO_REPAIR = 1
# Rounds of the top's ECO, as MODE_CORNER, one session each; a round marked
# :slew repairs slew and capacitance too. Hold at FF in both modes, then at
# SS, where a hold miss that comes from clock skew can be worse than at FF,
# and at FF again. No round repairs slew: on the seventh pass a round at SS
# that did (func_SS:slew) cut the pins over the slew limit from about 1,050
# to 404, but the nets of its buffers were routed around the detailed wires
# that the ECO's global routing counts against its derated capacity (one
# BUFx2 net of 44 um came out at 60.9 fF), and setup at SS fell from
# -11.6 ps to -333.0 ps (runs/top_seventh_pass.rst).
# The first round, at SS, rebalances the region gates' delay pads on the
# routed clock (:clock) and repairs hold at SS.
TOP_ECO_ROUNDS = func_SS:clock func_FF scan_shift_FF func_SS func_FF
# The :clock round takes delay pads out ahead of the top's region gates whose
# trees came out late, while each endpoint behind the gate keeps the delay
# taken out and this much more setup slack (ps)
TOP_ECO_PAD_SETUP = 10
# Delay (ps at SS) of one BUFx2 clock pad, for the gates that the :clock
# round pads up to the median; the pads it takes out read 24.6 to 29.4 ps
TOP_ECO_PAD_DELAY = 25
# The :clock round also pads each lane's clk_ring pin until it arrives this
# many ps after the lane's clk_lane pin at SS, the middle of the window that
# the lane's shift-mode ring crossings leave at both corners once the two
# pins' trees are derated apart (flow/top_eco_clock.tcl), and pads the top's
# own clk_ring registers to the lanes'. One BUFx2 pad at a pin counts this
# many ps at SS: the lanes' gate pads read 19.0 to 23.1 ps.
TOP_ECO_RING_OFFSET = 30
TOP_ECO_RING_PAD_DELAY = 20
# The :clock round also gives each register whose setup slack at SS is under
# TOP_ECO_SKEW_SETUP ps a later clock, by BUFx2 pads at its CLK pin of
# about TOP_ECO_SKEW_PAD_DELAY ps each at SS (the lane sites' register pads,
# each driving one or two clock pins, read 16.8 to 17.2 ps on the tenth
# pass's routed top)
TOP_ECO_SKEW_SETUP = 10
TOP_ECO_SKEW_PAD_DELAY = 17
# Hold delay cells go to the nearest bin (TOP_ECO_HOLD_BIN um square)
# within TOP_ECO_HOLD_NEAR um of the load pin with the cell's area and
# TOP_ECO_HOLD_SPARE um2 more free, else to the first such bin on the way to
# the driver within TOP_ECO_HOLD_REACH um, else to the pin; a bin of 4.32 um
# holds 18.7 um2 of rows.
TOP_ECO_HOLD_BIN = 4.32
TOP_ECO_HOLD_SPARE = 2.0
# Both are 0, so every delay cell goes to its pin: with 6 and 12 um, a
# trial put lane 3's pipe_rx_data[55] delay cell 6 um from the pin, round
# the lane's corner, and setup at SS on that pin fell to -224.5 ps.
TOP_ECO_HOLD_NEAR = 0
TOP_ECO_HOLD_REACH = 0
# Hold margins (ps) of the top's ECO rounds, at SS and at FF, on the
# extracted parasitics with the SDC's derates. New nets are timed on
# placement estimates until the next round extracts them.
TOP_ECO_HOLD_MARGIN_SS = 10
TOP_ECO_HOLD_MARGIN_FF = 10
# Detailed-routing passes of the top's ECO session. The router redoes the
# whole die in each ECO, about 35 minutes for the first three passes, and
# the passes after the tenth each took minutes for a handful of markers.
TOP_ECO_DROUTE_PASSES = 10
# Global-route iterations of the top's ECO session: the routed top keeps the
# overflow of its first global route, which more iterations do not remove
TOP_ECO_CONGESTION_ITERATIONS = 5
