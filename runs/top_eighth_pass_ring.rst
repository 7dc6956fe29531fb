Top, eighth pass: third ECO (clk_ring balanced, routing reserves off)
=====================================================================

This run repeats the ECO on the eighth pass's routed database
(``build/top/route.odb`` of ``runs/top_eighth_pass.rst``; placement, clock
tree and routing unchanged) with three changes to the :clock round and the
ECO's global routing (``flow/top_eco_clock.tcl``, ``flow/top_eco.tcl``).
They aim at three classes that the second ECO left open
(``runs/top_eighth_pass_eco.rst``): scan-shift hold inside the lanes in
flat timing, clk_ring's skew, and the slew and capacitance misses on lane
outputs that the ECO had routed again. The figures are at SS unless a
corner is named; the rows are ``top_eco_14a`` to ``top_eco_14e``,
``top_signoff_14a`` and ``top_signoff_14`` in ``runs/runs.csv``.

clk_ring against clk_lane at the lanes
--------------------------------------

In scan shift the tester drives clk_ring and clk_lane from one source, so
the constraints time every path between them as synchronous. Inside each
lane the ring's crossings (``u_registers.u_control_crossing`` and
``u_counter_crossing``) then hold in both directions only while the lane's
two clock pins arrive close together. The lane alone, with both pins ideal,
leaves this much hold slack on them:

.. list-table::
   :header-rows: 1

   * - Direction
     - SS
     - FF
   * - clk_ring to clk_lane (``u_control_crossing.dst_data``)
     - +49.2 ps
     - +6.2 ps
   * - clk_lane to clk_ring (``u_counter_crossing.dst_data[10]``)
     - +89.2 ps
     - +46.3 ps

At the top the two pins come from separate trees. The ring's own tree,
built by the clock stage from the west port, reached lane 4's clk_ring pin
at 270.2 ps, while the clk_lane trunk, the lane's gate and its five pads
reached its clk_lane pin at 462.1 ps. Flat timing in scan shift read:

.. code-block:: text

   flat_timing_hold_ss_scan_shift_ps -186.6  limit >= 0  MISS
     -186.6 ps from u_lane4/u_registers.u_control_crossing.held_data$_DFFE_PP_/QN to u_lane4/u_registers.u_control_crossing.dst_data$_SDFFE_PP0P_/D (clk_lane)
     -154.5 ps from u_lane3/u_registers.u_control_crossing.held_data$_DFFE_PP_/QN to u_lane3/u_registers.u_control_crossing.dst_data$_SDFFE_PP0P_/D (clk_lane)

Against the offset between the two pins (clk_ring minus clk_lane, -191.9 ps
at lane 4 at SS, -118.8 ps at FF) the flat slack ran about 44 ps at SS and
22 ps at FF below the lane's own, the derates on the two separate trees.
That leaves a window of offsets from about -5 to +45 ps at SS and +15 to
+25 ps at FF in which both directions hold. The :clock round now pads each
lane's clk_ring pin with BUFx2 cells until it arrives 30 ps
(``TOP_ECO_RING_OFFSET``) after the lane's clk_lane pin at SS, which lands
at about 19 ps at FF, since a pad's delay and the trees both scale by about
0.62 from SS to FF. These windows were estimated from lane 4's two worst
paths before the run; the run found them narrower than that (see
Results).

The top's own clk_ring registers then sat well before the lanes' and spread
over 131 ps by themselves, from the centre column's leaves at 385.5 ps to
single far sinks at the lane sites (476 to 500 ps) and the clock entry's
``u_ring_sync.stage1`` (516.7 ps). Each tree net that drives top registers
is now padded, at its driver's input or at its register pins, up to the
later of the lanes' middle and the top's latest register. The round also
takes one pad out ahead of both of lane 4's gates, whose clk_lane middle
(585.8 ps with the lane's tree) was the latest of the lanes, and whose
registers set clk_lane's insertion (619.4 ps); both gates lose one, so the
lane's crossings between clk_lane and clk_flit keep their offset.

.. code-block:: text

   eco: lane 4, clk_lane middle 585.8 ps: 1 pads out ahead of each of its gates, about 23.0 ps
   eco: lane 0, clk_ring pin 303.5 ps against clk_lane 410.5 ps: 7 pads of about 20 ps
   eco: lane 4, clk_ring pin 266.6 ps against clk_lane 431.0 ps: 10 pads of about 20 ps
   eco: the top's clk_ring registers in 25 groups padded towards 534.6 ps, 25 groups padded, about 524.6 to 544.6 ps after; the lanes' at about 516.9 to 552.2 ps

Routing reserves in the ECO
---------------------------

After the second ECO, 123 of the 1,920 lane output nets carried more than
twice the load that the route stage had given them, and lane 4's
``lane_data[608]`` read 56.1 fF against 5.3 fF (``route.spef`` against
``final.spef``). Those nets had gained a hold delay cell at their load, so
the ECO took their wires off and routed them again. Its incremental global
routing kept the route stage's reserves (0.5 of M2's tracks down to 0.1 of
M6 and M7) on top of the wires already routed, so every net that it routed
again looked for room in a die that seemed full, and detoured. A probe on
the routed database put delay cells at the loads of 80 of lane 4's outputs
and routed them globally again: with the reserves their wires read 14.6 fF
on average, without them 7.2 fF. The ECO now routes globally with no
reserve, and the detailed router settles the few places where the routed
wires and the new ones meet.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Nets routed again
     - Detailed routing
   * - 1, func at SS, :clock
     - 7 pads out (one pair at lane 4), 200 clk_ring pads in, 52 delay
       cells
     - 321
     - 0 markers, 33 minutes in all
   * - 2, func at FF
     - 1,725 delay cells (1,655 on the second ECO), 192 more than 10 um
       from their pins
     - 3,254
     - 0 markers, 20 minutes for the first pass
   * - 3, scan shift at FF
     - 258 delay cells
     - 514
     - 0 markers, 16 minutes
   * - 4, func at SS
     - nothing to repair
     - 0
     -
   * - 5, func at FF
     - 2 delay cells
     - 4
     - 0 markers, 16 minutes

The detailed router ended every round on no marker, but the whole run
found two of the new clk_ring pad nets open (``clock_ring_pad_net15540``
and ``clock_ring_pad_net15640``, each between two cells a few rows apart):

.. code-block:: text

   fail opens: 2 of 76793 signal nets open: clock_ring_pad_net15640 (clock_ring_pad15640/Y on M1 at 198.595 1.386 um does not reach clock_far_sink_32/A), clock_ring_pad_net15540 (clock_ring_pad15540/Y on M1 at 249.192 139.626 um does not reach clock_ring_pad15541/A)
   SIGNOFF FAIL chasm_frx (not signed off): 22 passed; failed: routing, lvs, parasitics; open: size, ir, clocks, electrical

Neither net had a wire after the first round. The incremental global
router gave them no guide, after the round, again after their pins were
reconnected, with the nets typed as signal nets, and without the macro
extension, so the detailed router never saw them. Why it drops these two
and not the other 198 pad nets was not found. A last session
(``flow/top_eco_opens.tcl``) now finds every net with two pins or more and
no wire, adds a guide over its pins on M1 to M3 where the global router
gives none, routes in detail, and checks that no such net is left.

The check was seen to fail on the database that the rounds left
(``eco opens: 2 nets without wires``), and it reads ``eco opens: 0 nets
without wires`` on the routed result. That detailed routing ended on no
marker.

Results
-------

``make top-final`` built the top to GDS, and the whole run (``signoff run
signoff/chasm_frx.toml -j 13 --record``, 22 minutes) reads SIGNOFF OPEN
with 25 checks passed, as after the second ECO: setup and hold in both
modes at every corner, DRC, LVS, routing, parasitics, gatesim (22 runs),
crossings, equivalence, the bench, coverage, mutants and the die-area
goal. The IR item was run again with signoff 1.6d and reads as before.
The first whole run of this ECO, before the last session existed, read
SIGNOFF FAIL on the two open nets (routing, LVS and parasitics) and the
same figures otherwise.

.. code-block:: text

   fail slew/func/SS: 282 pins over; worst hold_eco_156217256/A 0.9539 ns (at most 0.32), u_flit_assembly.boundary_syndrome[242]$_DFF_P_/SI 0.9414 ns (at most 0.32)
   fail capacitance/func/SS: 34 pins over; worst hold_eco_63916333/Y 38.89 fF (at most 23.04), hold_eco_76016454/Y 36.93 fF (at most 23.04)
   fail slew/func/TT: 105.61 ps (at most 60), u_hold_buffer.capture_data[746]$_DFF_P_/CLK; 20 of 15127 pins over
   SIGNOFF OPEN chasm_frx (not signed off): 25 passed; open: size, ir, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Second ECO
     - Third ECO
   * - Setup at SS (func)
     - 0.0 ps at a scan lockup latch, which borrows
     - 0.0 ps, the same latch
   * - Hold, worst over modes and corners
     - +10.0 ps (FF), +19.5 ps (SS)
     - +10.0 ps (FF), +18.5 ps (SS)
   * - Slew pins at SS / TT / FF
     - 355 / 204 / 169 (worst 1,534 ps)
     - 282 / 129 / 68 (worst 954 ps)
   * - Capacitance
     - 26 delay cells (up to 53.4 fF)
     - 34 delay cells (up to 39.0 fF)
   * - Lane outputs over twice their routed load
     - 123 of 1,920 (103 over 30 fF)
     - 89 (70 over 30 fF)
   * - Clock pins over 60 ps at TT
     - 21 (104.7 ps)
     - 20 (105.6 ps)
   * - Skew across the hierarchy at SS (``scripts/flat_checks.sh``)
     - clk_lane 79.9, clk_flit 193.3, clk_dec 68.2, clk_ring 156.1 ps
     - clk_lane 70.0, clk_flit 191.9, clk_dec 68.7, clk_ring 70.1 ps
   * - Skew at FF
     - 71.5, 170.2, 50.3, 98.7 ps
     - 67.1, 168.3, 50.7, 36.3 ps
   * - Insertion at SS, clk_lane / clk_flit / clk_dec
     - 619.4 / 719.4 / 612.6 ps
     - 608.4 / 716.1 / 612.7 ps
   * - Crossing arrival at the top, SS / FF
     - 143.1 / 149.9 ps
     - 140.5 / 147.9 ps
   * - Flat setup and hold, func, SS
     - 0.0 ps, +19.5 ps
     - 0.0 ps, +18.5 ps
   * - Flat setup and hold, func, FF
     - +138.7 ps, +3.2 ps
     - +137.8 ps, +3.8 ps
   * - Flat hold, scan shift, SS / FF
     - -186.6 / -134.2 ps
     - -5.6 / -35.3 ps
   * - SRAM clock offset (flow's SPEF)
     - 28.3 ps
     - 31.5 ps
   * - Top utilization
     - 55.4%
     - 55.5%
   * - Wire length (sign-off's count)
     - 1,171,450 um
     - 1,153,277 um
   * - Power at the workload
     - 111.1 mW
     - 111.1 mW

clk_ring now meets the skew limit at both corners, its registers running
from lane 6's site register (479.6 ps) to lane 4's ring node (549.7 ps) at
SS. clk_lane's insertion is down by 11.0 ps and still misses, now at lane
6's own tree (``u_lane6/u_input.lfsr_state[0]``, 608.4 ps late), whose
clk_lane middle was within 6 ps of the median, so the round left its pads
in place.

Scan-shift hold in flat timing is much closer and still missed, and
balancing cannot close it. Both directions of the ring crossings now sit
near their limits at once:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_ring to clk_lane
     - clk_lane to clk_ring
   * - SS
     - -5.6 ps (lane 7)
     - +3.2 ps (lane 3)
   * - FF
     - -35.3 ps (lane 5)
     - +4.5 ps (lane 2)

The lane alone leaves 138.4 ps between the two directions at SS and
52.5 ps at FF. In flat timing the two pins' trees are separate from the
ports on, so the derates take both directions down together, by more than
those windows: at FF by about 40 ps each. No offset between the pins meets
both at FF, and a larger offset would move the SS miss to the other
direction. The paths end on the functional D inputs of the crossings'
destination registers and synchronizer stages, which shift mode does not
use. Closing them needs either one tree for both pins in shift mode or
constraints that leave those D inputs out of shift-mode timing, at both
levels; neither was done here.

The slew misses fell by a fifth at SS and by half at TT and FF, and the
worst by a third. Most of those left are still at delay cells: lane outputs
that still detour, although less (lane 4's ``lane_data[588]`` reads 35.1 fF
against 4.5 fF routed), and 192 cells that the legalizer put more than
10 um from their pins beside the east SRAM stack's full channel. Eight more
delay cells reach their capacitance limit than before, at lower loads. The
top's crossing arrival (140.5 ps) stays inside the assembly's own clk_flit
tree, which spreads over 191.9 ps by itself.

``make scan-shift`` passed on this database: every one of the top's 24
chains shifts in the final netlist (715 s in Icarus), and both of the
lane's, with the lane's two faulty copies failing as they must. The lane
itself is unchanged and was not run again.
