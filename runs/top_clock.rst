Top at the fixed outline with the designed clock distribution
=============================================================

The top was rebuilt at 432 x 172.8 um on the RTL whose divided clocks come
from clock gates at the end of one clk_lane tree (microarchitecture, Clocks
and resets and Clock regions). This record covers the floorplan, the
placement of the clock regions, the trunk and the balance, as they were
judged at placement and after the clock tree, and the run that followed.

Floorplan
---------

The flit pins now stand over the 89.8 um between the SRAM stacks (171.09 to
260.91 um), since the stacks end 1.5 um below the north edge. At the pin
placer's default of two tracks apart the span held 935 slots for 1,027
pins (``PPL-0111``). With pins allowed on neighbouring tracks, 14 of them
landed on M5 strap pairs, and with every track taken the strap check found
no free track to move them to::

   pins: no free track within 20 of flit_data[1009] on M5
   Error: top_floorplan.tcl, 220 pins: pins left on power shapes

The pin placer now excludes the strap pairs from the north span (their
pitch and offset are the grid's own variables), and no pin has to move.
The floorplan check passes on the new floorplan: die 432.0 x 172.8 um
(74,650 um2, 2.50:1), every north pin and its port cells between the
stacks, keep-out empty.

Clock regions at placement
--------------------------

The global placer keeps out of the lane channels and strips (soft
blockages), so the lane sites (nine cells each: both gates, the held-high
register, the enable copy, the reset launch registers and the lane's
``deskew_start`` copy), the clock entry and the ack/NAK port are moved by
name after global placement (``flow/clock_regions.tcl``). The SRAM stacks'
channel logic (1,070 cells a stack) first went to the centre column: the
west stack's gates stood at x = 195 um, 45 um east of its channel. Two
ways of holding it failed:

- A fence (``EXCLUSIVE`` region) before global placement: the placer
  diverged (``GPL-0307``, overflow rising with the wire length 35% up).
- The same fence set after global placement: the legalizer found no site
  for the channel registers (``DPL-0017``) although they fill 39% of the
  channel's rows.

The cells are now moved into the channel after global placement, spread
over its height in the order of their placed heights, and legalized with
the rest. Both stacks' gates then stand in their channels (x = 147.2 and
283.8 um).

Trunk and balance
-----------------

``flow/clock_trunk.tcl`` sizes every region gate ICGx4 and every slot-table
entry gate ICGx3, gathers each region's gates at their centre, and builds
the trunk: a BUFx16f at the clk_lane pin, one BUFx16f for each side (west
lanes, centre column, east lanes with the ack/NAK strip), a BUFx12 branch
buffer at each region and a BUFx12 repeater every 80 um between them. The
tree builder then builds a tree behind every gate, on the listed gate nets
only, so the trunk keeps its buffers; it found no net whose name held
escaped brackets (``CTS-0056``), so the gate nets are renamed after their
gates first. Each lane site's own registers are delayed to the lane's
registers behind the same gate (the lane's tree adds 115 to 145 ps behind
its pins at SS, from its Liberty view), and every gate is then padded until
the middle of its sinks' arrivals meets one target.

Three faults of the balance were found on the placed top, each from the
gates' own report at the end of the stage:

- With the target taken from the latest gate every round, a pad that
  overshot raised it, and 30 rounds carried the target from 518 to 656 ps.
  The target is now the first round's.
- The round's maximum was overwritten by each gate's own latest arrival,
  so the balance saw 383 ps while the assembly's clk_flit sinks lay at 478
  to 549 ps.
- The generated clocks are updated before every measure.

With these, every gate's sinks lie within 466 to 549 ps at SS on placement
estimates (a balance run on the same clock tree; the clk_lane gates 492 to
526 ps, the divided gates 466 to 549 ps, the lane sites with the lanes'
own trees 493 to 527 ps).

Placement, clock tree and global route
--------------------------------------

The run ``make top-final`` from the floorplan, with the lane of the fifth
build, gave these figures at SS (``runs/runs.csv``, rows ``top_place_8``,
``top_cts_8`` and ``top_gr_8``, against the fourth pass's rows):

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth pass
     - Designed distribution
   * - Placement, setup WNS and TNS (ideal clocks)
     - -12.0 ps, -299 ps
     - -16.1 ps, -1,583 ps
   * - Clock tree, setup WNS
     - -21.6 ps
     - -14.5 ps
   * - Hold buffers at FF after the tree
     - 5,094
     - 6,088
   * - Global route, setup WNS and TNS
     - -116.9 ps, -12,135 ps
     - -66.6 ps, -215 ps
   * - Global route overflow
     - 5,504
     - 11,255

The overflow lies over lane 3 and lane 4 and the channels between them and
the centre column (x 90 to 125 um and 300 to 336 um hold 9,300 of the
10,500 reported gcells' overflow): every bus of the outer lanes crosses
those lanes on M6, and the lanes' inner-edge pins on M4 sit in gcells that
the lanes otherwise block. The fourth pass showed the same pattern at half
the count and routed to no marker, so detailed routing was started.

Detailed routing and the whole sign-off run
-------------------------------------------

Detailed routing at 14 threads went from 34,336 markers after its first
pass (28,948 on the fourth pass) to 4,120, 121, 8 and none, in about an hour,
on the same database as above. The fill, extraction and GDS followed, with
no timing ECO (``TOP_ECO_REPAIR`` = 0). The layout picture is
``runs/top_routed.png``.

The whole sign-off run (``signoff run signoff/chasm_frx.toml --record``)
reads SIGNOFF FAIL with 23 checks passed, among them DRC, LVS, routing,
equivalence, the RTL check, gatesim on the final netlist (22 runs), the
bench, coverage, mutants (100% of the draw caught), power and the die-area
goal:

.. code-block:: text

   fail setup/func/SS: -0.060677 ns (at least 0), scan_in[15] to u_lane7/scan_in[1]; 8 of 32239 endpoints miss
   fail hold/func/FF: -0.11395 ns (at least 0), u_flit_check.d1_remainder[12]$_DFF_P_/QN to
        u_flit_assembly.half0_remainder[29]$_DFF_P_/SI; 821 of 32208 endpoints miss
   fail slew/func/SS: 915 pins over; worst u_flit_assembly.boundary_syndrome[203]$_DFF_P_/D 0.8685 ns
   fail slew/func/TT: 215.95 ps (at most 60), u_flit_assembly.boundary_lane_data[954]$_DFF_P_/CLK; 50 of 15125 pins over
   fail port_skew/func/SS/clk_flit: 0.11538 ns (at most 0.1), u_flit_assembly.half0_remainder[42]$_DFF_P_/CLK
   fail drop/VSS: 1.6481 % (at most 1.5), 11.5 mV at u_lane7 (416.46, 89.076)
   fail reset/rst_lane_n: rst_lane_n reaches u_clock_acknak.u_lane_gate.u_icg.SE, which is no flip-flop

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - Fifth pass
   * - Setup at SS
     - -189.0 ps, 373 endpoints (the reset fan-out)
     - -60.7 ps, 8 endpoints (a scan input port)
   * - Hold at SS / FF (func)
     - -102.8 / -139.3 ps
     - -32.1 / -114.0 ps
   * - Slew pins at SS
     - 1,083
     - 915
   * - Clock pins over 60 ps at TT
     - 196
     - 50
   * - Static IR drop VDD / VSS
     - 1.42% / 1.23%
     - 1.54% / 1.65%
   * - Power at the workload
     - 106.4 mW
     - 111.0 mW
   * - Die
     - 390.528 x 178.2 um
     - 432.0 x 172.8 um (goal met)

The reset fan-out is gone: each domain's reset now launches beside its
loads, and setup misses only on the scan input of lane 7, whose wire
crosses the die from the west ports. The crossings check failed on the
clk_lane gates' test inputs, which ``rst_lane_n`` drives by design so that
the held-high registers load 1 from any start. The configuration now lists
that crossing with its reason, and drops the chain-end entry that no longer
matches anything; the crossings check alone then passes on the same layout
(``--only crossings``). The IR drop rose with the shorter die, whose lanes
draw their current through M7 straps of the same pitch over a lower height.
Hold, slew and capacitance were not repaired on the routed database,
because the top has no timing ECO yet.

Own checks
----------

``make scan-shift own-checks-self-test own-checks`` on the two whole runs:
every self-test caught its bad input, and the scan shift simulation passed
through all 24 chains of the top (at most 1,377 flip-flops) and both chains
of the lane. SLVT is 0% at both levels, the lane's routed utilization is
53.7% and the SRAM clock offset 27.7 ps against 60 ps. The rest miss
(``scripts/flat_checks.sh``, figures at SS unless named):

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass
     - Fifth pass
   * - Flat setup (func)
     - -189.0 ps
     - -175.9 ps (scan_in[16] into u_top_registers)
   * - Flat hold, SS / FF (func)
     - -121.0 / -164.3 ps
     - -40.2 / -113.9 ps
   * - Skew clk_lane, clk_flit, clk_dec, clk_ring
     - 73.0, 209.7, 125.1, 86.1 ps
     - 130.4, 179.9, 122.6, 197.1 ps
   * - Insertion clk_lane, clk_flit, clk_dec
     - 644.0, 702.2, 631.7 ps
     - 645.8, 683.8, 644.3 ps
   * - Crossing arrival, top SS / FF
     - 201.7 / 154.3 ps
     - 128.8 / 140.8 ps
   * - Crossing arrival inside the lanes
     - up to 121.4 ps
     - 30.3 to 115.3 ps at SS (lanes 5 and 6 missed), 26.6 to 79.7 ps at FF
   * - Top utilization
     - 55.7%
     - 54.9%

The gates met one target within 466 to 549 ps on placement estimates, but
the routed trees did not keep it: the assembly's 2,050 clk_flit sinks
spread over 501 to 684 ps, the ack/NAK region in the east strip reads
643 ps, and the east lane sites 600 to 616 ps. The worst crossing and most
hold misses are scan paths between flip-flops of different gates, such as
``u_flit_check.d1_remainder`` (decision region, clk_dec) into
``u_flit_assembly.half0_remainder`` (assembly region, clk_flit): the
chains are stitched by location, so they hop between regions and clocks.

Next steps, each from the figures above: stitch the chains within one gate's
registers (by region and clock) so that no scan path crosses regions;
rebalance the gates on global-route and extracted parasitics as a scripted
ECO stage, with bounded clusters for the assembly's clk_flit tree; repair
hold, slew and capacitance on the routed database with estimated wire
values for the new nets; widen the M7 straps over the lanes for the IR
drop; and bring the size check's count under 51,000.
