Top, eighth pass: second ECO (clock pads rebalanced, delay cells placed with room)
==================================================================================

This run repeats the ECO on the eighth pass's routed database
(``build/top/route.odb`` of ``runs/top_eighth_pass.rst``; placement, clock
tree and routing unchanged) with two changes to ``flow/top_eco.tcl`` and a
new file, ``flow/top_eco_clock.tcl``. Both aim at classes that the eighth
pass's whole run left open: the clock arrivals that moved once the top was
routed (clk_lane insertion, clk_lane and clk_dec skew) and the slew and
capacitance misses at the hold ECO's delay cells. The figures are at SS
unless a corner is named; the rows are ``top_eco_13a`` to
``top_signoff_13`` in ``runs/runs.csv``.

Clock arrivals after routing
----------------------------

The eighth pass's clock stage padded every region gate to one middle
latency on placement estimates (``flow/clock_trunk.tcl``). Read on the
signed-off parasitics at SS (``build/signoff/chasm_frx/parasitics/SS.spef``)
against the same gates on the clock stage's estimates, the west of the die
kept its arrivals within about 15 ps, and the east came out late:

.. list-table::
   :header-rows: 1

   * - Gate
     - Sinks, clock stage (estimates)
     - Sinks, routed (sign-off's SPEF)
   * - ``u_clock_east_stack.u_lane_gate`` (east SRAMs' clocks)
     - 558.7 to 578.5 ps
     - 615.0 to 623.4 ps
   * - ``u_clock_east_stack.u_dec_gate``
     - 569.3 to 570.1 ps
     - 643.5 to 644.4 ps
   * - ``u_clock_east_stack.u_flit_gate``
     - 554.9 to 573.5 ps
     - 601.8 to 625.7 ps
   * - ``u_clock_lane4.u_lane_gate``
     - 532.3 to 548.1 ps
     - 577.7 to 593.1 ps
   * - ``u_clock_lane0.u_lane_gate``
     - 537.4 to 549.7 ps
     - 530.1 to 542.4 ps

The branch nets that cross the east SRAM stack account for most of it:
``clock_branch_lane4``'s input reads 236.5 ps routed against 201.8 ps
estimated (from ``clock_branch_lane4_repeater1``, 54 um west, over the
stack), and ``clock_branch_east_stack``'s 179.5 ps against 153.1 ps. The
east stack's gates sat behind 10 to 13 BUFx2 pads each, which the clock
stage had put there for a latency that the routed wires now supply. Its
clk_lane gate clocks the four east SRAMs, which set clk_lane's insertion
(623.4 ps against 600 ps), and its clk_dec gate set clk_dec's skew.

A second cause lay at the other end of clk_lane. The two scan lockup
latches ``scan_lockup_0_1`` and ``scan_lockup_1_1`` are clocked by
``clone_1_u_clock_lane0.u_lane_gate.u_icg``, a copy of lane 0's clk_lane
gate that drives only them, beside them in the centre column. It is not
one of the region gates, so no balance step padded it, and the latches
were clocked at 356.9 ps (flow's extraction) against 520 to 620 ps for
the rest of clk_lane; they set clk_lane's skew (247.6 ps in the flat
check).

``flow/top_eco_clock.tcl`` now rebalances the pads in the first ECO round
(``func_SS:clock``), on the routed database's extraction at SS:

- each gate of the top's own regions loses pads, nearest the gate first,
  while the middle of its sinks stays at or above the median middle of
  those gates (572.2 ps), its earliest sink no earlier than the earliest
  sink of its clock among them, and every endpoint behind it keeps the
  delay taken out and 10 ps (``TOP_ECO_PAD_SETUP``) of setup slack;
- a gate outside the region list whose clock comes from no other gate
  gets BUFx2 pads ahead of it, as many as bring its sinks' middle nearest
  the median (``TOP_ECO_PAD_DELAY``, 25 ps a pad).

The resizer takes the pads out (``remove_buffers``, called with names
only) before the incremental global routing starts: taken out with odb,
the next inserted buffer stopped the session with EST-0104 (inconsistent
parasitics state), and taken out after the routing had started, the first
one stopped it with GRT-0703. The round's log:

.. code-block:: text

   eco: median middle latency of 18 region gates 572.2 ps
   eco: clone_1_u_clock_lane0.u_lane_gate.u_icg, 2 sinks at 356.9 to 357.0 ps, 9 pads of about 25 ps ahead of it
   eco: u_clock_assembly.u_dec_gate.u_icg, sinks 596.2 to 612.0 ps, setup behind it 466.6 ps: 1 of 9 pads out, about 29.4 ps
   eco: u_clock_east_stack.u_dec_gate.u_icg, sinks 639.6 to 640.5 ps, setup behind it 574.3 ps: 2 of 13 pads out, about 49.3 ps
   eco: u_clock_east_stack.u_flit_gate.u_icg, sinks 597.3 to 620.2 ps, setup behind it 206.7 ps: 1 of 10 pads out, about 24.6 ps
   eco: u_clock_east_stack.u_lane_gate.u_icg, sinks 610.4 to 618.7 ps, setup behind it 135.3 ps: 1 of 11 pads out, about 27.4 ps
   eco: 5 clock pads taken out ahead of the region gates

On sign-off's parasitics at SS (both from a whole run), the gates that
lost pads now read:

.. list-table::
   :header-rows: 1

   * - Gate
     - Sinks, eighth pass
     - Sinks, this run
   * - ``u_clock_east_stack.u_lane_gate`` (east SRAMs' clocks)
     - 615.0 to 623.4 ps
     - 587.8 to 596.0 ps
   * - ``u_clock_east_stack.u_dec_gate``
     - 643.5 to 644.4 ps
     - 605.6 to 606.5 ps
   * - ``u_clock_east_stack.u_flit_gate``
     - 601.8 to 625.7 ps
     - 583.8 to 607.4 ps
   * - ``u_clock_assembly.u_dec_gate``
     - 597.6 to 613.8 ps
     - 564.0 to 580.1 ps

Every other region gate's sinks moved by less than 3 ps.

In a first version of the rule, the flit output gate's clk_flit pad came
out too (its sinks spread from 525.5 to 680.9 ps), which would have moved
clk_flit's earliest sink earlier and widened its skew; the rule on the
earliest sink keeps it.

Delay cells with room
---------------------

On the eighth pass each hold delay cell was inserted at its load pin, and
the legalizer, with every unchanged cell locked, put 149 of the 1,796 more
than 10 um away (up to 47 um). Of those, 91 stood in the east SRAM stack's
10 um channel. A map of free row area in 4.32 um bins on the routed
database shows why: the channel's bins have 0.2 to 0.5 um2 free of
18.7 um2 (97% full, mostly the boundary registers that capture the east
lanes' data and the channel's write staging registers), against 4 to
13 um2 west of the stack. Most of the 202 slew pins and all 24
capacitance misses were at those cells.

``flow/top_eco.tcl`` now keeps a map of free row area in bins of
``TOP_ECO_HOLD_BIN`` (4.32 um) and can put each delay cell in the nearest
bin within ``TOP_ECO_HOLD_NEAR`` um of its pin that has the cell's area and
``TOP_ECO_HOLD_SPARE`` (2 um2) more free, failing that in the first such
bin on the way to the net's driver within ``TOP_ECO_HOLD_REACH`` um, and
failing both at the pin. Two trials of it were stopped, and both settings
are 0 in this run, so that every delay cell goes to its pin as on the
eighth pass:

- With no reach, the func_FF round placed 1,543 of 1,836 delay cells on
  the way to the driver, 376 of them more than 10 um from their pins (up
  to 68.6 um). For the east channel's registers that put the cell beside
  the east lane's output pin, 25 um away across the stack's east SRAM,
  and its routed output came out long: at the start of the next round (FF,
  flow's extraction) 196 pins were over the slew limit, against 167 at the
  same point of the eighth pass, and the worst delay cell output read
  54.1 fF (``hold_eco_100516527`` at 308.0, 127.2 um beside
  ``u_lane4/lane_data[120]``, driving ``boundary_lane_data[632]`` at
  283.2 um).
- With 6 um near and 12 um of reach, the func_FF round placed 1,296 of
  1,649 cells in a bin near the pin and none on the way, and still left
  155 more than 10 um from their pins (up to 26.8 um; 149 and 47 um on
  the eighth pass), since the east channel has no room within reach. At
  the start of the next round 164 pins were over the slew limit at FF
  (123 of them delay cell inputs at the end of long lane output nets,
  such as ``u_lane5/lane_syndrome[43]`` at 342.5 um to its register at
  256 um), and one bin choice broke setup: lane 3's
  ``pipe_rx_data[55]`` got its delay cell 6 um from the pin, round the
  lane's south-east corner, the port buffer's net to it came out at
  27.0 fF (642.8 ps of slew), and setup at SS on that pin fell to
  -224.5 ps, which no round repairs.

Neither trial removed the cause: the east channel has no free rows within
reach of its registers, and the long lane output nets that end at delay
cells carry no repeater. Both are for the placement and route stages.

Tried and left out: clock buffers for slow pins
-----------------------------------------------

The first of those trials also gave each clock net with sinks over 58 ps
at SS a BUFx4 at the centre of those sinks (for the 21 clock pins over 60 ps at
TT), and each clock tree net whose buffer inputs read over 100 ps at SS a
BUFx12 at their centre (the assembly gate's clk_flit tree has nets of up
to 219 um from buffers in an SRAM stack's channel to leaf buffers beyond
the SRAM, with up to 335.9 ps at a leaf buffer's input, where the clock
stage estimated 74 ps). On that trial's second round (flow's extraction
at SS) both made arrivals worse: the slot table entry 124's registers,
behind a new BUFx4, came to 676.5 ps against at most 612.5 ps for their
gate's sinks before, which would have set clk_dec's skew, and the
assembly gate's clk_flit sinks spread from 507.0 to 723.7 ps (509.6 to
719.5 ps before), over clk_flit's 720 ps insertion limit, since the new
buffers added a stage on top of the far-sink buffers. (The figures before
are on sign-off's parasitics, the trial's on the flow's extraction; at the
west lanes' gates, which nothing changed, the two agree within 1 ps.) Both
were taken out of the ECO; the clock pins over 60 ps at TT and the tree nets across the
SRAM stacks stay open, for the clock stage.

The ECO rounds
--------------

``TOP_ECO_ROUNDS`` is now ``func_SS:clock func_FF scan_shift_FF func_SS
func_FF``: the new first round rebalances the pads and repairs hold at
SS, and the rest are the eighth pass's. Every delay cell went to its pin
(``TOP_ECO_HOLD_NEAR`` and ``TOP_ECO_HOLD_REACH`` 0).

.. list-table::
   :header-rows: 1

   * - Round
     - Before (flow's extraction)
     - Changes
     - Nets routed again
     - Detailed routing
   * - func, SS, clock
     - setup 0.0 ps (the lockup latch that borrows), hold -54.2 ps
     - 5 pads out, 9 pads in, 52 hold buffers
     - 113
     - 638, 26, 20, 14, 14, 1, 0 markers, 18 minutes
   * - func, FF
     - setup 139.9 ps, hold -78.1 ps
     - 1,655 hold buffers in three passes, none held back for setup;
       155 legalized more than 10 um from their pins (up to 26.8 um)
     - 3,150
     - 14,307, 480, 193, 20, 11, 11, 4, 4, 2, 2, 0 markers, 25 minutes
   * - scan_shift, FF
     - hold -65.2 ps
     - 138 hold buffers
     - 247
     - 317, 36, 15, 0 markers, 16 minutes
   * - func, SS
     - setup 0.0 ps, hold +19.5 ps
     - none
     - none
     - none
   * - func, FF
     - setup 140.5 ps, hold +0.5 ps
     - 4 hold buffers
     - 8
     - 11, 0 markers, 16 minutes

Each detailed routing ran with 14 threads and peaked at about 33 GB; a
round that changes eight nets still takes the router's whole first passes
over the die.

The whole sign-off run
----------------------

``make top-final`` built the top to GDS, and the whole run (``signoff run
signoff/chasm_frx.toml -j 13 --record``, 24 minutes) reads SIGNOFF OPEN
with 25 checks passed, as on the eighth pass: setup and hold in both modes
at every corner (slack, 36 of 36 items), DRC, LVS, routing, gatesim (22
runs), crossings, equivalence, the bench, coverage, mutants and the
die-area goal. The IR item was run again with signoff 1.6d and reads as
before (the ``tool:`` row stands).

.. code-block:: text

   fail slew/func/SS: 355 pins over; worst hold_eco_78816291/A 1.534 ns (at most 0.32), u_flit_assembly.boundary_syndrome[240]$_DFF_P_/D 1.456 ns (at most 0.32)
   fail capacitance/func/SS: 26 pins over; worst hold_eco_102916532/Y 53.38 fF (at most 23.04), hold_eco_82716330/Y 50.77 fF (at most 23.04)
   fail slew/func/TT: 104.72 ps (at most 60), u_hold_buffer.capture_data[746]$_DFF_P_/CLK; 21 of 15127 pins over
   fail drop/VSS: 1.6481 % (at most 1.5), 11.5 mV at u_lane7 (416.46, 89.076)
   fail cells: 52465 cells (at most 51000), buffers and ties aside; 34000 planned
   SIGNOFF OPEN chasm_frx (not signed off): 25 passed; open: size, ir, clocks, electrical

Of the 356 slew lines at SS in ``timing/func/SS/max_slew.rpt``, 183 are
delay cell inputs and 26 delay cell outputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth pass
     - Second ECO
   * - Setup at SS (func)
     - 0.0 ps at a scan lockup latch, which borrows
     - 0.0 ps, the same latch
   * - Hold, worst over modes and corners
     - +10.0 ps (FF), +16.4 ps (SS)
     - +10.0 ps (FF), +19.5 ps (SS)
   * - Slew pins at SS / TT / FF
     - 339 / 207 / 167
     - 355 / 204 / 169
   * - Capacitance
     - 24 delay cells (up to 43.6 fF)
     - 26 delay cells (up to 53.4 fF)
   * - Clock pins over 60 ps at TT
     - 21 (105.4 ps)
     - 21 (104.7 ps)
   * - Power at the workload
     - 111.1 mW
     - 111.1 mW
   * - Skew across the hierarchy at SS (``scripts/flat_checks.sh``)
     - clk_lane 247.6, clk_flit 193.3, clk_dec 101.8, clk_ring 156.0 ps
     - clk_lane 79.9, clk_flit 193.3, clk_dec 68.2, clk_ring 156.1 ps
   * - Skew at FF
     - 140.3, 170.9, 54.3, 98.6 ps
     - 71.5, 170.2, 50.3, 98.7 ps
   * - Insertion at SS, clk_lane / clk_flit / clk_dec
     - 623.4 / 719.5 / 644.4 ps
     - 619.4 / 719.4 / 612.6 ps
   * - Crossing arrival at the top, SS / FF
     - 123.7 / 133.5 ps
     - 143.1 / 149.9 ps
   * - Flat setup and hold, func, SS
     - 0.0 ps, +16.4 ps
     - 0.0 ps, +19.5 ps
   * - Flat setup and hold, func, FF
     - +52.0 ps, +2.9 ps
     - +138.7 ps, +3.2 ps
   * - Flat hold, scan shift, SS
     - -187.0 ps
     - -186.6 ps

clk_lane and clk_dec now meet the skew limit. clk_lane's skew had come
from the two lockup latches (at 335.6 ps) and now runs from lane 0's
``start_copy`` site register (495.1 ps) to lane 4's input registers
(575.0 ps); clk_dec's from the slot table's entry 59 to the east stack's
reset register, now to entry 124's registers (569.5 ps).

Three figures did not move as planned:

- clk_lane insertion still misses, at 619.4 ps. The east SRAMs' clock pins
  read 596.0 ps on sign-off's parasitics, and the flat check's latest
  late arrival is now elsewhere; the script does not name the sink, and
  the likeliest is lane 4's own tree, behind the branch that crosses the
  east stack (its gate at 416.1 ps against 364.9 ps at lane 0).
- The top's crossing arrival is worse: 143.1 ps at SS, from
  ``u_flit_assembly.half0_remainder[29]`` (clk_flit, at the late end of
  the assembly's clk_flit tree, 669.0 ps) to ``combined_remainder[33]``
  (clk_dec). Taking a pad out ahead of the assembly's clk_dec gate moved
  that capture 29 ps earlier. The pad rule looks at each gate's own
  sinks, not at the crossings between a region's gates.
- clk_flit's skew is unchanged (193.3 ps), inside the assembly's own tree
  (475.7 to 669.0 ps), whose nets across the SRAM stacks the ECO does not
  change.
