# Chasm-FRX

Chasm-FRX is the receive flit FEC and retry-decision block of a PCIe 6.0 x8
controller in flit mode at 64 GT/s, built in ASAP7 at 1.0 GHz. Eight hardened
lane partitions (`frx_lane`) descramble and deskew the PHY's 64-bit lanes and
compute partial syndromes and CRC. The top (`chasm_frx`) assembles half a flit
per clk_flit cycle, corrects one byte in each of three interleaved codes,
checks the CRC-64, decides accept, discard or selective NAK, holds every flit
in eight 256 x 128 SRAMs and releases good flits in sequence order.

![routed top, 432 x 172.8 um: lanes 0 to 3 west and 4 to 7 east, SRAM stacks beside the keep-out at the middle of the south edge](runs/top_routed.png)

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

The top is not signed off. Its last layout that finished with a whole
sign-off run is the eleventh pass (RTL of commit `522c661`, flow of commit
`7b3c1b1`, on the lane's eighth build), and the figures below that name the
eleventh pass are that layout's. It lacks every receive-path mend of the
present RTL: the deskew mends above and the deskew control that takes
`lane_skp_lost` (specification, Deskew), the control handshake that holds
every control at its reset value until a ring write is served (Resets), the
ring node's framing through `rst_ring_n`, the re-NAK rule under which a
timeout never starves the ack (Re-NAK), and the cleared request of a counter
copy at a ring reset, so that a read after it returns the present count. The
present RTL synthesizes to 48,200 cells (`runs/cells.csv`). Its layout, the
fifteenth pass on the lane's eleventh build (`runs/top_fifteenth_pass.rst`),
has been placed (setup -4.35 ps on ideal clocks at SS), given its clock tree
(setup 0.0 ps at SS, hold +10.0 ps at FF after 7,426 hold buffers) and
routed with 0 violations. One build of it ran the whole ECO (1,007 delay
cells), fill and GDS, and its whole sign-off run did not finish; that build
folder is gone. The build made again from an empty folder, which reads the
same figures at every stage that it reached, stopped in the ECO's
last func_FF round, after four rounds. The fifteenth pass therefore has no whole sign-off run, no
own checks across the hierarchy, no crossing report and no hand-off views of
the top.

Sign-off's record of the top (`runs/signoff.csv`) holds the eleventh pass's
figures, except the synthesized cells, which come from the present RTL
(48,200, `signoff run --only size --record`). A run on the fifteenth pass
therefore reads its wire length and the endpoints that its exceptions cover
against the eleventh pass's figures, and both items stand in
`signoff/pending` until a whole run of that pass records them. Its
equivalence check finds 15 of the lanes' scan inputs driven from the top
flip-flops that retime the scan ports. Sign-off can be told of rewired
inputs only at the top's own ports, so that item stands as a `tool:` row,
and the shift simulation through every chain (`scripts/scan_shift.sh`)
stands in for it.

The eleventh pass's whole sign-off run reads SIGNOFF OPEN (not signed off)
with 26 checks passed: setup and hold in both modes at every corner, the
size check (50,951 cells at synthesis against 51,000), DRC, LVS, routing,
gatesim, crossings and the die-area goal among them. Open are 13 pins over
the slew limit at SS (none at TT and FF), clock slew at TT on 56 pins
(worst 131.2 ps, 51 of them on the slot table's entry trees), and the
static IR drop, which sign-off reads at 1.55% and 1.66%. Sign-off puts each
hardened lane's whole current on one node of one lane pin, so that figure
stands open as a fault of the command (a `tool:` row in `signoff/pending`),
and `scripts/ir_top_cells.py` stands in for it (1.20% and 1.09% at the
top's own cells). Across the hierarchy the skew of all four clocks (clk_dec
79.1 ps at SS), clk_lane insertion (569.1 ps at SS), the SRAM clock offset,
every crossing arrival (51.5 ps at SS at the top; each lane instance within
31.9 ps), flat hold in both modes, flat func setup at FF and the shift
simulation through every chain meet their limits on that pass. Still missed
there are flat func setup at SS on one scan-in path into lane 6 (-7.5 ps)
and the top's utilization (55.2%).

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
(`runs/lane_signoff.rst`). The top's eleventh pass, its ECO and its whole
sign-off run come from the RTL of commit `522c661` and the flow of commit
`7b3c1b1` (`runs/top_eleventh_pass.rst`), with the crossing listing's chain
end mended in the commit that records them. "Flow" figures are the flow's own
estimates in `build/*/` logs, not sign-off's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 64 GB/s | 64.00 GB/s | bench run `workload` in the lane sign-off run, eleventh build, `runs/signoff.csv` |
| Decision latency | 36 ns | 26 ns (workload) | bench run `workload` in the lane sign-off run, eleventh build |
| Lane cells | 24,000 estimated | 11,011 at synthesis (DESKEW_DEPTH 24) | `runs/cells.csv`, `make lane-synth` |
| Top cells | 17,000 estimated; size check at most 51,000 | 48,200 at synthesis on the present RTL; 50,951 on the eleventh pass (met) | `runs/cells.csv`, `make top-synth`; top sign-off run, eleventh pass |
| Lane utilization | 54% within 2 points | 55.9% routed and filled | `scripts/utilization_check.tcl` on `build/lane/final.odb`, eleventh build |
| Top utilization | 52% within 2 points | 55.2% routed and filled (missed) | `scripts/utilization_check.tcl` on the routed top, eleventh pass |
| Channels between lanes | 12 um at most | 6.048 um | same |
| Outline | 432 x 172.8 um and 24.0 x 167.4 um, 2% | 432.0 x 172.8 um (74,650 um2), lane 24.0 x 167.4 um (4,017.6 um2); both die-area goals met | sign-off runs of both levels (goals) |
| Lane setup and hold | 0 | +13.6 ps setup (SS), +6.3 ps hold | lane sign-off run, eleventh build |
| Lane slew, capacitance | Liberty and 320 ps | no pin over | lane sign-off run, eleventh build |
| Lane static IR drop | 1.5% | 0.44% (VSS; VDD 0.35%) | lane sign-off run, eleventh build |
| Lane DRC, LVS | clean | clean, LVS passed | lane sign-off run, eleventh build |
| Top static IR drop | 1.5% | sign-off VDD 1.55%, VSS 1.66%, with each lane's current on one node (tool item); top's own cells 1.20% and 1.09% | top sign-off run, eleventh pass; `scripts/ir_top_cells.py` |
| Top slew, capacitance | Liberty and 320 ps | 13 pins over the slew limit at SS, worst 359.4 ps (missed), none at TT and FF; no capacitance miss | top sign-off run, eleventh pass |
| Top DRC, LVS, routing | clean | clean | top sign-off run, eleventh pass |
| Top power | | 112.1 mW at the workload | same |
| Top setup and hold | 0 | met in both modes at every corner: setup 0.0 ps at SS at a scan lockup latch, which borrows; hold +9.7 ps at FF and +22.8 ps at SS after the hold ECO | top sign-off run, eleventh pass, `runs/top_eleventh_pass.rst` |
| Clock insertion | 600 ps clk_lane, 720 ps divided | across the hierarchy at SS clk_lane 569.1 ps, clk_flit 608.6 ps, clk_dec 604.7 ps; all met at FF | `scripts/flat_checks.sh` on the eleventh pass |
| Skew, crossing arrivals | 100 ps, 80 ps | across the hierarchy at SS clk_lane 40.5, clk_flit 92.5, clk_dec 79.1, clk_ring 70.9 ps (all met, and at FF); crossing arrivals 51.5 ps (SS) and 49.4 ps (FF) at the top, every lane instance within 31.9 ps (met) | same; `runs/crossing_report.rst` |
| Flat timing | 0 | func setup -7.5 ps at SS on one scan-in path into lane 6 (missed), +95.8 ps at FF; func hold +22.8 ps (SS), +3.8 ps (FF); scan_shift hold +22.8 ps (SS), +3.8 ps (FF) | `scripts/flat_checks.sh` on the eleventh pass |
| SLVT share | 28% at most | 0% at both levels (LVT and RVT) | `scripts/slvt_share.py` on both whole runs' netlists, eleventh pass |
| Coverage | 90% lines and branches | lane 100% and 100% (eleventh build's sign-off run); top 100% and 98.7% on the present RTL | lane sign-off run; the CI run of commit `aa38c62` for the top |
| SRAM clock offset | 60 ps at SS | 19.1 ps | `scripts/clock_groups.tcl` on the eleventh pass |
| Scan chains | 1,500 flip-flops at most | lane 2 x 1,135 (eleventh build); top 24 chains by clock region, at most 1,379 (eleventh pass) | shift simulation passed through every chain of each level's final netlist (`scripts/scan_shift.sh`) |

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
| `make handoff`, `make handoff-check` | the hand-off views of both levels under `build/handoff/`, and their models read back against the routed netlists (`doc/integration.rst`); on the eleventh pass the lane passes and the top fails only on four arcs of its forwarded clocks that the model writer adds |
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
