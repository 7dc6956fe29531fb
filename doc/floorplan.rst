Floorplan
=========

The die is 432 x 172.8 um (2.5:1), with its long side on the PHY (south)
edge, and each lane partition is 24.0 x 167.4 um. Both outlines are fixed
from RTL freeze on, and each level's locked limits hold its die area to a
goal 2% either way of the outline: 73,150 to 76,150 um2 for the top and
3,935 to 4,100 um2 for the lane. The outline is sized from the routed cell
areas of the first full pass at the utilization targets of the
specification, 54% in the lane and 52% at the top. You set every size in
``flow/settings.mk``.

Utilization is counted on the routed database by
``scripts/utilization_check.tcl``. In the lane it is standard-cell area
(without taps, end caps, fill and decap) over the core. At the top it is the
top's standard-cell area plus the SRAM area, over the top's own area, which
is the core less the lane footprints and the keep-out. A target is met when
the routed figure lies within 2 points of it.

Lane
----

The lane's height is the die height less the 5.4 um port-buffer strip under
it. Its width follows from the routed cell area of the first full pass, which
includes the scan flops, clock tree, repair and hold buffers.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - routed cell area
     - 2,064 um2
     - routed and filled lane of the first full pass
   * - core needed
     - 3,822 um2
     - 2,064 / 0.54
   * - height
     - 167.4 um
     - 172.8 um less the 5.4 um south strip
   * - core
     - 22.92 x 166.32 um = 3,812 um2
     - 0.54 um core margin on each side, 616 rows
   * - width
     - 24.0 um
     - 3,822 / 166.32 = 22.98 um of core, 24.06 um with the margins,
       rounded to 24.0 um, a whole number of M5 tracks

The first pass's routed cells fill 54.1% of this core. The floorplan puts
the core on the site grid at 22.896 um, so the placed core is 3,808 um2.
The lane rebuilt at this outline reads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - Measured by
   * - placed with scan
     - 49.8%
     - ``scripts/floorplan_measure.tcl``
   * - routed, before the timing ECO and fill
     - 53.5%
     - ``scripts/utilization_check.tcl``

The routed and filled lane of the rebuild is not in yet. On the first pass's
21.6 x 172.8 um lane, placement read 56% and the routed and filled lane 58.6%, over
the target's window.


The PHY inputs and ``lane_index`` are on the south edge, in bit order. The
outputs, the deskew loop, clocks and resets are on the inner (east) edge, and
the ring, scan and test ports on the north edge. Signals route on M2 to M5.

The north and south pins are spread over the whole edge on M5 tracks clear
of the straps, 70 on the south edge and 40 on the north edge, each 0.5 um
deep, with each ring input beside the ring output of the same bit. The lanes
reach to within 0.024 um of the die's north edge, so the top reaches their
north pins only by a via from M6 over the lane. Left to the pin placer, the
pins stood two M5 tracks apart in the middle third of each edge and 0.084 um
deep, so that every via of a row fell on one M6 track. On the first pass the
top's detailed routing then ended with about 3,000 markers, and in a
four-pass diagnostic run 3,196 of its 3,246 markers lay on the M6 tracks at
the lanes' north and south edges, on the ring, scan and PHY input nets
(``runs/top_route.rst``).

The 250 pins of the inner edge are spread over its whole height, one every
0.672 um (14 M4 tracks) from 2 um above the south edge, the outputs in name
and bit order with the deskew loop, clocks and resets in the middle. The top
carries each lane's buses over the lanes nearer the centre on M6, its only
horizontal layer there. With the pins left to the pin placer, all outputs
sat between 60 and 100 um, so up to 735 bus bits crossed one lane in a 40 um
band, and a global route of the first pass's top overflowed by 34,886,
27,296 of it on M6 (``runs/top_cts.rst``).

The grid has M1 and M2 followpins and M5 straps at a 5.4 um pitch, which are
the lane's power pins.

Top
---

The top's own area is sized from the first full pass: its routed standard
cells (10,498 um2) and the eight SRAMs (8 x 16.72 x 84 = 11,236 um2) at 52%
need about 41,800 um2. With the eight lane footprints
(8 x 24.0 x 167.4 = 32,141 um2) and the 30 x 20 um keep-out, the die needs
about 74,650 um2, which at 2.5:1 is 432 x 172.8 um (640 rows). The rows start
0.27 um above the south edge, so the core is 432 x 172.53 um and the top's own
area is 74,533 - 32,141 - 600 = 41,792 um2, which the first pass's routed
cells and SRAMs fill to 52.0%.

The width is the sum of the columns, west to east:

.. list-table::
   :header-rows: 1

   * - Column
     - Width (um)
   * - port-buffer strip
     - 5.376
   * - lanes 0 to 3 (R0) and their four channels
     - 4 x 24.0 + 4 x 6.048 = 120.192
   * - centre column
     - 180.864
   * - lanes 4 to 7 (MY) and their four channels
     - 120.192
   * - port-buffer strip
     - 5.376
   * - total
     - 432.0

The lanes sit on the south strip, 5.376 um above the south edge, and end
0.024 um below the north edge. The lower pair of each stack sits about
1.62 um above the south edge and the upper pair as far above the lower, so
the stacks end near 2 x 1.62 + 2 x 84 = 171.24 um and leave about 1.5 um at
the north edge. That is too little for port buffers, so the north
port-buffer strip covers only the span of the centre column beside and
between the stacks, and the ``flit_*`` and ``clk_flit_out`` pins stand over
the span between the stacks.

Each SRAM is then moved up and right to the next position that puts its pin
centres on the M4 and M5 tracks (the lower pairs at 1.632 um, the upper at
87.264 um, so the stacks end at 171.264 um; ``flow/top_floorplan.tcl``). The
pins are 24 nm tall on M4 at one edge, with centres at 0.060 um plus
multiples of 0.048 um, and the tracks run at 0.012 um plus multiples of
0.048 um. At 1.62 um no M4 track crossed a pin, and the detailed router found
no path into any pin of the four R0 SRAMs (DRT-0255, ``runs/top_route.rst``).

The centre column holds two stacks of two facing pairs of SRAMs, west and
east of the keep-out. In each pair the left SRAM is MY and the right one R0,
so both face a 10 um logic channel with their M4 pins. Each stack is
2 x 16.72 + 10 = 43.44 um wide and is placed 1.08 um inside the column, which
leaves 180.864 - 2 x (1.08 + 43.44) = 91.824 um between the stacks for the
30 x 20 um keep-out, the logic above it and the flit pins.

The first pass had a 390.528 x 178.2 um die (2.19:1) with 21.6 x 172.8 um
lanes and a 158.592 um centre column, sized from synthesis before the
clock tree and hold buffers were known. Its top read 53.3% placed and 55.7%
routed and filled (``runs/top_route.rst``). At the fixed outline the routed
and filled top of the fifteenth pass reads 55.2% (``scripts/utilization_check.tcl``;
``runs/top_fifteenth_pass.rst``) against 52% within 2 points, which it misses,
and the lane of its eleventh build 55.9% against 54% (``runs/lane_signoff.rst``).

A mirrored lane's north and south pins are vertical, on M5, and land on the
M5 tracks only when the lane's origin sits 0.024 um off the track phase
that an upright lane needs, so the lanes east of the centre sit 0.024 um
west of the column grid: the channel between the centre column and lane 4
is 6.024 um and the east strip 5.4 um. Placed on the grid, 440 of their pins
lay off the tracks (DRT-0418).

The keep-out is a placement blockage and routing obstructions on M1 to M7 at
the middle of the south edge. The rows under it are cut with a 1 um halo, so
that it holds no tap or end cap. The rows start 0.27 um above the south die
edge, because pdngen drops the vias of a rail that lies on the die edge.
``clk_lane`` and ``rst_lane_n`` enter just west of it, the ``flit_*`` ports
leave on the north edge of the centre column, the ``acknak_*`` ports on the
east edge, and the ring, scan and test ports on the west edge. The pin
placer runs before the grid is built, so the floorplan then moves each port
pin that lies within 0.072 um of a strap on its own layer to the nearest free
track (52 of the ``flit_data`` pins on M5 on the first pass). The grid has M5 straps over the
top's own area, M6 and M7 over the whole die, M5 straps over each SRAM joined
to its M4 rails, and M5 to M6 vias onto the lanes' straps. M6 and M7 share
the 5.4 um pitch of M5. With M7 at 10.8 um, the first pass's first whole
sign-off run read 1.71% of static drop at the lanes, whose current enters
through their own M5 straps, against the top's 1.5% share.

Soft placement blockages cover the two strips and every channel beside a
lane, so that the global placer keeps the top's logic in the centre column.
Logic placed there sent its nets over the lanes on M6: on the first placement
with scan, 527 nets crossed lane 0, the outermost, of which only 14 had a
lane pin. Repair buffers may still be legalized in the channels. The
utilization counts only hard blockages (the keep-out).

The global router halves a layer's capacity over a macro's obstruction on
the layer below when the layer's default via is wider than 0.8 of its
pitch. The kit marks no default via, so the router took VIA67 for M6
(0.054 um on a 0.064 um pitch), and over each lane, whose M5 is obstructed,
it kept 3 of the 9 M6 tracks of a gcell. Up to the sixth pass the top's
global routing therefore ended with about 11,300 overflow, all of it over
the lanes, and its routes detoured the lane buses and the clock trunk
around the innermost lanes. ``flow/top_vias.tcl`` marks a default via on
every other layer while the top routes globally, which leaves M6 without
one, and takes the marks off before any database is written. On the sixth
pass's clock tree database the global route then ended with 9 overflow,
and M6's resources rose from 1,083,605 to 1,555,505, what they are with the
lanes taken out.

Clock regions
-------------

The clock regions of the top (microarchitecture, Clock regions) are placed
where the clock trunk ends, by ``flow/clock_regions.tcl`` after global
placement. Each lane site (the two gates of the lane's clock pins, the
held-high register, the enable copy, the reset launch registers and the
lane's ``deskew_start`` copy) stands in the channel at its lane's inner edge,
beside the lane's clock pins at mid-height. The clock entry stands at the
``clk_lane`` pin west of the keep-out, and the ack/NAK port in the east strip
beside its pins. The SRAM stacks' channel logic (write staging, read
capture, SRAM control and their clock gates, 1,070 cells a stack) is moved
into the channel between each stack's facing pairs, spread over its height,
where it fills about 39% of the channel's rows. The soft blockages keep the
global placer out of the lane channels and strips, so these cells are moved
by name, and the legalizer puts them on the nearest free sites. The other
regions (assembly, decision and flit output) are where the placer puts their
logic in the centre column. ``flow/clock_trunk.tcl`` then gathers each
region's gates at their centre and builds the trunk to them.

Spare cells
-----------

Spare cells are placed for metal-only changes, 24 in the lane and 48 at the
top. Each group of six (NAND2, NOR2, INV, BUF, AO22 and OAI21) shares one
tie-low cell for its inputs and leaves its outputs open. The lane has four
groups in one column over its core. The top has eight, in two columns of four
between the SRAM stacks above the keep-out. The spares are marked
``dont_touch``, so that repair leaves them alone.

Checks
------

Two scripts hold the design to this floorplan. ``make floorplan-check`` runs
``scripts/floorplan_check.tcl`` in CI on the placed lane and on the top's
placed or floorplanned database, with the settings. ``make own-checks`` runs
``scripts/utilization_check.tcl`` on both levels' routed and filled
databases.

.. list-table::
   :header-rows: 1

   * - Rule
     - Held on
   * - die area within its level's goal (both levels)
     - the settings and the database
   * - top aspect ratio 2.45 to 2.55
     - the settings and the top's database
   * - die equal to the settings
     - the database
   * - strips, lanes, channels and centre column add up to the top's width
     - the settings
   * - channels between partitions at most 12 um
     - the settings and the top's database
   * - a lane fits between the south strip and the north edge
     - the settings
   * - utilization within 2 points of 54% (lane) and 52% (top)
     - the routed database (a placed database only to the upper bound, since
       later stages add cells)
   * - north pins and their port cells beside or between the SRAM stacks,
       never over them
     - the top's database
   * - pin sides, pin layers, macro orientation R0 or MY, the keep-out, scan
       chains
     - the database

A placed lane can pass while its routed figure misses, so the utilization
target is closed only by the routed run. The self-test inputs that each
check must fail on are in ``tests/cases/``: ``floorplan_bad_settings.mk``
(wrong sizes, layers and target), ``floorplan_bad_aspect.mk`` (a 2.19:1 top
whose area and columns are right), ``floorplan_bad_north_pin.tcl`` (flit
pins moved over a stack) and ``floorplan_bad_edits.tcl`` (an overfilled
core and a wide channel).

RTL freeze
----------

The RTL is frozen at commit ``34f96b3`` ("Set DESKEW_DEPTH 24 and resize
the outline"), the last commit that changed ``rtl/`` or ``models/``. The
first full pass of both levels to GDS and the whole sign-off runs on it
asked for no RTL change: their misses are in the layout and the clock
trees (``runs/top_route.rst``, ``signoff/pending``). Gate-level simulation
of the bench passes on both levels' final netlists (the ``gatesim`` check
of the lane's whole run and of the top's whole runs on its routed
databases), and CI runs coverage of both levels from here on.

After the first full pass the outline was resized from its routed areas, as
derived above, and joined the locked limits as a die-area goal for each
level. It is fixed from then on:

.. list-table::
   :header-rows: 1

   * - Level
     - Die width
     - Die height
     - Set by
   * - ``chasm_frx``
     - 432.0 um
     - 172.8 um
     - the routed cells and SRAMs at 52% of the top's own area, with the
       lanes and the keep-out, at 2.5:1
   * - ``frx_lane``
     - 24.0 um
     - 167.4 um
     - the top's height less the south strip (height), the routed cells at
       54% (width)

A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.
