# Chasm-FRX

Chasm-FRX is the receive flit FEC and retry-decision block of a PCIe 6.0 x8
controller in flit mode at 64 GT/s, built in ASAP7 at 1.0 GHz. Eight hardened
lane partitions (`frx_lane`) descramble and deskew the PHY's 64-bit lanes and
compute partial syndromes and CRC. The top (`chasm_frx`) assembles half a flit
per clk_flit cycle, corrects one byte in each of three interleaved codes,
checks the CRC-64, decides accept, discard or selective NAK, holds every flit
in eight 256 x 128 SRAMs and releases good flits in sequence order.

![the top's fifteenth pass, routed and filled, 432 x 172.8 um: lanes 0 to 3 west and 4 to 7 east, SRAM stacks beside the keep-out at the middle of the south edge](runs/top_routed.png)

The outline is fixed at 432 x 172.8 um (2.5:1) with lanes of 24.0 x 167.4 um,
held by a die-area goal in each level's locked limits (`doc/floorplan.rst`).

The lane partition is signed off at that outline on the present RTL (commit
`69f9bb2`): the whole sign-off run of its eleventh build reads SIGNOFF PASS
with 27 checks, the die-area goal among them (`runs/lane_signoff.rst`,
eleventh build; `runs/signoff.csv`), and `make lane` rebuilds that database.
The build carries every mend of the specification's Deskew section. Its FIFO
restarts a reader that is started away from a marker at the next marker,
from a search registered at clk_lane, and keeps the marker pair at which a
stopped reader waits when an overflow flush comes. Its input stage pulses
`lane_skp_lost` when an ordered set other than SKP is followed directly by a
data word, so that the top's deskew control counts a lane whose SKP was
corrupted as silent in that round. The lane's outputs are sized for the loads
of the top's routed nets (`constraints/frx_lane.loads.sdc`, generated). In
scan shift its crossings between clk_ring and clk_lane keep 60 ps more hold
margin for the top's two separate trees, its paths from clk_flit to
clk_lane keep 45 ps more setup margin, and those from clk_lane to clk_flit
45 ps more hold margin, for the top's delivery of its clk_flit pin after its
clk_lane pin. At a release only the design's own bench counts for the
mutant check, and it catches 25 of the lane's 30 drawn mutants (83.3%, under
the 85% asked); the lane's unit bench catches four of the five others
(`signoff/pending`).

The top is not signed off. Its layout is the fifteenth pass, built from
the present RTL and flow on the lane's eleventh build
(`runs/top_fifteenth_pass.rst`), and it carries every receive-path mend of
the present RTL: the deskew mends above and the deskew control that takes
`lane_skp_lost` (specification, Deskew), the control handshake that holds
every control at its reset value until a ring write is served (Resets), the
ring node's framing through `rst_ring_n`, the re-NAK rule under which a
timeout never starves the ack (Re-NAK), and the cleared request of a counter
copy at a ring reset, so that a read after it returns the present count.
`make top-final` builds it to GDS, with 48,200 cells at synthesis, 7,426
hold buffers after the clock tree, 1,102,868 um of wire with 0 violations
after detailed routing, and 1,007 delay cells from the routed ECO.

Its whole sign-off run read SIGNOFF FAIL with 24 checks passed, and its
figures are recorded in `runs/signoff.csv`. The record check failed only on
two pending rows that the recording emptied, which are removed, and the rtl
check on items that are now listed, so that check reads OPEN when run
again. Setup and hold pass in both modes at every corner, as do DRC, LVS, routing, gatesim, crossings, the
bench, mutants, coverage, the size check and the die-area goal. Open are
35 pins over the slew limit at SS and 7 at TT (worst 571.9 ps), 45 clock
pins over the clock slew limit at TT (worst 90.1 ps), and the static IR
drop, which sign-off reads at 1.54% and 1.64% with each hardened lane's
whole current on one node of one lane pin. That item stands as a fault of
the command (a `tool:` row), and `scripts/ir_top_cells.py` stands in for
it (1.09% and 0.88% at the top's own cells). The equivalence and RTL
checks find the lanes' scan inputs driven from the top flip-flops that
retime the scan ports. Sign-off can be told of rewired inputs only at the
top's own ports, so both stand as `tool:` rows, and the shift simulation
through every chain (`scripts/scan_shift.sh`) stands in for them. The RTL
check also finds 13 clock enable copies unmatched, because synthesis
merged `flit_enable` in `frx_clock_entry` with the counter bit that takes
the same next state. That item is a miss of this layout, not a fault of
the command.

Across the hierarchy every crossing arrival (69.9 ps at SS at the top,
61.2 ps in the worst lane instance), flat setup and hold in both modes at
SS and FF, clock insertion, the SRAM clock offset and the shift through all
24 chains meet their limits. The clk_dec skew at SS reads 100.0 ps, just
over its 100 ps limit, and the top's utilization is 55.2%.

The top's divided clocks come from clock gates at the end of one clk_lane
tree, one counter's enables reaching 14 clock regions through the same
number of stages, every crossing among the three related clocks within one
region and each divided domain's reset launched in its own domain
(`doc/microarchitecture.rst`, Clocks and resets and Clock regions; its
review is in `doc/design_review.rst`). The trunk is built by
`flow/clock_trunk.tcl` (`runs/top_clock.rst`). The routed top's hold is
repaired with delay cells in ECO rounds by mode and corner, which also
rebalance the region gates' pads on the routed clock and balance clk_ring
against clk_lane at each lane (`flow/top_eco.tcl`).

`signoff/pending` lists every open item with its figure and cause.

## Targets and results

Figures name their run. The lane's eleventh build and its whole sign-off
run come from the RTL, flow and benches of commit `69f9bb2`
(`runs/lane_signoff.rst`). The top's fifteenth pass, its ECO, its whole
sign-off run and the own checks on it come from the same RTL and the flow
of commit `8ae7ad5` (`runs/top_fifteenth_pass.rst`, fourth build). "Flow"
figures are the flow's own estimates in `build/*/` logs, not sign-off's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 64 GB/s | 64.00 GB/s | bench run `workload` in the lane sign-off run, eleventh build, `runs/signoff.csv` |
| Decision latency | 36 ns | 26 ns (workload) | bench run `workload` in the lane sign-off run, eleventh build |
| Lane cells | 24,000 estimated | 11,011 at synthesis (DESKEW_DEPTH 24) | `runs/cells.csv`, `make lane-synth` |
| Top cells | 17,000 estimated; size check at most 51,000 | 48,200 at synthesis (met; 48,184 as the size check counts) | `runs/cells.csv`, `make top-synth`; top sign-off run, fifteenth pass |
| Lane utilization | 54% within 2 points | 55.9% routed and filled | `scripts/utilization_check.tcl` on `build/lane/final.odb`, eleventh build |
| Top utilization | 52% within 2 points | 55.2% routed and filled (missed) | `scripts/utilization_check.tcl` on the routed top, fifteenth pass |
| Channels between lanes | 12 um at most | 6.048 um | same |
| Outline | 432 x 172.8 um and 24.0 x 167.4 um, 2% | 432.0 x 172.8 um (74,650 um2), lane 24.0 x 167.4 um (4,017.6 um2); both die-area goals met | sign-off runs of both levels (goals) |
| Lane setup and hold | 0 | +13.6 ps setup (SS), +6.3 ps hold | lane sign-off run, eleventh build |
| Lane slew, capacitance | Liberty and 320 ps | no pin over | lane sign-off run, eleventh build |
| Lane static IR drop | 1.5% | 0.44% (VSS; VDD 0.35%) | lane sign-off run, eleventh build |
| Lane DRC, LVS | clean | clean, LVS passed | lane sign-off run, eleventh build |
| Top static IR drop | 1.5% | sign-off VDD 1.54%, VSS 1.64%, with each lane's current on one node (tool item); top's own cells 1.09% and 0.88% | top sign-off run, fifteenth pass; `scripts/ir_top_cells.py` |
| Top slew, capacitance | Liberty and 320 ps | 35 pins over the slew limit at SS and 7 at TT, worst 571.9 ps (missed), none at FF; no capacitance miss | top sign-off run, fifteenth pass |
| Top DRC, LVS, routing | clean | clean | top sign-off run, fifteenth pass |
| Top power | | 112.1 mW at the workload | same |
| Top setup and hold | 0 | met in both modes at every corner: setup 0.0 ps at SS at a scan lockup latch, which borrows (+74.3 ps at FF); hold +4.7 ps at FF in scan shift, +10.0 ps at FF and +12.5 ps at SS in func, after the hold ECO | top sign-off run, fifteenth pass, `runs/top_fifteenth_pass.rst` |
| Clock insertion | 600 ps clk_lane, 720 ps divided | across the hierarchy at SS clk_lane 571.5 ps, clk_flit 607.1 ps, clk_dec 583.8 ps; all met at FF | `scripts/flat_checks.sh` on the fifteenth pass |
| Skew, crossing arrivals | 100 ps, 80 ps | across the hierarchy at SS clk_lane 69.7, clk_flit 98.8, clk_dec 100.0 (missed, by under 0.05 ps), clk_ring 83.7 ps; all met at FF; crossing arrivals 69.9 ps (SS) and 66.5 ps (FF) at the top, every lane instance within 61.2 ps (met) | same; `runs/crossing_report.rst` |
| Flat timing | 0 | func setup 0.0 ps at SS at a borrowing lockup latch, +72.6 ps at FF; hold in func and scan_shift +12.5 ps (SS), +3.1 ps (FF) (met) | `scripts/flat_checks.sh` on the fifteenth pass |
| SLVT share | 28% at most | 0% at both levels (LVT and RVT) | `scripts/slvt_share.py` on both whole runs' netlists, fifteenth pass |
| Coverage | 90% lines and branches | lane 100% and 100% (eleventh build's sign-off run); top 100% and 98.7% | lane sign-off run; top sign-off run, fifteenth pass |
| SRAM clock offset | 60 ps at SS | 25.2 ps | `scripts/clock_groups.tcl` on the fifteenth pass |
| Scan chains | 1,500 flip-flops at most | lane 2 x 1,135 (eleventh build); top 24 chains by clock region, at most 1,391 (fifteenth pass) | shift simulation passed through every chain of each level's final netlist (`scripts/scan_shift.sh`) |

## Using the repository

The test command, which CI runs, is

    make ci

It needs the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, Python 3 with pytest,
and the ASAP7 platform of OpenROAD-flow-scripts read in place from
`$FLOW_HOME/platforms/asap7`. `.ci/run` installs the Debian and Python
packages that it uses. Set `build/` to a link into a cache folder to keep
results between checkouts.

| Target | What it does |
|---|---|
| `make ci` | lock check, SRAM scan-idle proof, design, bench, coverage and mutants at both levels, lane synthesis to placement, scan shift self-test, early sign-off of both levels, floorplan check, cell counts |
| `make lane-place`, `make lane-final`, `make lane-views` | lane synthesis, floorplan, placement with scan, clock tree, routing, fill, GDS, and the routed lane's LEF, Liberty, netlist and SDC |
| `make top-place`, `make top-final` | the top with the lane's views and the SRAMs, through clock tree, routing and GDS |
| `make signoff` | both levels to GDS, `signoff run` on each, the scan shift simulation, the own checks and the bench's open runs (outside CI, hours) |
| `make own-checks`, `make own-checks-self-test` | flat timing, skew, insertion and crossing arrivals in sta, SRAM clock offset, SLVT share, utilization and channels, static drop at the top's own cells, decision latency |
| `make crossing-report` | `runs/crossing_report.rst` from the flat timing of the own checks |
| `make handoff`, `make handoff-check` | the hand-off views of both levels under `build/handoff/`, and their models read back against the routed netlists (`doc/integration.rst`); on the fifteenth pass the lane passes and the top fails only on four arcs of its forwarded clocks that the model writer adds |
| `make bench` | the testbench runs |
| `make bench-open` | the bench's open runs, which check rules that the design does not meet yet; there are none now |
| `make model` | the Murphi models of the replay rules (outside CI) and the SRAM scan-idle proof (also in CI) |
| `python3 -m pytest model/tests` | the Python reference model |
| `scripts/check_reset_x.sh --self-test` | four-state reset check |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, floorplan, design review |
| `rtl/` | SystemVerilog, `common/`, `lane/`, `top/` |
| `models/` | behavioural model of `fakeram_256x128` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and its tests |
| `formal/` | Murphi models of the replay rules |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, settings by stage |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |
| `runs/` | run table, run records, layout pictures |
