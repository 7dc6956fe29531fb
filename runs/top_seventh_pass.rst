Top, seventh pass: M6 over the lanes, chain ends and the hold ECO
==================================================================

The seventh pass rebuilt the top from its placement on the fifth lane
build's views, with the same floorplan, trunk and balance as the sixth pass
(``runs/top_sixth_pass.rst``). It changed four things: the global router's
capacity on M6 over the lanes, the scan chains' starts and ends, the glue
cells of the clock regions and the timing repair's gate cloning. The
routed top then got its first timing ECO that routed and was kept, hold
by delay cells at the failing pins. The figures below are at SS unless a
corner is named; the rows are ``top_place_11`` to ``top_signoff_11`` in
``runs/runs.csv``.

M6 over the lanes
-----------------

Every global route of the top so far ended with about 11,000 overflow, all
of it horizontal congestion over the innermost lanes (x 96 to 120 um and
312 to 336 um), where gcells read ``capacity:3 usage:4``. A gcell there
holds 9 M6 tracks. The global router halves a layer's capacity over a
macro's obstruction on the layer below when the layer's default via is
wider than 0.8 of the layer's pitch. The kit marks no default via, so the
router took VIA67 for M6 (0.054 um on a 0.064 um pitch), and each lane's
M5 obstruction cost M6 half its tracks over the lane. Trials of global
routing alone on the sixth pass's clock tree database (SS):

.. list-table::
   :header-rows: 1

   * - Trial
     - M6 resources (derated)
     - Overflow
   * - as routed
     - 1,083,605
     - 11,300
   * - M6 adjustment 0
     - 1,286,890
     - not routed
   * - lane master without its M5 obstruction
     - 1,555,505
     - 15
   * - lanes taken out
     - 1,555,505
     - not routed
   * - M6 without a default via
     - 1,555,505
     - 9

``flow/top_vias.tcl`` marks a default via on every other layer while the
top routes globally, in the route stage and in the ECO, and takes the marks
off before any database is written (none were left in the written global
route). The detours that followed from the congestion explain most of the
sixth pass's misses: the east trunk's net to lanes 5 to 7 was routed at
64.6 fF for a span of about 95 um, so lane 5's clock pin came 109 ps after
the reference register at FF and every PHY input into lane 5 missed hold
by up to 109.0 ps. The lane buses, the clock leaf nets and every net that
an ECO routed again took the same detours.

Scan chains, glue cells and clock gates
---------------------------------------

``flow/scan.tcl`` now runs the east lanes' part of the sequence from east to
west and gives its first segments to the lanes farthest east, so that each
lane's chain continues at the top flip-flops nearest its lane (lane 7's at
the ack/NAK port, lanes 5 and 6 in the east stack's channel). A chain whose
flip-flops all lie more than ``TOP_SCAN_END_REACH`` (200 um) from its
``scan_out`` pin takes as its last flip-flop the nearest plain one of the
same clock and gate kind from inside another chain, so the long hop lies
between two flip-flops, which leaves it the clock latency:

.. code-block:: text

   scan stitch: chain 15 ends on u_flit_assembly.boundary_lane_data\[98\]$_DFF_P_, 51.8 um from its port
   scan stitch: 10 chains given an end flop within reach of the port
   scan chain 15: 1377 flip-flops (258 at this level), 0 clock changes, 0 lockups, 6 region changes, first u_acknak_port.naks_sent\[9\]$_SDFFE_PP0P_

``flow/clock_regions.tcl`` moves the glue cells of the moved region cells
with them (a cell that is no register and whose every signal neighbour is a
moved cell, a lane pin or a port): 66 around the lane sites, the clock
entry and the ack/NAK port, and 1,064 in the SRAM stacks' channels. The
top's placement and clock tree stages repair timing without gate cloning.
The copy of lane 0's clk_lane gate (``clone_1_u_clock_lane0.u_lane_gate.u_icg``)
is still there, and it does not come from the repair, as the sixth pass's
record supposed: it is already in the clock tree builder's own database
(``cts_raw.odb``), on a net named ``clonenet_1_gated_u_clock_lane0_u_lane_gate_u_icg``.
The builder splits that gate's sinks into the lane's clock pin ("for
macros", 1 sink) and the site's registers (5 sinks) and copies the gate
to drive one of the two. The copy takes the gate's inputs, and the
crossings check passes with the entry that names it
(``signoff/chasm_frx.toml``).

The lane's placement, run again with the changed ``flow/scan.tcl``, wrote
the database of the fifth build bit for bit, and so did its ECO with the
balance script added to the ECO's inputs; the lane's later stages and its
sign-off run stand.

Placement, clock tree and routing
---------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixth pass
     - Seventh pass
   * - Placement, setup WNS and TNS (ideal clocks)
     - -2.3 ps, -2.3 ps
     - -7.8 ps, -79.5 ps
   * - Clock tree, setup WNS
     - -17.6 ps
     - 0.0 ps
   * - Hold buffers at FF after the tree
     - 5,887
     - 6,067
   * - Global route, overflow
     - 11,403
     - 16
   * - Global route, setup WNS (placement estimates for the repair)
     - -407.0 ps
     - 0.0 ps
   * - Global route, wire length and run time
     - 1,319,170 um, 5:41
     - 1,259,746 um, 1:41
   * - Detailed route markers after each pass
     - 34,712, 4,258, 2,937, 68, 8, 8, 0
     - 23,299, 3,971, 2,827, 72, 7, 6, 6, 0

The routed top before its ECO, on the flow's extraction (``report_checks``
at SS and FF):

.. code-block:: text

   SS: worst setup -8.08 ps (tns -15.27 ps), hold -67.23 ps
   u_lane6/rst_lane (frx_lane)          1038.67 1046.74   -8.08 (VIOLATED)
   u_lane6/deskew_start (frx_lane)      2105.47 2112.67   -7.20 (VIOLATED)
   u_flit_assembly.boundary_lane_valid[1]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)  622.71  555.49  -67.23 (VIOLATED)
   FF: worst setup 63.31 ps, hold -102.83 ps
   slew: 1,054 pins over 320 ps at SS, 857 of them loads of SDFHx1 outputs

The two setup misses are lane 6's site registers into the lane's pins: each
path still runs through four or five repeaters and a glue inverter that
drives a second load outside the site, so the glue cell move left it in
place. Both scan paths of the sixth pass (-137.0 ps at a lane's chain end,
-391.9 ps at ``scan_out[15]``) are gone.

Hold ECO by delay cells
-----------------------

``flow/top_eco.tcl`` no longer runs the resizer's hold repair on the routed
top. For each endpoint under the margin (10 ps) at the round's corner it
inserts one hold buffer (HB4xp67 for more than 12 ps, else HB1xp67) at the
failing pin, times again and repeats, as long as the pin keeps 2.5 times
the added delay of its setup slack at SS. ``flow/top_setup_slacks.tcl``
lists those slacks on the round's own extraction (the kit's HB4xp67 is
about 2.0 times slower at SS than at FF). The new cells are legalized with
every other cell locked, and only their nets and the nets they split are
routed again, globally in the repair session and in detail in a session of
its own. The rounds (``TOP_ECO_ROUNDS``):

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Hold buffers
     - Nets routed again
     - Detailed routing
   * - func, FF
     - hold -102.83 ps, 1,396 endpoints under 10 ps
     - 1,533 in six passes, none held back for setup
     - 2,895
     - 8,858, 320, 178, 6, 6, 0 markers, 18 minutes
   * - scan_shift, FF
     - hold -52.42 ps, 68 endpoints
     - 96
     - 164
     - 320, 15, 9, 0 markers, 14 minutes
   * - func, SS
     - hold +11.61 ps, setup -11.56 ps
     - none
     - none
     - none (the round ended without a change)
   * - func, FF
     - hold +10.00 ps
     - none
     - none
     - none

Every round's session runs the same script on a database that the round
before wrote, and a round whose input database and settings are unchanged
is kept (``eco_N_ROUND.key`` beside its database). Each detailed routing
ran with 14 threads and peaked at about 32.5 GB.

A slew round, tried and dropped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third round first ran at SS with the slew repair switched on
(``func_SS:slew``): 144 lane outputs over 288 ps buffered at the lane pin,
1,060 repair buffers in 757 nets, 77 cells resized by the repair and 99
driver upsizes after it, 2 hold buffers, 2,210 nets routed again (22,527,
636, 291, 4, 3, 3, 0 markers, 18 minutes), and a fourth round at FF put 79
hold buffers after it (355, 27, 13, 3, 3, 0 markers, 15 minutes). Its whole
sign-off run, stopped after its timing sections once the database had been
replaced, read:

.. code-block:: text

   fail slew/func/SS: 404 pins over; worst wire16636/A 1.667 ns (at most 0.32), wire16719/A 1.513 ns (at most 0.32)
   fail capacitance/func/SS: 10 pins over; worst u_hold_buffer.u_east_channel.read_data[493]$_DFF_P_/QN 76.92 fF (at most 46.08)
   fail setup/func/SS: -0.33301 ns (at least 0), u_clock_east_stack.u_copy.q[2]$_DFF_P_/QN to u_hold_buffer.u_east_channel.sram_address[4]$_DFF_P_/D; 11 of 32243 endpoints miss
   fail slew/func/TT: 138.48 ps (at most 60), u_hold_buffer.capture_data[746]$_DFF_P_/CLK; 42 of 15127 pins over

The pins over the slew limit fell from about 1,050 to 404, but the worst
got worse, and setup fell from -11.6 ps to -333.0 ps. The worst path runs
through two of the repair's buffers, ``load_slew16592`` at (284.5, 138.2)
um driving ``wire16591`` at (248.1, 146.3) um, 44 um apart, on a net that
was routed at 60.9 fF, several times the wire of a direct route. The ECO's
global routing counts the routed wires against capacities that its layer
reserves cut by 10 to 50%, so wherever the detailed router has filled the
tracks it sees congestion (the round's global routing ended with GRT-0115)
and detours the new nets. The hold buffers' nets, each a short hop beside
its pin, were not hurt by this. The slew round was dropped
(``TOP_ECO_ROUNDS``), and the third and fourth rounds above ran again
without it.

On the sixth pass's routed database the same repair put 1,645 hold buffers
in five rounds and kept 67 of lane 5's PHY inputs within their setup slack
at SS, since the detoured trunk had clocked lane 5 109 ps late; its detailed
routing was stopped by hand at 40% of its first pass to free the memory for
this pass.
The whole sign-off run
----------------------

``make top-final`` built the top to GDS, and the whole run (``signoff run
signoff/chasm_frx.toml -j 12 --record``, 23 minutes) reads SIGNOFF OPEN
with 24 checks passed, hold, DRC, LVS, routing, gatesim (22 runs),
crossings, equivalence, the bench, coverage, mutants and the die-area goal
among them. Every item that fails is listed in ``signoff/pending``:

.. code-block:: text

   fail setup/func/SS: -0.011558 ns (at least 0), u_deskew_control.g_lane[6].start_copy$_SDFF_PP0_/QN to u_lane6/deskew_start; 2 of 32243 endpoints miss, by 0.01344 ns in all
   fail slew/func/SS: 1186 pins over; worst hold_eco_75915475/A 0.862 ns (at most 0.32), hold_eco_138016096/A 0.8541 ns (at most 0.32)
   fail capacitance/func/SS: 2 pins over; worst hold12236/Y 28.55 fF (at most 23.04), hold_eco_100115717/Y 24.66 fF (at most 23.04)
   fail slew/func/TT: 138.54 ps (at most 60), u_hold_buffer.capture_data[146]$_DFF_P_/CLK; 39 of 15127 pins over
   fail drop/VSS: 1.6481 % (at most 1.5), 11.5 mV at u_lane7 (416.46, 89.076)
   fail cells: 52465 cells (at most 51000), buffers and ties aside; 34000 planned
   SIGNOFF OPEN chasm_frx (not signed off): 24 passed; open: size, ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Seventh pass
   * - Setup at SS (func)
     - -137.0 ps, 6 endpoints, and -369.2 ps at ``scan_out[15]``
     - -11.6 ps, 2 endpoints (lane 6's ``deskew_start`` and ``rst_lane``)
   * - Hold, worst over modes and corners
     - -109.0 ps at FF, 549 endpoints
     - +10.0 ps
   * - Slew pins at SS / TT / FF
     - 795 / 162 / 27
     - 1,186 / 181 / 44
   * - Capacitance
     - 1 port buffer
     - 2 hold buffers (28.6 and 24.7 fF against 23.0 fF)
   * - Clock pins over 60 ps at TT
     - 61 (worst 376.8 ps)
     - 39 (worst 138.5 ps)
   * - Static IR drop VDD / VSS
     - 1.54% / 1.65%
     - 1.54% / 1.65%
   * - Power at the workload
     - 111.1 mW
     - 110.8 mW
   * - Wire length (sign-off)
     - 1,146,810 um
     - 1,127,900 um

The pins over the slew limit are the loads of weak drivers whose routed
nets exceed the estimates that the repair judged them on before routing:
446 buffer inputs (103 of them hold buffers inserted at scan inputs), 262
SDFHx1 outputs, 261 SI pins and 93 scan enable pins. The hold buffers
take over the slew that their scan inputs had, on the same nets. A slew
repair on the routed top was tried and dropped (above), so this class is
to be closed before routing, by repairing with a margin that covers the
routed wires and by stronger scan enable groups.

Own checks
----------

``make scan-shift own-checks-self-test own-checks`` on the two whole runs
(the lane's fifth build and the top's seventh pass): every self-test caught
its bad input, the scan shift simulation passed through all 24 chains of
the top (at most 1,378 flip-flops) and both chains of the lane, and the
four-state reset check, SLVT (0%), the SRAM clock offset (25.8 ps), the
static drop at the top's own cells (1.01% and 1.25%, ``scripts/ir_top_cells.py``)
and the decision latency (26 ns) pass. At SS unless named (the crossing
figures are tabled in ``runs/crossing_report.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - Sixth pass
     - Seventh pass
   * - Flat setup (func)
     - -319.3 ps
     - -55.6 ps (``u_clock_lane6.rst_lane`` into lane 6)
   * - Flat hold, func at SS / FF
     - -20.1 / -97.8 ps
     - +11.6 / +4.7 ps
   * - Flat hold, scan_shift at SS / FF
     - -144.9 ps / not recorded
     - -137.5 / -100.5 ps (inside lanes 4 and 5, ``u_control_crossing``)
   * - Skew clk_lane, clk_flit, clk_dec, clk_ring
     - 328.8, 186.2, 158.0, 241.8 ps
     - 209.8, 157.5, 77.5, 69.9 ps
   * - Insertion clk_lane, clk_flit, clk_dec
     - 744.2, 706.3, 682.4 ps
     - 589.5, 667.1, 600.9 ps (all met)
   * - Crossing arrival, top SS / FF
     - 132.1 / 89.6 ps
     - 130.5 / 120.7 ps
   * - Crossing arrival, lanes SS / FF
     - 29.8 to 146.7 / 26.9 to 116.3 ps
     - 23.8 to 65.7 / 26.0 to 41.5 ps (all met)
   * - Top utilization
     - 54.9%
     - 55.2%

The clk_lane skew now runs from the lockup latch ``scan_lockup_1_1`` at
337.3 ps to lane 5's registers at 547.1 ps, and the clk_flit skew lies
within the assembly's boundary registers (462.3 to 619.7 ps). The top's
crossing arrival is the slot table's entry gate again, whose clock pin lies
a local tree ahead of the registers. The scan shift hold misses lie inside
lanes 4 and 5, on a path that the lane alone meets with its own clock
tree; flat timing sees the lane's clock arrive through the top's trunk.

``make handoff handoff-check`` on the seventh pass: the lane's 920 arcs
and the top's 4,478 shared arcs agree within 0.001 ps at SS and FF, the top
fails on the four arcs of its forwarded clocks that only the model holds,
and the swapped corners fail as they must (4,392 arcs over 10 ps).

Next steps
----------

From the figures above, in order: close slew before routing, with a repair
margin that covers the routed wires of weak flip-flop outputs and stronger
scan enable groups, since a slew repair on the routed top detours its new
nets; shorten lane 6's site paths (the glue inverter with a load outside
the site, and four repeaters between the site registers and the lane's
pins); bring the lockup latch near the clock entry and the slot table's
entry gates onto the registers' arrival (skew and the top's crossing
arrival); and the items of the earlier passes that stand (the size check,
the top's utilization, the IR tool item).

The figures come from the flow of commit ``83c03bf``. A later commit
changed only a comment in ``flow/clock_regions.tcl``, which the top's
placement stamp hashes, so the next ``make`` builds the top again from its
placement with the same commands.
