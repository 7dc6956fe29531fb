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
