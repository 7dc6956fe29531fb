Top clock tree
==============

The top was placed with scan and the routed lane's views, then taken through
the clock stage several times. Each attempt below changed one cause that its
reports showed. All figures are the flow's own (``build/top/*.log``, placement
parasitics), not sign-off's.

Placement with scan
-------------------

The first placement with all 12,825 scan flops stalled in ``repair_design``
for over 20 minutes on its first iteration. A stack sample showed it building
a Steiner tree (``pdr::primDijkstra``) for one very large net, the scan
enable, which fed every SE pin from the port. The stitch now gives each run
of 40 chain neighbours a scan-enable buffer of its own (``TOP_SCAN_ENABLE_GROUP``),
and placement finished in 10 minutes at 74% of the core (cells, taps and
macros, as OpenROAD counts it).

The flow times the enable so that its net is buffered. With a 400 ps input
budget at 1 GHz, 12,691 endpoints failed setup (worst -461 ps), so the enable
now has the whole clk_lane period.

Clock tree attempts
-------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What the reports showed
     - Change for the next attempt
   * - 1, lanes' early views
     - clk_lane reached the lane pins 4.9 ns late; the placed lane's view
       carried the whole lane's clock pin load
     - top built on the routed lane's views only
   * - 2
     - port to divider 281 ps; clk_flit and clk_dec left the divider at 570 and
       715 ps; mean arrivals clk_lane 541, clk_flit 887, clk_dec 970 ps
     - dividers placed at the clk_lane pin, their gates fed from the root,
       buffers inserted ahead of the earlier trees
   * - 3
     - means within 26 ps (649, 675, 651 ps); 22,972 hold violations, worst
       -743 ps, all on SE pins against 650 ps of insertion
     - no hold check on the scan enable in the flow (it is constant in both
       sign-off modes)
   * - 4
     - the divider's own registers, fed early, missed setup on SI by 359 ps;
       with both corners in one session, 10,297 hold violations (worst
       -385 ps), the divided clocks taking the slow corner's latency at FF
     - only the divider's clock gates and test multiplexers fed from the
       root; hold repaired at FF in a session of its own (``flow/hold.tcl``)
   * - 5
     - setup repair left -347 ps (``u_lane7/scan_in[0]``) and hold at SS
       read -245 ps
     - hold repair at FF alone
   * - 6, FF alone
     - 6,271 hold violations, worst -263 ps; 9,596 hold buffers did not fit
       and legalization failed (DPL-0036)
     - routed without hold repair, for a first layout

Balancing, attempt 5::

  cts: clk_lane mean arrival 497.1 ps, target 788.9 ps
  cts: clk_lane mean arrival 791.2 ps, target 788.9 ps   (9 buffers)
  cts: clk_flit mean arrival 793.2 ps, target 788.9 ps   (2 buffers)
  cts: clk_dec mean arrival 779.0 ps, target 788.9 ps

The balance holds at SS only. The divided clocks pass the clock gate, the
test multiplexer and their own trees, so they set the target and clk_lane's
insertion (about 790 ps) is over its 600 ps limit. At FF the ratio between
the cell-dominated divider path and the wire-dominated trees changes, which
leaves hundreds of picoseconds of skew between the domains, and that is what
the hold repair at FF could not absorb.

What failed or went unchecked
-----------------------------

- The worst setup path is a scan-in path: ``scan_in[14]`` reaches lane 7's
  chain, whose first flip-flop is on clk_ring, under the 1 ns bound on ring
  crossings, across most of the die. Starting every chain on the scan port's
  clock would remove it; the stitch does not do that yet.
- Skew across the three related clocks at FF is not under control. The next
  attempt should balance at both corners, which needs the divided clocks'
  trees to be shallow enough that the clk_lane tree can carry matching
  delay in wire rather than in buffers.
- The crossing-arrival, flat-timing and skew scripts have not been run on a
  routed top.

First routing attempt
---------------------

Global routing of the top after attempt 5, on M2 to M7 with the layer
adjustments of ``flow/route.tcl``, did not converge. The router entered its
extra iterations to remove overflow and had run 12 of 100 after 11 minutes,
so the run was stopped; no routed database, GDS or whole sign-off run of the
top exists yet. The router's congestion map was not read. Cell area by
column after the clock tree (``build/top/cts.odb``, taps left out)::

  lanes_west           1329.3 um2 in  116.0 um of width
  column_west_stack     741.1 um2 in   44.5 um of width
  logic_column         6035.8 um2 in   69.6 um of width
  column_east_stack     671.4 um2 in   44.5 um of width
  lanes_east           1214.7 um2 in  116.0 um of width

The logic column between the SRAM stacks is about 51% full once the
keep-out is taken out, which is not dense enough on its own to explain the
overflow. A diagnostic global route on the same database, with five
congestion iterations and congestion allowed (8 minutes), gave the
congestion map::

  Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
  M2        485320   177848   36.65%   3 / 0 /   852
  M3        605941   448419   74.00%   1 / 1 /     4
  M4        679883   286190   42.09%   3 / 0 /  6618
  M5        732707   435000   59.37%   2 / 2 /    26
  M6        911255   542543   59.54%   4 / 0 / 27296
  M7       1284531   202553   15.77%   1 / 1 /    90
  Total    4699637  2092553   44.53%  14 / 4 / 34886

Four fifths of the overflow is horizontal on M6, the only horizontal layer
that the top has over the lanes. That is where the 1,920 lane output bits
and the top's other east-west nets cross lanes 0 to 2 and 5 to 7 towards
the centre, as the requirements' known risks foresaw. The M4 overflow is
next, near the SRAMs, whose pins are on M4. The fixes to weigh next are
repeaters and pin orders that spread the lane buses over the full height of
M6, keeping other top nets off M6 over the lanes, and a wider centre column
towards the 2.5:1 outline (445.5 um), which also meets the aspect target
and would bring the top's own utilization, as the plan counts it, to about
44%.