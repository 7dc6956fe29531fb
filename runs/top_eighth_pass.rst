Top, eighth pass: slew before routing, lane input chains and far clock sinks
===========================================================================

The eighth pass rebuilt the top from its placement on the fifth lane
build's views, with the seventh pass's floorplan, trunk, balance and ECO
rounds (``runs/top_seventh_pass.rst``). It changed three things, each
aimed at a class that the seventh pass's sign-off run left open: slew is
repaired on global-route parasitics before detailed routing, lane inputs
that a site register drives through inverters or buffers get that chain
beside the register, and a clock sink far from its tree buffer gets a
buffer of its own. The figures below are at SS unless a corner is named;
the rows are ``top_place_12`` to ``top_signoff_12`` in ``runs/runs.csv``.

Slew before routing
-------------------

On the seventh pass the repair after global routing ran on placement
estimates. Read on the seventh pass's global-route database, those
estimates put no pin over the slew limit, global-route parasitics put 706
over it, and the routed top had 1,054. For the same pins the routed slew
read about 1.1 times the global route's and the placement estimate about
0.6 times (median) the routed one, so no margin on placement estimates
could have found them without buffering most of the top's nets.

``flow/top_route.tcl`` is now the top's own routing script. After the
global route it writes the global-route parasitics as SPEF, reads them
over a placement estimate (the resizer's new nets then get a wire), and
repairs slew and capacitance with a margin of 20% (``TOP_ROUTE_SLEW_MARGIN``
and ``TOP_ROUTE_CAP_MARGIN``). The nets that the repair and the legalizer
change are routed again incrementally, and the repair runs again on the
new routes, up to three rounds (``TOP_ROUTE_REPAIR_ROUNDS``). With the
global-route parasitics as the resizer's own source, each net that it
changed was routed again at once, and a trial on the seventh pass's clock
tree database had no buffer in after ten minutes; it was stopped. A trial
with one round and a complete global route after it ended with 207 pins
over the limit, since the second route took other paths around the
congestion for the nets that the legalizer had moved. On the eighth pass:

.. code-block:: text

   route: repair round 1, 733 slew and capacitance pins over the limit on global-route parasitics
   [INFO RSZ-0038] Inserted 621 buffers in 465 nets.
   route: repair round 2, 145 slew and capacitance pins over the limit on global-route parasitics
   [INFO RSZ-0038] Inserted 44 buffers in 70 nets.
   route: repair round 3, 28 slew and capacitance pins over the limit on global-route parasitics
   [INFO RSZ-0038] Inserted 9 buffers in 33 nets.
   route: 15 slew and capacitance pins over the limit on global-route parasitics

On the flow's extraction of the routed top (before the ECO), 91 pins were
over the limit, against 1,054 on the seventh pass; 61 of them are
SDFHx1 outputs again.

Lane input chains
-----------------

Both setup misses of the seventh pass ran from a lane site register to a
lane input through cells in the centre column, about 180 um away and back
through four repeaters. ``rst_lane`` went through an inverter that also
drives a load there, and ``deskew_start`` through an inverter and a buffer
that the glue move had left in place, since each of them waited for the
other to move. ``flow/clock_regions.tcl`` now walks back from each lane
input through single-input cells to a region register: a chain that
drives nothing else moves to the register, and a chain with other loads
is copied there for the lane's pin. On the eighth pass 24 chains moved
and 8 were copied (``rst_lane`` of every lane, one inverter each).

Far clock sinks
---------------

The clock pins over 60 ps at TT on the seventh pass were of two kinds. A
few registers lay far from the tree buffer that drove them
(``u_hold_buffer.capture_data[146]`` in the south strip, 121 um from its
buffer, 138.5 ps; ``boundary_lane_data[954]`` at 135 um), and the leaf
nets behind four slot table entry gates spread their 16 registers over
about 33 by 26 um (up to 94.6 ps at 22 to 28 um from a BUFx16f, on
107 um of routed wire, 81 um of it on M3 and M4). ``flow/clock_trunk.tcl``
now gives each sink more than ``TOP_CLOCK_SINK_REACH`` (60 um) from the
tree builder's buffer a BUFx4 of its own beside it; the scripted trunk and
branches are left alone. The eighth pass buffered 58 sinks. The leaf
nets of the slot table are not changed by this.

Placement, clock tree and routing
---------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seventh pass
     - Eighth pass
   * - Placement, setup WNS and TNS (ideal clocks)
     - -7.8 ps, -79.5 ps
     - -7.8 ps, -79.5 ps
   * - Clock tree, setup WNS; hold buffers at FF after it
     - 0.0 ps; 6,067
     - 0.0 ps; 6,143
   * - Global route, overflow; run time
     - 16; 1:41
     - 12; 2:39
   * - Slew repair after global routing
     - 44 buffers on placement estimates
     - 674 buffers and 348 resized cells in three rounds
   * - Global route, setup WNS
     - 0.0 ps
     - 0.0 ps
   * - Detailed route, markers after each pass
     - 23,299, 3,971, 2,827, 72, 7, 6, 6, 0 (31 minutes)
     - 23,909, 3,783, 2,953, 129, 77, 71, 71, 40, 40, 33, 29, 29, 26, 25, 25, 25, 22, 22, 22, 15, 0 (52 minutes)
   * - Routed, setup at SS (flow's extraction)
     - -8.08 ps
     - +23.7 ps
   * - Routed, hold at FF
     - -102.8 ps
     - -90.1 ps
   * - Routed, slew pins at SS (flow's extraction)
     - 1,054
     - 91

The two setup misses of the seventh pass are gone. On the routed top
before the ECO, the worst setup endpoint at SS after the two scan lockup
latches (which borrow, so read 0.0 ps) is lane 6's ``deskew_start`` site
register itself (+23.7 ps on its D pin), and every lane input reads +85 ps
or more (``route_setup_SS.txt``).

Hold ECO
--------

The ECO rounds are the seventh pass's (``TOP_ECO_ROUNDS``), unchanged:

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Hold buffers
     - Nets routed again
     - Detailed routing
   * - func, FF
     - setup 53.0 ps, hold -90.1 ps, 1,459 endpoints under 10 ps
     - 1,653 in three passes, none held back for setup
     - 3,109
     - 13,083, 464, 222, 33, 2, 2, 0 markers, 20 minutes
   * - scan_shift, FF
     - hold -65.6 ps, 114 endpoints
     - 143
     - 257
     - 473, 103, 19, 1, 1, 0 markers, 15 minutes
   * - func, SS
     - hold +16.4 ps, setup 0.0 ps (the lockup latch that borrows)
     - none
     - none
     - none
   * - func, FF
     - hold +10.0 ps, setup 53.8 ps
     - none
     - none
     - none

Each detailed routing ran with 14 threads and peaked at about 33 GB.

The whole sign-off run
----------------------

``make top-final`` built the top to GDS, and the whole run (``signoff run
signoff/chasm_frx.toml -j 14 --record``, 20 minutes) reads SIGNOFF OPEN
with 25 checks passed: setup and hold in both modes at every corner now
pass (slack, 36 of 36 items), with DRC, LVS, routing, gatesim (22 runs),
crossings, equivalence, the bench, coverage, mutants and the die-area goal.
A first whole run on the same database read SIGNOFF FAIL only because the
pending row for setup had nothing left under it; the row was removed and
the run repeated. Every item that fails is listed in ``signoff/pending``:

.. code-block:: text

   fail slew/func/SS: 339 pins over; worst hold_eco_68616128/A 1.356 ns (at most 0.32), hold_eco_58316025/A 1.314 ns (at most 0.32)
   fail capacitance/func/SS: 24 pins over; worst hold_eco_93316375/Y 43.5 fF (at most 23.04), hold_eco_96016402/Y 42.56 fF (at most 23.04)
   fail slew/func/TT: 105.39 ps (at most 60), u_hold_buffer.capture_data[746]$_DFF_P_/CLK; 21 of 15127 pins over
   fail drop/VSS: 1.6481 % (at most 1.5), 11.5 mV at u_lane7 (416.46, 89.076)
   fail cells: 52465 cells (at most 51000), buffers and ties aside; 34000 planned
   SIGNOFF OPEN chasm_frx (not signed off): 25 passed; open: size, ir, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass
     - Eighth pass
   * - Setup at SS (func)
     - -11.6 ps, 2 endpoints (lane 6's ``deskew_start`` and ``rst_lane``)
     - 0.0 ps at a scan lockup latch, which borrows; met
   * - Hold, worst over modes and corners
     - +10.0 ps
     - +10.0 ps (FF), +16.4 ps (SS)
   * - Slew pins at SS / TT / FF
     - 1,186 / 181 / 44
     - 339 / 207 / 167
   * - Capacitance
     - 2 hold buffers (28.6 and 24.7 fF against 23.0 fF)
     - 24 hold buffers (up to 43.6 fF)
   * - Clock pins over 60 ps at TT
     - 39 (worst 138.5 ps)
     - 21 (worst 105.4 ps)
   * - Static IR drop VDD / VSS
     - 1.54% / 1.65%
     - 1.54% / 1.65%
   * - Power at the workload
     - 110.8 mW
     - 111.1 mW
   * - Wire length (sign-off)
     - 1,127,900 um
     - 1,170,400 um

Slew now comes from the hold ECO
--------------------------------

Of the 339 pins over the slew limit at SS, 202 are inputs of the ECO's
hold buffers (``hold_eco_*``), and all 24 capacitance misses are their
outputs. Each sits at the end of a long net: ``hold_eco_68616128`` takes
lane 5's ``lane_syndrome[40]`` pin at (342.5, 157.8) um from (259.5, 159.7)
um, 83 um of wire on the lane's output driver (1,356 ps), and drives a
second hold buffer. Of the 1,796 hold buffers in the final database, 149
lie more than 10 um from their load, up to 47 um, 142 of them in three
columns at x 259, 285 and 307 um: the legalizer, with every other cell
locked, found no site nearer to the failing pin. A buffer displaced so drives the rest of
the net (``hold_eco_93316375`` at 23.6 um from its register, 43.5 fF),
and the long net ahead of it keeps the weak driver. The other 137 slew
pins are flip-flop outputs and their loads, as on the seventh pass (1,083
there). The ECO is to put a hold buffer only where a site lies near its
pin and to buffer a long net ahead of it; that is not done yet.

The clock pins over 60 ps at TT are now on leaf nets whose sinks lie 25
to 50 um from their buffer, inside the 60 um reach: the trees of four
slot table entries (up to 82.9 ps) and one leaf of the flit output gate
(``u_hold_buffer.capture_data[746]`` and ``[619]``, 105.4 and 90.2 ps).

Own checks
----------

``make scan-shift own-checks-self-test own-checks`` on the two whole runs
(the lane's fifth build and the top's eighth pass): every self-test caught
its bad input, the scan shift simulation passed through all 24 chains of
the top (at most 1,378 flip-flops) and both chains of the lane, and the
four-state reset check, SLVT (0%), the SRAM clock offset (53.3 ps), the
static drop at the top's own cells (1.01% and 1.03%) and the decision
latency (26 ns) pass. At SS unless named (the crossing figures are tabled
in ``runs/crossing_report.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - Seventh pass
     - Eighth pass
   * - Flat setup (func), SS / FF
     - -55.6 ps (``u_clock_lane6.rst_lane`` into lane 6) / +67.7 ps
     - 0.0 ps (a lockup latch, which borrows) / +52.0 ps
   * - Flat hold, func at SS / FF
     - +11.6 / +4.7 ps
     - +16.4 / +2.9 ps
   * - Flat hold, scan_shift at SS / FF
     - -137.5 / -100.5 ps
     - -187.0 / -134.7 ps (inside lanes 4 and 5, ``u_control_crossing``)
   * - Skew clk_lane, clk_flit, clk_dec, clk_ring
     - 209.8, 157.5, 77.5, 69.9 ps
     - 247.6, 193.3, 101.8, 156.0 ps
   * - Insertion clk_lane, clk_flit, clk_dec
     - 589.5, 667.1, 600.9 ps (all met)
     - 623.4 (missed), 719.5, 644.4 ps
   * - Crossing arrival, top SS / FF
     - 130.5 / 120.7 ps
     - 123.7 / 133.5 ps
   * - Crossing arrival, lanes SS / FF
     - 23.8 to 65.7 / 26.0 to 41.5 ps (all met)
     - 25.1 to 35.4 / 26.1 to 32.2 ps (all met)
   * - SRAM clock offset
     - 25.8 ps
     - 53.3 ps
   * - Top utilization
     - 55.2%
     - 55.4%

The clock figures moved the wrong way. The clk_lane skew runs from the
lockup latch ``scan_lockup_1_1`` at 335.6 ps to the clock pin of an east
SRAM (``u_east_channel.g_sram[4]``) at 583.2 ps, which also sets the
insertion miss; the clk_flit skew lies between the assembly's boundary
registers (475.8 ps) and its remainder registers (669.1 ps); the clk_ring
skew between lane 4's registers (333.0 ps) and the clock entry's ring
synchronizer (489.0 ps). This pass put a buffer ahead of 58 far sinks and
moved cells in the repair before routing, and these changes have not yet
been traced sink by sink. The scan-shift hold miss in flat timing lies on
the same path as on the seventh pass, where shift mode times the lane's
clk_ring registers against its clk_lane registers across the top's two
trees.

``make handoff handoff-check`` on the eighth pass: the lane's 920 arcs
and the top's 4,478 shared arcs agree within 0.001 ps at SS and FF, the top
fails on the four arcs of its forwarded clocks that only the model holds
(1,138.2 ps and -500.0 ps at SS), and the swapped corners fail as they
must (4,279 arcs over 10 ps, up to 528.2 ps).

What was not done
-----------------

The first ``make handoff`` after the run stopped in its clock tree stage:
a stamp rewritten by hand for a comment-only move in
``flow/clock_trunk.tcl`` had a later date than the clock tree database.
It was stopped about a minute in, after it had written ``cts_raw.odb``
and ``cts.log`` again (the figures above were read from that log before),
the stamp's date was set back, and ``make handoff`` then ran from the
final database. The own checks were started once before the second
whole sign-off run emptied the sign-off folder that they read, and were
run again after it.

Next steps
----------

From the figures above, in order: put each hold delay cell where a site
lies near its pin and buffer the long net ahead of it (the remaining slew
and every capacitance miss), trace the clock arrivals that moved (the
SRAM clock pins, the clk_flit remainder registers, the ring synchronizer),
split the leaf nets of the slot table's entry trees, and the items of the
earlier passes that stand (the size check, the top's utilization, the IR
tool item, the scan-shift hold inside lanes 4 and 5 in flat timing).

The figures come from the flow of commit ``aa803b4``.
