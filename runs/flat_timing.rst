Flat timing across the lane edges
=================================

The flat timing session links the top's netlist over the lane's, reads
the lane's SPEF under each of the eight ``frx_lane`` instances and the top's
SPEF at the top. A net that crosses a lane's edge appears in both files.
The lane's SPEF holds its part from the lane's own driver or loads to the
port, and the top's SPEF holds its part from the lane pin (for example
``u_lane0:lane_data[0]``) to the top's pins.

What was lost
-------------

sta keeps one parasitic network per net, filed under the highest net, which
is the top's. Reading a lane's SPEF with ``-path`` adds the lane's part of a
port net to that network, while reading the top's SPEF makes the network
anew from the top's part. The session read the lanes first and the top's
SPEF twice (before and after the SDC), so every net across a lane's edge was
left with the top's part alone:

- A lane output lost its whole wire, because its driver is not a node of
  the top's part. ``u_lane0/output158`` drove 0.502 fF, its pin load alone.
- A lane input and each lane clock pin lost the lane's internal wire and
  loads.

sta listed every such driver as partially unannotated::

  note 712 unannotated drivers at SS
  note 2707 partially unannotated drivers at SS

All 2,707 drivers are on nets across a lane edge. The 712 unannotated
drivers are the spare cells and the clock-tree dummy loads, whose outputs
are unconnected.

How the nets are joined
-----------------------

The session now reads the top's SPEF first and only once, then each lane's
SPEF under its instance. The lane's port node and the top's lane-pin node
name the same hierarchical pin, so the two parts meet there in one network,
for inputs, outputs and clocks of every lane instance. The SDC is read after
both, because its port budgets use the propagated clock arrivals, and the
delays are then recomputed with the SDC's port loads instead of reading the
top's SPEF again.

Each session now reports ``flat_split_nets_<corner>_<mode>_count``, the
drivers of nets across a lane edge that still miss a load at the other
level. Its limit is 0. The self-test reads the top's SPEF again over the
joined nets, and the count then rises from 0 to 2,707 and is caught.

One lane output net
-------------------

The net is ``lane_data[0]`` of ``u_lane0`` into
``u_flit_assembly.boundary_lane_data[0]``, the longest of the lane outputs,
at SS in the functional mode. Its top part is 14.84 fF and 1,312 ohm, its
lane part 0.058 fF and 65 ohm. The figures come from flat timing on the
fourth pass's routed top and the previous lane (``build/top/final.v`` and
``final.spef``, ``build/lane_v4/final.v`` and ``final.spef``), with the
session's own report of the worst setup path to that register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - wire capacitance (``report_net``)
     - 0.000 fF
     - 14.900 fF
   * - load at the driver, pin included
     - 0.502 fF
     - 15.402 fF
   * - driver delay, ``output158`` (HB3xp67), rise
     - 61.1 ps
     - 208.1 ps
   * - driver output slew
     - 25.7 ps
     - 362.2 ps
   * - wire delay to the register's D pin
     - 0.0 ps
     - 16.6 ps
   * - launch clock at ``u_partials.lane_data[0]``
     - 491.4 ps
     - 578.3 ps
   * - data arrival at D
     - 665.0 ps
     - 915.4 ps
   * - setup slack
     - 1,802.5 ps
     - 1,501.5 ps

The launch clock arrives 87 ps later because the clk_flit net into the lane
now carries the lane's part of its wire (63 ps from the top's last buffer
to the lane's first, against 0 ps before).

Flat figures
------------

Both runs are flat timing on the fourth pass's routed top and the previous
lane, with the same SPEF at SS and FF. The sign-off run's top parasitics
are one extraction copied for every corner, so they add nothing to
``build/top/final.spef``. The earlier column was made by the scripts as
they were before this change and matches the fourth pass's recorded flat
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, SS / FF
     - After, SS / FF
     - Limit
   * - func setup, worst (TNS)
     - -189.0 (-55,719) / +119.4 ps
     - -189.0 (-41,119) / 0.0 ps
     - 0
   * - func hold, worst (TNS)
     - -121.0 (-27,985) / -164.3 (-72,704) ps
     - -102.8 (-5,232) / -139.3 (-49,655) ps
     - 0
   * - scan_shift hold, worst (TNS)
     - -203.6 (-31,754) / -164.3 (-71,348) ps
     - -185.4 (-6,101) / -139.3 (-56,927) ps
     - 0
   * - skew clk_lane / clk_flit / clk_dec / clk_ring
     - 73.0 / 209.7 / 125.1 / 86.1 ps (SS)
     - 105.1 / 203.6 / 125.1 / 237.5 ps (SS)
     - 100 ps
   * - insertion clk_lane / clk_flit / clk_dec
     - 644.0 / 702.2 / 631.7 ps (SS)
     - 692.2 / 732.4 / 631.7 ps (SS)
     - 600, 720, 720 ps
   * - crossing arrivals, top
     - 201.7 / 154.3 ps
     - 201.7 / 154.3 ps
     - 80 ps
   * - crossing arrivals, lanes
     - 116.5 to 119.7 / 68.8 to 70.5 ps
     - 45.6 to 121.4 / 20.9 to 141.5 ps
     - 80 ps
   * - nets across a lane edge left split
     - not counted (2,707 partial drivers)
     - 0 / 0
     - 0

Before the change every lane showed the same crossing arrival, because the
clock wires inside the lanes were missing. The joined nets now spread the
lanes by their distance from the clock trunk, and lanes 5 to 7 miss the
80 ps limit at both corners. The worst func setup path at FF is a lane 6
deskew register into ``scan_lockup_13_1`` at 0.0 ps. The worst func setup
path at SS is unchanged, because it lies within the top.

What failed or went unchecked
-----------------------------

The after run fails with 23 misses (before, 21). These are the flat
figures of the layout, and this change repairs none of them. TT was not
run, and the scan_shift setup figures (all over 3.8 ns) are left out of
the table above. ``make own-checks`` was not run, because its inputs are
the whole sign-off runs of both levels, and the scripts were run with
these inputs set through their variables instead.
