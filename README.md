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
The lane partition is signed off at that outline: its whole sign-off run
reads SIGNOFF PASS with 27 checks, the die-area goal among them
(`runs/lane_signoff.rst`, fixed outline, fifth build; `runs/signoff.csv`),
and `make lane` rebuilds that database. Its outputs are sized for the loads
of the top's routed nets (`constraints/frx_lane.loads.sdc`, generated).

The top is not signed off. Its divided clocks come from clock gates at the
end of one clk_lane tree, one counter's enables reaching 14 clock regions
through the same number of stages, every crossing among the three related
clocks within one region and each divided domain's reset launched in its
own domain (`doc/microarchitecture.rst`, Clocks and resets and Clock
regions; its review is in `doc/design_review.rst`). The trunk is built by
`flow/clock_trunk.tcl`, which balances every gate to one target
(`runs/top_clock.rst`). The seventh pass (`runs/top_seventh_pass.rst`)
found why every global route of the top had ended with about 11,000
overflow over the lanes: the router halves M6 over a block's M5 obstruction
when M6's default via is wide, and the kit marks none, so it took VIA67.
With M6 left without a default via (`flow/top_vias.tcl`) the overflow fell
to 16. The same pass continues each lane's scan chain beside its lane, ends
the chains near their ports, and repairs hold on the routed top with delay
cells at the failing pins, in rounds by mode and corner, each routed in a
session of its own (`flow/top_eco.tcl`). The eighth pass
(`runs/top_eighth_pass.rst`) repairs slew on global-route parasitics before
detailed routing (`flow/top_route.tcl`), moves the cells between each lane
site register and its lane's input to the register, and gives a clock sink
far from its tree buffer a buffer of its own. A second ECO on that routed
database (`runs/top_eighth_pass_eco.rst`) first rebalances the region
gates' clock pads on the routed clock: the east SRAM stack's gates, which
routing had made 45 to 75 ps later than the clock stage's estimates, lose
the pads that the routed wires now replace (its SRAM clock pins from
615.0 to 623.4 ps down to 587.8 to 596.0 ps at SS), and the copy of lane 0's
gate that clocks two scan lockup latches, balanced by no stage, gets pads
up to the other gates' median. A third ECO on the same database
(`runs/top_eighth_pass_ring.rst`) balances clk_ring against clk_lane: each
lane's clk_ring pin gets pads until it arrives 30 ps after its clk_lane
pin, and the top's own clk_ring registers are padded to the lanes'. It
also routes the ECO's nets without the route stage's reserves, which had
detoured every lane output that the ECO routed again, and routes any net
that the rounds left without wires in a last session. `make top-final`
builds that top to GDS. Its whole sign-off run reads SIGNOFF OPEN (not
signed off) with 25 checks passed: setup and hold in both modes at every
corner, DRC, LVS, routing, gatesim, crossings and the die-area goal among
them. Open are 282 pins over the slew limit at SS (355 before the third
ECO), most of them at the hold ECO's delay cells, 34 of those cells over
their capacitance limit, clock slew at TT on 20 pins (worst 105.6 ps),
the size check (52,465 cells against 51,000) and the static IR drop, which
sign-off reads at 1.54% and 1.65%. Sign-off puts each hardened lane's
whole current on one node of one lane pin, so that figure stands open as
a fault of the command (a `tool:` row in `signoff/pending`), and
`scripts/ir_top_cells.py` stands in for it. Across the hierarchy flat
setup and func hold meet at both corners, clk_lane, clk_dec and now
clk_ring meet the skew limit (70.0, 68.7 and 70.1 ps at SS), the SRAM
clock offset is 28.3 ps, and every lane's crossing arrivals stay within
38 ps, while clk_flit skew (191.9 ps), clk_lane insertion (608.4 ps, from
619.4), the top's crossing arrival (140.5 ps), scan-shift hold on the
lanes' ring crossings in flat timing (-5.6 ps at SS and -35.3 ps at FF,
from -186.6 and -134.2) and the top's utilization still miss. The bench
has one open run, `lane_control_reset`, which fails: a `LANE_CONTROL`
write still crossing when `rst_lane_n` falls is lost, where the
specification says it is applied after the reset (`tb/README.rst`).

`signoff/pending` lists every open item with its figure and cause.

## Targets and results

Figures name their run. The lane's fifth build and its sign-off run come
from the flow and RTL of commit `b770ed6`; the top's eighth pass comes from
the flow of commit `aa803b4` (`runs/top_eighth_pass.rst`), and its third
ECO and whole sign-off run from the flow of commit `0520fc8`
(`runs/top_eighth_pass_ring.rst`). "Flow" figures are the flow's own
estimates in `build/*/` logs, not sign-off's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 64 GB/s | 64.00 GB/s | bench run `workload` in the lane sign-off run, fifth build, `runs/signoff.csv` |
| Decision latency | 36 ns | 26 ns (workload), 28 ns worst over all runs | bench runs in the lane sign-off run, fifth build |
| Lane cells | 24,000 estimated | 11,245 at synthesis (DESKEW_DEPTH 24) | `runs/cells.csv`, `make lane-synth` |
| Top cells | 17,000 estimated; size check at most 51,000 | 53,802 at synthesis, 52,465 without buffers and ties (over the size check) | `runs/cells.csv`; top sign-off run, eighth pass, third ECO |
| Lane utilization | 54% within 2 points | 53.7% routed and filled | `scripts/utilization_check.tcl` on `build/lane/final.odb`, fifth build |
| Top utilization | 52% within 2 points | 55.5% routed and filled (missed) | `scripts/utilization_check.tcl` on the routed top, eighth pass, third ECO |
| Channels between lanes | 12 um at most | 6.048 um | same |
| Outline | 432 x 172.8 um and 24.0 x 167.4 um, 2% | 432.0 x 172.8 um (74,650 um2), lane 24.0 x 167.4 um (4,017.6 um2); both die-area goals met | sign-off runs of both levels (goals) |
| Lane setup and hold | 0 | +16.2 ps setup (SS), +6.2 ps hold (scan shift, FF) | lane sign-off run, fifth build |
| Lane slew, capacitance | Liberty and 320 ps | no pin over | lane sign-off run |
| Lane static IR drop | 1.5% | 0.46% | lane sign-off run, fifth build |
| Lane DRC, LVS | clean | clean, LVS passed | lane sign-off run |
| Top static IR drop | 1.5% | sign-off VDD 1.54%, VSS 1.65%, with each lane's current on one node (tool item); top's own cells 1.01% and 1.03% | top sign-off run, eighth pass, third ECO; `scripts/ir_top_cells.py` |
| Top DRC, LVS, routing | clean | clean | top sign-off run, eighth pass, third ECO |
| Top power | | 111.1 mW at the workload | same |
| Top setup and hold | 0 | met in both modes at every corner: setup 0.0 ps at SS at a scan lockup latch, which borrows; hold +10.0 ps at FF and +18.5 ps at SS after the hold ECO | top sign-off run, eighth pass, third ECO, `runs/top_eighth_pass_ring.rst` |
| Clock insertion | 600 ps clk_lane, 720 ps divided | lane 154 ps (clk_lane, SS); across the hierarchy at SS clk_lane 608.4 ps (missed; 619.4 ps before the third ECO), clk_flit 716.1 ps, clk_dec 612.7 ps; all met at FF | lane sign-off run, fifth build; `scripts/flat_checks.sh` on the eighth pass's third ECO |
| Skew, crossing arrivals | 100 ps, 80 ps | lane 21 ps skew; across the hierarchy at SS clk_lane 70.0, clk_dec 68.7, clk_ring 70.1 ps (met; clk_ring 156.1 ps before the third ECO), clk_flit 191.9 ps (missed); crossing arrivals 140.5 ps (SS) and 147.9 ps (FF) at the top (missed), every lane instance within 37.7 ps | same; `runs/crossing_report.rst` |
| SLVT share | 28% at most | 0% at both levels (LVT and RVT) | `scripts/slvt_share.py` on both whole runs' netlists, eighth pass, third ECO |
| Coverage | 90% lines and branches | lane 100% and 100%; top 100% and 98.9% | sign-off runs of both levels |
| SRAM clock offset | 60 ps at SS | 31.5 ps (top, eighth pass, third ECO, flow's SPEF; 28.3 ps after the second) | `scripts/clock_groups.tcl` |
| Scan chains | 1,500 flip-flops at most | lane 2 x 1,119; top 24 chains by clock region, at most 1,378 | shift simulation passed through every chain of both levels' final netlists (`scripts/scan_shift.sh`, eighth pass, third ECO) |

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
| `make handoff`, `make handoff-check` | the hand-off views of both levels under `build/handoff/`, and their models read back against the routed netlists (`doc/integration.rst`); on the eighth pass the lane passes and the top fails only on four arcs of its forwarded clocks that the model writer adds |
| `make bench` | the testbench runs |
| `make bench-open` | the bench's open runs, which check rules that the design does not meet yet; `lane_control_reset` fails and is listed in `signoff/pending` |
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
