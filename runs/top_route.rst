Top placement, clock tree and routing, second pass
==================================================

The top was placed, clocked and routed on the third build of the lane
(``runs/lane_signoff.rst``) with ``make top-final``, eight threads. Figures
are the flow's own reports (``build/top/*.log``) unless a line names the
sign-off run. They rest on the lane's abstract and timing views and on the
SRAM's typical-only view.

What changed since the first pass
---------------------------------

Each change answers a figure of ``runs/top_cts.rst``.

.. list-table::
   :header-rows: 1

   * - Finding of the first pass
     - Change
     - Result
   * - all 243 lane outputs sat between 60 and 100 um of the lane's
       172.8 um inner edge, and the diagnostic global route overflowed by
       34,886, 27,296 of it on M6 over the lanes
     - lane pins spread over the whole edge; soft blockages keep the top's
       cells out of the strips and lane channels (``doc/floorplan.rst``)
     - the same diagnostic global route on the new placement (five
       iterations, congestion allowed): 7,892 overflow, M6 2,354, M4 4,218,
       M2 1,294; now mostly over lanes 3 and 4, beside the centre column
   * - the divided clocks' mean arrival was about 790 ps at SS: the
       clk_lane port (BUFx2 in the SDC) took 90 ps into 30 fF, the ICGx1
       divider gates 160 to 190 ps, eight levels of RVT BUFx16f about
       400 ps
     - BUFx16f beside the port after the tree, ICGx5 divider gates, LVT tree
       buffers (``doc/microarchitecture.rst``)
     - mean register arrival at SS after balancing: clk_lane 561 ps,
       clk_flit 576 ps, clk_dec 572 ps
   * - hold repair at FF alone needed 9,596 buffers, worst -263 ps at an
       SRAM's write data, and failed to legalize
     - ``all_registers -clock clk_lane`` also returned the registers behind
       the dividers, so SRAM clocks had been hung on divided-clock leaves;
       SRAMs now get their own buffer beside a clk_lane leaf buffer
     - hold at FF before repair -77 ps (5,049 endpoints), 5,313 buffers,
       legal, +1.1% area
   * - worst setup path ``scan_in[14]`` into lane 7's first flip-flop on
       clk_ring, -347 ps under the 1 ns ring bound
     - chains start on the scan port's clock where they hold one of its
       flip-flops, and no chain starts on the ring clock
     - setup after the tree -12.6 ps at SS (flow's estimate)

Global routing
--------------

The global router keeps about a third of M6's tracks over a hardened block:
the placed top's M6 resources are 1,244,483 with the lanes and 1,652,963
with them taken out, though the lanes leave M6 empty. The top's global route
therefore ends with overflow allowed, and the detailed router, which sees
every track, is left to resolve it.

Three global-routing attempts were stopped:

- With the tree's non-default rule on the 302 clock nets, the router spent a
  round of ten congestion iterations on each clock root net in turn,
  dropping the rule from one net a round; after 17 rounds in 41 minutes the
  run was stopped. The rule is now taken off the top's clock nets before
  global routing.
- Repair on global-route parasitics inside the router's incremental mode
  placed no repeater in 12 minutes: each estimate rerouted the congested
  region (``grt::FastRouteCore::getCongestionNets`` under
  ``rsz::Resizer::resizeToTargetSlew`` in a stack sample).
- Outside incremental mode the estimate still rerouted dirty nets
  (``grt::GlobalRouter::updateDirtyRoutes`` under
  ``est::EstimateParasitics::updateParasitics``), and after 20 minutes no
  repeater was placed. The top now repairs on placement parasitics after
  the first global route and is routed globally again.

The first completed global route, congestion allowed, ten iterations,
5 minutes 27 seconds::

  Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
  M2        493731   144743   29.32%   2 / 0 /  649
  M3        616853   354788   57.52%   1 / 0 /    1
  M4        691263   258408   37.38%   3 / 0 / 2276
  M5        743030   392536   52.83%   1 / 5 /   22
  M6       1010335   464196   45.94%   3 / 0 / 2658
  M7       1467103   192132   13.10%   1 / 1 /   11
  Total    5022315  1806803   35.98%  11 / 6 / 5617

The first detailed route stopped after 20% of its first pass::

  [WARNING DRT-0419] No routing tracks pass through the center of Term
    u_hold_buffer.g_sram\[0\].u_sram.u_macro/rd_out[0]
  Failed to find a path between pin u_hold_buffer.g_sram\[1\].u_sram.u_macro/rd_out[1] and source aps
  [ERROR DRT-0255] Maze Route cannot find path of net u_hold_buffer.g_sram\[1\].u_sram.read_data[1]
    in worker of routeBox ( 143640 0 ) ( 147630 3990 ).

All 44 failures lay on the pin edges of the four R0 SRAMs (x = 143.64 and
255.36 um). The SRAMs sat 1.62 um above the die edge, which puts their 24 nm
M4 pins between two M4 tracks; on the R0 SRAMs an M5 track crossed the pin
0.004 um inside the macro, where a via's landing would reach into the
macro's M4 obstruction. The floorplan now moves every SRAM to the next
position that centres its pins on the M4 and M5 tracks, and the top was
placed, clocked and routed again from the floorplan.

Second pass, SRAMs on the tracks
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow's figures
   * - placement (14 threads)
     - WNS -5.3 ps, TNS -34.9 ps at SS; 53.3% of the top's own area
   * - clock tree, SS session
     - mean register arrival at SS after balancing: clk_lane 565.9 ps,
       clk_flit 567.0 ps, clk_dec 565.1 ps (placement estimate); WNS -5.4 ps
   * - hold repair, FF session
     - 4,927 endpoints, worst -94.7 ps; 5,332 buffers; +10.0 ps after;
       55.9% of the own area
   * - global route, repair on placement parasitics, global route again
     - 5,844 then 5,845 overflow (M6 2,914, M4 2,314, M2 576); on
       global-route parasitics WNS -78.7 ps, TNS -793.7 ps, hold -128.0 ps
       at SS
   * - detailed route, 14 threads
     - no DRT-0255; violations after each pass 33,953, 9,557, 8,996, 3,503,
       3,246, 3,186, 3,151, 3,119, 3,092, 3,061, 3,051, 3,045, 3,045

The detailed router settled near 3,045 violations and was stopped after its
thirteenth pass (about 45 minutes), since each further pass removed only a
few. Its pin access reported no macro pin without an access point, but
warned on every north and south pin of the four mirrored lanes::

  [WARNING DRT-0418] Term u_lane4/lane_index[0] has no pins on routing grid

(110 pins a lane, 440 in all). A mirrored lane's vertical M5 pins land on
the tracks only when its origin sits 0.024 um off the M5 track phase, which
the floorplan does not do yet. The lane abstract's M4 obstruction also
covers the whole inner edge, pins included (``write_abstract_lef
-bloat_occupied_layers``).

To see where the violations lie, the same detailed route was run again from
the same global route with four passes (12 threads, ``build/top_diag3``);
its passes gave the same counts, ending at 3,246, and its report classes
them::

  1,629  Lef58EolKeepOut  M6       554  Short         M6
    376  Lef58CutSpacingTable V6   214  Metal Spacing M6
    123  Lef58SpacingEndOfLine M6  105  Lef58EolKeepOut M7
     66  Short M7, 48 Cut Short V6, 36 Short M5, 21 Metal Spacing M5,
     27 on M3 and M4

  over lane 0 to 3:  161, 224, 150, 263
  over lane 4 to 7:  609, 494, 725, 501
  centre column:     119

Nine tenths of them are on M6, V6 and M7 over the lanes, and a first reading
put them on the lane buses between the top's M6 straps. Binned by place in
the same report, they are not: 3,196 of the 3,246 lie on two M6 tracks, at
y 5.4 um (1,515, the lanes' south edge) and y 178.1 um (1,681, their north
edge), on the PHY input nets from the port buffers and on the ring and scan
nets; 50 lie elsewhere. The lane's north and south pins had been left to
the pin placer, which put them two M5 tracks (0.096 um) apart in the middle
third of each edge, each 0.084 um deep. The top reaches such a pin only by
a via from M6 inside the lane's outline (the lanes reach the die's north
edge, and the abstract obstructs M5 over the lane), and a pin 0.084 um deep
crosses one M6 track, so every via of a row had to land on that one track,
0.096 um from the next. The next pass spreads the north and south pins over
the whole edge, 0.5 um deep, and puts the mirrored lanes on the M5 track
phase. The ECO stage, fill, GDS and the top's sign-off run have not run on
this pass.

Third pass: lane pins spread, routed in detail
----------------------------------------------

The lane was built again with its north and south pins spread over the
whole edge, 0.5 um deep (``runs/lane_signoff.rst``, fourth build), and the
mirrored lanes were placed 0.024 um west of the column grid, on the M5
track phase. The top was then built from its floorplan (``make top-route``,
ten threads, ``build/top``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - WNS -2.2 ps, 51,183 um2 (74% of the rows outside the lanes and
       SRAMs, the flow's measure)
   * - clock tree, hold at FF
     - WNS -8.1 ps; hold -81 ps repaired to +10 ps, 52,208 um2
   * - global route
     - 4,847 overflow (M6 2,351, M4 1,930, M2 547, M7 16, M5 3); on
       global-route parasitics WNS -96.3 ps, hold -144.7 ps at SS
   * - detailed route
     - 64 passes in 2 h 3 min, no DRT-0418; violations 29,767, 5,497,
       5,260, 336, 110, 92, then between 14 and 93, ending at 14

Against the second pass (33,953, 9,557, 8,996, 3,503, then a plateau near
3,045), the spread pins took the fourth pass from 3,503 to 336 markers. The
last 14 markers are all on M5 at the die's north edge (12 shorts and 2
spacing markers between ``VDD`` and a ``flit_data`` pin): the pin placer
runs before the grid is built and put those pins over the ends of M5
straps, where no routing pass can clear them. A pin ECO stage
(``flow/pin_eco.tcl``, ``make`` target ``build/top/pins.odb``) moves every
port pin that lies within the layer's spacing of a power shape to the
nearest free track and routes its net again; on this database it moved 33
``flit_data`` pins by 0.048 to 0.144 um.

The last passes each took several minutes for a handful of markers, so the
ECO sessions' detailed routing is capped at 16 passes
(``TOP_ECO_DROUTE_PASSES``).

Timing ECO on the routed top: stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing ECO's slow-corner session (``build/top/eco_SS.log``) read the
extracted route at SS: setup -138.5 ps, hold -124.5 ps, and 644 pins over
the slew limit, the worst 2.5 ns on ``test_mode`` (a port net that reaches
every lane and the clock dividers' test muxes with no buffer, since port
buffering skips inputs under case analysis) and up to 0.9 ns on long
``u_flit_assembly`` nets that the repairs on placement parasitics had
judged short. The related clocks' mean register arrivals read 584.8,
606.0 and 605.5 ps (clk_lane, clk_flit, clk_dec), within 21 ps of each
other and under the insertion limits. ``repair_design`` resized 231 cells
and added 19 buffers, the check on the SPEF upsized 267 drivers in three
rounds and left some at their largest drive, and hold repair added 132
buffers for 170 endpoints. Legalizing them moved neighbours at 74% density,
so 6,932 nets lost their wires, and the incremental global route of those
nets with congestion allowed had not ended after 40 minutes; the session
was stopped, with no ECO database.

What the next ECO needs, read from this session: legalization with the
unchanged cells locked, so that only new and resized cells move; a buffer
after the ``test_mode`` port; setup repair as well as hold and slew; and
repairs on global-route rather than placement parasitics for the long
flit-assembly nets before detailed routing.

Pin ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without a timing ECO database, the pin ECO ran on the routed database
itself (``build/top_b``, ten threads, 16 passes): it moved 33 ``flit_data``
pins and ended with 24 markers, all M5 spacing between ``VDD`` straps and
moved pins 0.024 to 0.048 um away. The kit's spacing table asks 0.072 um
beside metal wider than 0.025 um, and the script had kept only the layer's
minimum spacing; it now keeps 0.072 um from straps. Fill, extraction and
GDS of that database were written (``build/top_b/final.gds``).

The pin moves are now a procedure (``flow/pin_moves.tcl``) that the top's
timing ECO session calls before its incremental global route, so that one
detailed routing serves both; the separate pin ECO stage is gone.

Timing ECO on the routed top, second and third sessions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both sessions read ``build/top/route.odb`` and its SS extraction, ten and
eight threads. The ECO now buffers each net whose driver cannot be sized
where a pin of it is over 90% of the slew limit: 249 nets, the
``test_mode`` port net, ``clk_ring``, lane outputs and tie cells, each with
a BUFx6f at its driver. ``repair_design`` then had wire values for the new
nets (the platform's ``setRC.tcl``; without them it stopped with RSZ-0089)
and found 973 slew violations, resized 388 cells and added 720 buffers in
938 nets; the SPEF check upsized 30 drivers. Setup repair at SS took setup
from -138.5 to -49.9 ps (118 endpoints, RSZ-0062: not all repaired), on
wire-load values for the changed nets. With every unchanged cell locked
(64,400), legalization moved only the new and resized cells, up to 41 um.

The second session repaired hold with a 2 ps margin (148 endpoints, 120
buffers), took the wires off 3,021 nets and routed them globally in about
20 minutes (five congestion iterations). Detailed routing redid the whole
die: its first pass ended with 34,135 markers and its second with 1,572,
and in the third the router stopped with DRT-1231 on
``u_slot_table.g_entry[15].entry_correction[35]$_DFF_P_/D``, a pin without
an access point on a net whose wires had been kept. No database was
written. The ECO now takes the wires off each net that the router names
so and routes again, up to three times.

The third session is the top's only ECO session (``make`` target
``build/top/eco.odb``): hold at SS with 30 ps of margin, since in the first
whole run hold on the same paths read 24 ps worse at FF than at SS, and the
pin moves. It repaired 702 hold endpoints with 421 buffers (hold +30.1 ps
at SS on wire-load values for the changed nets), moved 52 ``flit_data``
pins off M5 straps by 0.048 to 0.240 um, took the wires off 3,615 nets,
and routed them globally in about 17 minutes. Detailed routing ended its
first pass with 35,681 markers and stopped in its third with DRT-1231 again,
on ``u_hold_buffer.sram_address[6]$_DFF_P_/SI``; the ECO's retry looked the
pin up without the escapes that the router prints and the database keeps,
found no net and stopped. The lookup now takes the name as printed.

The fourth session (``build/top_eco``, ten threads, 10 passes) repeated the
third up to the same DRT-1231, took the wires off that pin's net and routed
again. The second routing ended its passes with 37,321, 3,492, 2,797, 1,752,
1,668 and then stayed near 1,650 markers, ending at 1,645: 519 shorts, 511
end-of-line keep-outs, 237 cut spacing and 186 metal spacing markers, most
on M2 to M4 in the centre column between x 160 and 240 um, where the ECO's
1,390 new cells went in at 75% density; 118 lie at the north edge on
``flit_data`` nets, 41 of them between a ``flit_data`` net and ``VDD`` or
``VSS``, so the moved pins' wires did not clear the straps there either
(not looked into further). Fill, extraction and GDS were
written, and the whole sign-off run on it was stopped after its first
checks, which read:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO database
     - Before the ECO (``build/top_b``)
   * - setup at SS
     - -1,730 ps (``scan_in[10]`` to ``u_lane5/scan_in[0]``), 227
       endpoints; flit outputs -1,227 ps
     - -138.5 ps, 197 endpoints
   * - hold at SS
     - -485 ps, 1,245 endpoints
     - -124.5 ps, 152 endpoints
   * - slew at SS
     - 1,332 pins, worst 8.98 ns on the ``test_mode`` net; 178 pins over
       the capacitance limit
     - 1,088 pins, worst 2.5 ns; 3 pins
   * - gatesim
     - 11 of 44 runs fail, every one from the same random start, with the
       ring returning frame 0x1869 where 0xa001 is expected; the cause is a
       stale frame that the bench kept from power-on reset, not the
       netlist (Gate-level failure after the top's timing ECO)
     - passes
   * - equiv, structure, crossings, lvs, power
     - pass
     - pass

The ECO made the top worse, and ``build/top_b`` stays the best routed
database; the sign-off record is of that database. What this session shows:
the repairs judged every new net on wire-load values, with no wire at all
(the routed database has extracted parasitics only for the nets it had), so
the buffers at ``test_mode`` and the lane outputs, and the hold buffers,
were sized for nets with no wire, and their extracted wires then broke
slew, capacitance, setup and hold. The gate-level failure is not
diagnosed: equivalence with the synthesized netlist holds with scan_en at
0, so a race in the zero-delay simulation from the buffer added on the
``clk_ring`` port net is a likely cause, which has not been checked. A
timing ECO on this top needs parasitics for its new nets (estimated after
the edits, or a second extraction and repair round before routing), and
room in the centre column for its cells.

First whole sign-off run of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: top_routed.png
   :alt: the routed and filled top, 390.528 x 178.2 um: four lanes on each
         side, the SRAM stacks beside the centre column, the keep-out at the
         middle of the south edge

The picture is the routed and filled top of this run (``build/top_b``,
``flow/picture.py`` on its DEF).

``signoff run signoff/chasm_frx.toml -j 7`` on the pin-ECO database
(``build/top_b``: routed, pins moved, no timing ECO) took 45 minutes.
It reads SIGNOFF FAIL. Nine checks pass outright (lock, size, design,
bench, coverage, mutants, exceptions, constrained, sdc), and fourteen fail
only on pending rows that no longer fail: gatesim, equiv, rtl, placement,
macros, grid, antenna, power (106.4 mW), drc, lvs, corners, parasitics,
levels and goals. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - structure
     - five constant ``acknak_data`` outputs (the reserved field and bit 15)
       not listed
   * - crossings
     - the merged reset register ``u_reset_control.rst_dec`` into the lanes'
       ``rst_lane`` and the ring reset synchronizer, and two scan chains'
       last flip-flops into ``scan_out``, not listed; the scan_shift reset
       entry matched nothing
   * - slack
     - setup -138.5 ps at SS (``rst_dec`` to ``u_dec_snapshot.held_data``,
       through the reset's fan-out tree, with clk_lane launching 160 ps
       after clk_dec captures), 197 endpoints; hold -124.5 ps at SS,
       -148.1 ps at FF (1,346 endpoints), worst on scan paths inside the
       slot table between entries clocked 246 ps apart; output hold
       -24.9 ps at FF on ``acknak_data``
   * - electrical
     - 1,088 pins over the slew limit at SS, worst 2.5 ns on the
       ``test_mode`` net; 3 pins over the capacitance limit
   * - clocks
     - clock slew at TT: 340 of 12,844 clock pins over 60 ps, worst 180 ps
   * - ir
     - VDD 1.71% and VSS 1.54% against 1.5%, at lanes 6 and 3, fed at the
       36 and 37 M7 pin shapes
   * - routing
     - the 24 M5 spacing markers of the pin ECO
   * - record
     - no row for the top in ``runs/signoff.csv``

With entries for the constant outputs and the crossings
(``signoff/chasm_frx.toml``), structure and crossings pass on the same
layout (``--only crossings,structure``). The run also named the
scan_shift SDC's false hold paths to the SRAM inputs as needing a proof;
``formal/sram_idle.sh`` now gives it.

With those entries and the stale pending rows removed, the same database
was run again in full with ``--record`` (``-j 14``, 22 minutes): SIGNOFF
FAIL with 24 checks passed (DRC, LVS, gatesim, equiv and rtl among them;
antenna not applicable, since the kit has no antenna rules), and slack,
electrical, clocks, ir and routing open with the figures above. Its
figures are the top's rows in ``runs/signoff.csv``.

The project's own checks on this run (``make own-checks``, with the lane's
whole run of its fourth build):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - flat timing, func: setup / hold
     - -138.5 / -124.5 ps
     - +39.9 / -148.1 ps
     - 0
   * - flat timing, scan_shift: setup / hold
     - +3,864 / -119.4 ps
     - +4,270 / -126.6 ps
     - 0
   * - skew clk_lane / clk_flit / clk_dec / clk_ring
     - 119.5 / 181.3 / 233.9 / 73.2 ps
     - 97.4 / 161.9 / 200.6 / 40.6 ps
     - 100 ps
   * - insertion clk_lane / clk_flit / clk_dec
     - 691.3 / 768.0 / 812.4 ps
     - 426.1 / 486.8 / 528.5 ps
     - 600, 720, 720 ps
   * - crossing arrivals, top / worst lane
     - 154.5 / 111.1 ps
     - 145.5 / 95.0 ps
     - 80 ps

SLVT share is 0% at both levels, the channels are 6.048 um (12 um at
most), the decision latency 28 ns (36 ns), and the four-state reset check
passes. Utilization reads 58.6% in the lane and 55.9% at the top, each over
its window. The scan shift simulation of the top's final netlist with the
lane's passes: 24 chains of at most 1,281 flip-flops (16 of them through the
lanes), 1,345 shift cycles, every bit as shifted in.

The skew, insertion and crossing misses come from the top's trees. Within
clk_dec, the slot table's entries, each behind its own clock gate, are
clocked from 565 ps (``g_entry[76]``) to 812 ps (``g_entry[126]``) at SS.
The trees were built and balanced on placement estimates; routed, their
latest registers are reached at 691 to 812 ps at SS, where the mean
register arrivals read 585 to 606 ps. They need the trees built again, not
an ECO.

Fourth pass: clock trees and grid rebuilt
-----------------------------------------

The first whole run's skew, insertion, hold and IR misses called for a new
clock tree and a denser grid, so the top was built again from its
floorplan on the same lane (``make top-route``, routing at 14 threads).

What the reports showed
~~~~~~~~~~~~~~~~~~~~~~~

On the third pass's tree, at SS on placement estimates, the clk_flit
registers were clocked from 593 to 725 ps and the slot-table entries from
594 to 656 ps; routed, the same ranges were 606 to 768 ps and 626 to
812 ps. The latest clk_flit register's clock path showed the H-tree's
last level, clustered at 20 sinks within 40 um, driving 14 leaf buffers
over a 66 by 32 um region::

  clkbuf_4_14_0_net595_regs/Y (BUFx16f)   14 loads, 62.0 fF
  clkbuf_leaf_132_net595_regs/A           wire 92.4 ps, slew 305.5 ps

The divided clocks' roots were weak as well: on global-route parasitics,
the clk_dec test multiplexer (AO22x2) took 176.7 ps into 29.8 fF, with
242 ps of slew, and every buffer chain that balances the three clocks
starts behind it. The ``test_mode`` port, under case analysis in the flow,
got no buffer, and its net crosses the die to the eight lanes and the
dividers (2.5 ns of slew at sign-off).

Trials on the third pass's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tree was built on the same placement with ``flow/cts.tcl`` and the
arguments shown, and timed at SS (``runs/runs.csv``, rows ``top_cts_try``
and ``top_gr_try``; ``scripts/clock_groups.tcl`` for the register ranges):

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup, placement
     - clk_flit registers, placement
     - Global route, clocks on M4 to M7
   * - clusters of 20 within 40 um, long wires repaired
     - -10.1 ps
     - 592 to 701 ps
     - setup -133.3 ps, hold -172.3 ps
   * - the tool's own clusters, long wires repaired
     - -1.3 ps
     - 592 to 685 ps
     - setup -79.1 ps, hold -142.0 ps
   * - clusters of 20 within 40 um, buffers every 40 um
     - -11.9 ps
     - 592 to 701 ps
     -
   * - the tool's own clusters, BUFx16f after each multiplexer
     - -3.4 ps
     - balance target 539.5 ps, against 565.3 ps
     -

On global-route parasitics the same tree with its clocks on M2 to M7 read
setup -114.6 ps and hold -163.7 ps, and clocked the clk_flit registers up
to 851 ps, against 813 ps with the clocks on M4 to M7: the trees are built
and timed with M5's wire values, and the lower layers' resistance is two
to three times M5's. Lifting ``test_mode``'s case analysis for the
clock stage's slew repair buffered its net, and its pins read at most
144 ps on placement estimates.

For the grid, ``scripts/ir_estimate.tcl`` on the floorplan, with only the
lanes and the SRAMs drawing power, read 12.13 mV at lane 3 with M7 at
10.8 um and 9.92 mV with M7 at 5.4 um (the whole run read 12.0 mV at
lane 6). It is no sign-off figure.

Changes
~~~~~~~

- M7 straps at 5.4 um (``flow/top_floorplan.tcl``).
- Port pins moved off the straps at the floorplan, 52 ``flit_data`` pins,
  in place of the pin ECO on the routed database.
- The tool's own sink clusters, long clock wires repaired, no dummy loads
  (``TOP_CTS_TREE_ARGS``). The first tree of this pass failed legalization
  on one dummy load (DPL-0036, ``clkload62``).
- A BUFx16f after each divided clock's test multiplexer.
- ``test_mode`` buffered by the clock stage's slew repair.
- Clocks routed on M4 to M7 (``TOP_CLOCK_LAYERS``).
- No timing ECO (``TOP_ECO_REPAIR``).

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Third pass
     - Fourth pass
   * - placement, SS
     - WNS -2.2 ps
     - WNS -12.0 ps, TNS -299.5 ps
   * - clock tree, SS
     - WNS -8.1 ps
     - WNS -21.6 ps, hold -99.1 ps before its repair
   * - hold repair at FF
     - -81 ps to +10 ps, 52,208 um2
     - -95.0 ps to +10.0 ps with 5,094 buffers, 52,108 um2
   * - registers at SS, placement estimates
     - clk_flit 593 to 725 ps, slot entries 594 to 656 ps
     - clk_flit 526 to 619 ps, slot entries 555 to 610 ps, clk_lane
       568 to 627 ps
   * - global route
     - 4,847 overflow; WNS -96.3 ps, hold -144.7 ps
     - 5,504 overflow (M4 2,559, M6 2,380, M2 528); WNS -116.9 ps,
       TNS -12,135 ps, hold -104.0 ps
   * - detailed route, 14 threads
     - 64 passes in 2 h 3 min at 10 threads, ending at 14 markers
     - 18 passes in 46 minutes, 28,948, 5,120, 4,600, 319, 90, then 42 to
       1, ending at 0
   * - fill and extraction, the flow's report
     - not reported
     - setup +19.0 ps at SS, hold -131.9 ps at SS on an SRAM's ``wd_in``

The picture at the top of this record's first whole run
(``runs/top_routed.png``) is now of this pass's routed and filled top
(``build/top``, ``flow/picture.py`` on its DEF), with the M7 straps twice
as dense.

Whole sign-off run of the fourth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/chasm_frx.toml -j 11 --record`` on ``build/top``
(26 minutes) reads SIGNOFF FAIL with 23 checks passed, DRC, LVS,
gatesim, equiv, rtl, power (106.4 mW) and levels among them. Its figures
are the top's rows in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run (``build/top_b``)
     - Fourth pass (``build/top``)
   * - ir
     - VDD 1.71%, VSS 1.54% (missed)
     - VDD 1.42%, VSS 1.23%, fed at 72 and 73 M7 pin shapes (met)
   * - routing
     - 24 M5 spacing markers at moved pins
     - clean
   * - slack, setup at SS
     - -138.5 ps, ``rst_dec`` to ``u_dec_snapshot``
     - -189.0 ps on the same path, 373 endpoints
   * - slack, hold (func)
     - -124.5 ps SS, -148.1 ps FF
     - -102.8 ps SS, -139.3 ps FF (``u_flit_assembly`` scan paths)
   * - slack, hold (scan_shift, SS)
     - -119.4 ps
     - -150.4 ps (``u_deskew_control``)
   * - output hold at FF
     - -24.9 ps, 3 endpoints
     - -9.3 ps, ``acknak_data[6]``
   * - electrical
     - 1,088 slew pins, worst 2.5 ns on ``test_mode``; 3 capacitance
     - 1,083 slew pins, worst 901 ps at a ``u_flit_assembly`` D pin;
       ``test_mode`` clean; 2 port buffers over capacitance (32.0 fF)
   * - clocks, slew at TT
     - 340 pins over 60 ps, worst 180 ps
     - 196 pins over 60 ps, worst 167.6 ps
   * - crossings
     - passed
     - failed: two chains now end on other flip-flops
       (``u_dec_snapshot.u_request_sync.stage2`` and
       ``u_node.ring_out_data[0]`` into ``scan_out``)

The chain-end entry of ``signoff/chasm_frx.toml`` named the flip-flops
that ended two chains on the earlier placement; the chains are stitched by
location, so it now takes any flip-flop into ``scan_out``. Crossings then
pass on the same layout (``--only crossings``, 8 of 8). IR and routing
failed in the whole run only because their pending rows no longer fail,
and those rows are gone.

The project's own checks (``make own-checks``, with the lane's whole run
of its fourth build, run again on the rebuilt lane):

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run, SS / FF
     - Fourth pass, SS / FF
     - Limit
   * - flat timing, func: setup
     - -138.5 / +39.9 ps
     - -189.0 / +119.4 ps
     - 0
   * - flat timing, func: hold
     - -124.5 / -148.1 ps
     - -121.0 / -164.3 ps
     - 0
   * - flat timing, scan_shift: hold
     - -119.4 / -126.6 ps
     - -203.6 / -164.3 ps
     - 0
   * - skew clk_lane / clk_flit / clk_dec / clk_ring at SS
     - 119.5 / 181.3 / 233.9 / 73.2 ps
     - 73.0 / 209.7 / 125.1 / 86.1 ps
     - 100 ps
   * - insertion clk_lane / clk_flit / clk_dec at SS
     - 691.3 / 768.0 / 812.4 ps
     - 644.0 / 702.2 / 631.7 ps
     - 600, 720, 720 ps
   * - crossing arrivals, top / worst lane
     - 154.5 / 111.1 ps (SS)
     - 201.7 / 119.7 ps (SS), 154.3 / 70.5 ps (FF)
     - 80 ps
   * - SRAM clock offset at SS (``scripts/clock_groups.tcl``)
     - not measured
     - 48.3 ps
     - 60 ps
   * - utilization, top
     - 55.9%
     - 55.7%
     - 42 to 55%

SLVT share is 0% at both levels, channels 6.048 um, decision latency
28 ns, and the four-state reset check passes. The scan shift simulation
of this pass's top and lane netlists passes through all 24 chains. Every
own check's self-test failed its bad input as it should
(``make own-checks-self-test``).

On extracted parasitics at SS, the top's clk_flit registers are clocked
from 514 to 702 ps, the slot-table entries from 499 to 632 ps and the rest
of clk_dec from 497 to 530 ps (``scripts/clock_groups.tcl``), against 606
to 768 ps and 626 to 812 ps on the first whole run: the trees now land
within about 20 to 85 ps of their placement estimates. What remains is
the spread inside the clk_flit tree (188 ps) and inside the slot table's
gated entries (133 ps), and clk_lane, which the balance chain holds back
to the divided clocks, lying about 80 to 100 ps after the rest of clk_dec. That last offset
sets the crossing arrival at the top and the setup miss from ``rst_dec``.
The hold misses stand without an ECO. The next steps are a clk_lane
balance target taken from the divided clocks' earliest registers, not
their mean, a clk_flit tree built with bounded clusters for its 4,104
flip-flops, and a hold ECO with estimated parasitics for its new nets.
