Integration notes
=================

Chasm-FRX sits between the PHY of one x8 port and the controller's
transaction layer and transmit side. It is a hard block with its long side
on the PHY (south) edge and a 30 x 20 um keep-out at the middle of that edge
for the PHY's common block. It contains eight copies of the hardened lane
partition ``frx_lane``. This page gives what you need to place it, connect
it and time it from its hand-off views. The ports are listed in
:doc:`interface` and the floorplan in :doc:`floorplan`.

The block is not signed off yet. Every open item is listed at the end of
this page.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Phase and duty cycle
   * - clk_lane
     - ``clk_lane`` in, south edge beside the keep-out
     - 1.0 GHz from the PHY's PLL
     - reference, 50%
   * - clk_flit
     - ``clk_flit_out`` out, north edge
     - 500 MHz
     - rises with every second clk_lane rising edge, high for one clk_lane
       high phase (0.5 ns, 25%)
   * - clk_dec
     - ``clk_dec_out`` out, east edge
     - 250 MHz
     - rises with every fourth clk_lane rising edge, high for one clk_lane
       high phase (0.5 ns, 12.5%)
   * - clk_ring
     - ``clk_ring`` in, west edge
     - 100 MHz
     - asynchronous to the others

The block divides clk_lane itself. The divided clocks are made by clock
gates on clk_lane, so their rising edges always coincide with a clk_lane
rising edge and they are high only while clk_lane is high. The phase and
duty cycle above hold for the forwarded clocks too, which leave gates of
their own beside their ports' registers at the end of the clk_lane tree.
Logic outside the block that takes ``flit_*`` must be clocked
by ``clk_flit_out``, and logic that exchanges ``acknak_*`` by
``clk_dec_out``. After ``rst_lane_n`` rises, both divided clocks stay low
for four clk_lane cycles and then restart together, and no period is ever
shorter than nominal.

Port budgets
------------

The budgets are set in the block's SDC. Each counts from the mean arrival of
its clock at the block's own registers, so the hand-off SDC names one
register whose clock pin is the reference of each budget. Setup is met at
SS (0.63 V, 100 C) and hold, with a minimum delay of 0, at SS and FF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - PHY lanes
     - ``pipe_rx_data``, ``pipe_rx_valid``, ``pipe_rx_start_block``,
       ``pipe_rx_ordered_set``
     - south, in lane order
     - clk_lane
     - 450 ps
     -
   * - transaction layer
     - ``flit_data``, ``flit_valid``, ``flit_half``
     - north
     - clk_flit and ``clk_flit_out``
     -
     - 1.0 ns
   * - transmit side
     - ``acknak_data``, ``acknak_valid``, ``acknak_ready``
     - east
     - clk_dec and ``clk_dec_out``
     - 2.2 ns
     - 2.2 ns
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - west
     - clk_ring
     - 4 ns
     - 4 ns
   * - scan, functional mode
     - ``scan_in``, ``scan_out``
     - west
     - clk_lane
     - 200 ps
     - 200 ps
   * - scan, scan shift
     - ``scan_in``, ``scan_out`` and every functional port
     - 
     - clk_lane at 100 MHz
     - 4 ns
     - 4 ns

The reset ports are asynchronous. Each enters a two-flop synchronizer, with
a maximum delay of one clk_lane period and no hold check.

Inside the top, the lane partition has these budgets. You need them only if
you time a lane on its own views.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Clock
     - Input delay
     - Output delay
   * - ``pipe_rx_*``
     - clk_lane
     - 500 ps
     -
   * - ``lane_index`` (static strap)
     - clk_lane
     - 100 ps
     -
   * - ``deskew_start``
     - clk_lane
     - 250 ps
     -
   * - ``rst_lane``, ``rst_flit``
     - clk_lane
     - 400 ps
     -
   * - ``lane_skp_seen``, ``lane_skp_lost``
     - clk_lane
     -
     - 600 ps
   * - ``lane_data``, ``lane_syndrome``, ``lane_crc``, ``lane_valid``,
       ``lane_half``
     - clk_flit
     -
     - 1.5 ns
   * - ``ring_*``, ``rst_ring``
     - clk_ring
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - clk_lane
     - 400 ps
     - 600 ps

The top balances the middle of each lane pin's sinks, with the lane's own
tree counted. The lane's clk_flit tree is shorter than its clk_lane tree
(101.8 against 139.0 ps at SS in its timing view), so the lane's clk_flit
pin arrives up to about 38 ps after its clk_lane pin. The lane's
constraints allow for that: paths from clk_flit to clk_lane inside the lane
keep 45 ps more setup margin, and paths from clk_lane to clk_flit 45 ps more
hold margin (in scan shift too). A top that delivers the lane's clk_flit pin
before its clk_lane pin, or more than 45 ps after it, must time the lane
flat.

Resets
------

Both reset ports are active low and asynchronous, and each is synchronized
inside the block. Either can be asserted alone, in the middle of traffic.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum low time
     - First transfer after release
   * - ``rst_lane_n``
     - clk_lane, clk_flit and clk_dec logic
     - 16 clk_lane cycles
     - PIPE words sampled from the 29th rising clk_lane edge are taken
   * - ``rst_ring_n``
     - the register ring
     - 8 clk_ring cycles
     - ring frames are served from the 5th clk_ring cycle

While ``rst_lane_n`` is low, ``flit_valid`` and ``acknak_valid`` are low,
PIPE words are dropped and the ring refuses writes to datapath controls.
Frames on the ring are still passed on. After release, each lane waits for
its first SKP ordered set before it delivers data.

The clocks may start in either order. Hold ``ring_in_valid`` low for at least
one clk_ring cycle while ``rst_ring_n`` is low, so that every node finds the
frame boundary. The ring side learns of a datapath reset from the datapath's
own reset registers, so while clk_lane is stopped it cannot see
``rst_lane_n``. Do not read or write datapath registers over the ring before
clk_lane has run with ``rst_lane_n`` low for its minimum length.

Test
----

In scan shift, set ``test_mode`` and ``scan_en`` to 1 and clock
``clk_lane`` and ``clk_ring`` from one source at 100 MHz. Every clock gate
passes clk_lane, the reset synchronizers are bypassed, and the SRAMs are
disabled. ``scan_en`` is timed in scan shift as an input of the shift clock
(minimum input delay 0 ps at the top's mean clk_lane arrival; each lane
allows its pin up to 30 ps before its own mean). There are
24 chains from ``scan_in[n]`` to ``scan_out[n]``. Chains 2L and 2L+1 start
in lane L and continue through about 257 top flip-flops, beginning with
the top flip-flops nearest lane L. Chains 16 to 23 hold top flip-flops only.
The top's flip-flops are ordered by clock region from west to east, so a
chain leaves a region only between gates of one kind. A chain whose
flip-flops all lie more than 200 um from its ``scan_out`` pin on the west
edge ends on a flip-flop taken from another chain near that pin. In the fifteenth pass
of the top the longest chain holds 1,391 flip-flops, against a limit of
1,500. A lockup latch (DLLx1)
sits at every change of clock along a chain. The scan flop (SDFHx1) has only
an inverting output, so a bit leaves a chain inverted once for each
flip-flop that it passes. The stitch writes each chain's length, ends and
clock changes to ``scan_chains.txt`` beside the placed database.

Power
-----

``VDD`` and ``VSS`` are on the top's M6 and M7 straps over the whole die, at
a 5.4 um pitch. The lanes have M5 straps, which the top joins from M6, and
the SRAMs draw 4 mW each.

The static drop limit of 3% of the supply is shared between the levels,
1.5% within the lane and 1.5% in the top's grid, so the block takes up to
3% of the chip's budget below its M7 pins. The last sign-off figures are:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Static drop
     - Run
   * - ``frx_lane``
     - 1.5%
     - 0.44%
     - the lane's whole sign-off run of its eleventh build (Lane to GDS
       and its whole sign-off run)
   * - ``chasm_frx``
     - 1.5%
     - VDD 1.54%, VSS 1.64% as sign-off reads them, with each lane's whole
       current on one node of one lane pin (open as a fault of the
       command); the top's own cells read 1.09% and 0.88% on the same
       solution (``scripts/ir_top_cells.py``)
     - the top's whole sign-off run of its fifteenth pass (Top, fifteenth
       pass)

A lane draws 5.05 mW under the sustained workload, at SS, in the same run
of the lane. The whole block draws 112.1 mW in the top's run.

SRAM timing
-----------

The hold buffer's eight SRAMs have a typical timing view only, which the SDC
derates by a further 10% either way at every corner. Every figure on a path
into or out of an SRAM is therefore an estimate. In the top's fifteenth pass
the SRAM clock pins arrive within 25.2 ps of the clk_lane registers' mean
at SS (the flow's extraction), against 60 ps planned.

Keep-out and layers
-------------------

The keep-out is 30 um wide and 20 um deep at the middle of the south edge.
It holds no cell and no shape on M1 to M7, and the abstract marks it so.
The PHY's common block (PLL and reference clock buffers) goes there.

The lane uses M1 to M5 (signals on M2 to M5). Its north and south pins are
on M5 and its inner-edge pins on M4. The top uses M1 to M7 and crosses the
lanes on M6 and M7. Its north and south pins are on M5 and its east and west
pins on M4. Everything above M7 is free for the chip's routing.

Hand-off views
--------------

Build the views of both levels from their final routed databases with::

  make handoff

which runs ``flow/handoff.mk``. The routed levels are taken from
``HANDOFF_LANE_IN`` and ``HANDOFF_TOP_IN`` (by default ``build/lane`` and
``build/top``), and the views are written under ``HANDOFF_OUT`` (by default
``build/handoff``), one folder a level. Each corner is written in an
OpenROAD session that has that corner alone loaded.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - the final layout (the top's includes the lanes)
   * - ``<level>.lef``
     - abstract, with the occupied layers blocked
   * - ``<level>_SS.lib``, ``<level>_FF.lib``
     - timing model of the routed level at that corner
   * - ``<level>.v``
     - final netlist
   * - ``<level>_SS.spef``, ``<level>_FF.spef``
     - parasitics extracted with the flow's rules in that corner's session
   * - ``<level>.func.sdc``, ``<level>.scan_shift.sdc``
     - each mode's constraints as read, written out by OpenSTA, with every
       budget resolved to its reference register
   * - ``pin_order_<level>.csv``
     - the pin order (below)
   * - ``manifest.sha256``
     - checksums of the files above

Note these points when you use the views:

- The timing models have no port driving cell, because it would count into
  every input arc. The SDC of each mode keeps its driving cell.
- The models hold no divided clocks. A model has arcs only to clocks on its
  own pins, so clk_flit and clk_dec are left out while it is written. Every
  arc of a ``flit_*`` or ``acknak_*`` port, and of ``clk_flit_out`` and
  ``clk_dec_out``, counts from ``clk_lane`` and includes the gate of its
  divided clock. Capture ``flit_*`` on ``clk_flit_out`` and ``acknak_*`` on
  ``clk_dec_out``, defined as generated clocks of ``clk_lane`` with the
  phases above.
- Time the models with propagated clocks. With an ideal clock, OpenSTA
  subtracts the model's clock tree path from its clock-to-output arcs.
- The ASAP7 extraction rules have one process corner, so the SS and FF SPEF
  files hold the same wires.
- The SRAM's Liberty is typical at every corner, as above.

Read-back check
~~~~~~~~~~~~~~~

``make handoff-check`` reads each level's models back in OpenSTA
(``scripts/handoff_check.tcl``) on a wrapper of their own ports and compares
every arc with the same arc timed on that level's routed netlist with its
SPEF, at SS and at FF. The differences are written to
``build/handoff/check_lane/`` and ``build/handoff/check/``, as
``differences_<corner>.csv``. The check fails on a
difference over 10 ps or an arc that one side lacks, and it must fail on the
swapped corners of ``tests/cases/handoff_bad_swapped_corner.tcl``, which
the same target runs.

Earlier runs of the check failed on the top's clock-to-output arcs, at up
to 57.5 ps (fifth pass) and 34.3 ps (sixth pass), every difference on the
model's side. The cause was the check itself: it gave each output of the
model a load equal to the model pin's capacitance, which the model already
holds as the capacitance of the port's net inside the block and which the
timer counts into the load, so the model side read every output at twice
its load. At ``flit_data[817]``, whose pin carries 3.49 fF, the model's
table gives about 692 ps at 3.49 fF and 726 ps at 6.98 fF, and the check
read 726.5 ps against 692.2 ps on the routed netlist. The check leaves the outputs
unloaded on both sides, because the model already holds each output's net
inside the block as the pin's capacitance.

On the views of the top's fifteenth pass and the lane's eleventh build the
lane's 922 arcs agree within 0.01 ps at SS and at FF, so the lane passes.
The top's 4,478 arcs that both sides hold agree within 0.01 ps at both
corners, and the top fails only on four arcs that the model alone holds, two
for each forwarded clock. The model gives ``clk_flit_out`` and
``clk_dec_out`` a rise after the rise of ``clk_lane`` and a fall after its
fall, which agree with the routed netlist, and also a fall after the rise
and a rise after the fall (923.9 ps and -500.0 ps at SS, read back with a
10 ns clock), which no path of the netlist gives. These come from the model
writer, which times the clock gate's output as data. Take the forwarded
clocks from the generated clocks of the SDC, as above, and not from these
two arcs. With the top's corners swapped, 4,342 of the 4,478 arcs differ by
more than 10 ps (up to 502.0 ps at ``scan_out[17]``), and the check fails,
as it must.

Pin order
---------

``doc/pin_order_frx_lane.csv`` and ``doc/pin_order_chasm_frx.csv`` give each
signal pin's name, edge, layer and centre in um, in order along each edge:
south and north from west to east, east and west from south to north. They
are written by ``scripts/pin_order.tcl`` from the routed databases with
``make pin-order``, and the first line of each names the database it came
from. The files now in ``doc/`` come from the lane's eleventh build and the
top's fifteenth pass.

Open items
----------

The block is not signed off. The lane reads SIGNOFF PASS. The top's whole
run of its fifteenth pass (Top, fifteenth pass) passes 24 checks, setup and
hold among them, and fails the rtl check on items that are now listed.
Every open item stands in ``signoff/pending`` with its figure and cause.
For the integrator the ones that matter are:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on the fifteenth pass
   * - Setup and hold
     - met in both modes at every corner at the top, and flat setup and
       hold in both modes at SS and FF
   * - Slew and capacitance
     - 35 pins over the slew limit at SS (up to 571.9 ps) and 7 at TT,
       none at FF, no capacitance miss; 45 clock pins over the clock slew
       limit at TT (up to 90.1 ps)
   * - Clocks across the hierarchy
     - clk_dec skew 100.0 ps at SS, just over its 100 ps limit; the other
       clocks' skew and clk_lane insertion met (571.5 ps at SS); every
       crossing between launch and capture clocks within 80 ps at both
       corners, at the top (69.9 ps at SS) and in every lane instance
       (``runs/crossing_report.rst``)
   * - Static IR drop
     - VDD 1.54% and VSS 1.64% as sign-off reads them, the top's own cells
       1.09% and 0.88%, against the top's 1.5% share
   * - Netlist against the RTL
     - the clock entry's ``flit_enable`` merged by synthesis with
       ``count[0]``, which takes the same next state, so that 13 enable
       copies are unmatched; the lanes' scan inputs driven from the top's
       retiming flip-flops

The hand-off itself has these open items:

- The views are built from the lane's eleventh build and the top's
  fifteenth pass (``make handoff``).
- The top's read-back fails only on the four arcs of the forwarded clocks
  that the model holds and the netlist does not, as described under
  Read-back check.
