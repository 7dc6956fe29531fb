Top, tenth pass
===============

The tenth pass builds the top again from its floorplan, on the lane's
seventh build (``runs/lane_signoff.rst``), with the synthesis of the ninth
pass (unchanged inputs). Each change answers a miss that the ninth pass's
whole run or own checks read (``runs/top_ninth_pass.rst``):

- Tie cells. Mapped flat, the synthesis makes one TIEHI and one TIELO for
  the whole level, and their 12 and 32 loads across the die were the 44
  worst slew pins (753 ps at SS). The floorplan now gives each load a tie
  cell of its own (``repair_tie_fanout``), and the placer puts it beside its
  load::

    [INFO RSZ-0042] Inserted 40 tie TIELOx1_ASAP7_75t_R instances.
    [INFO RSZ-0042] Inserted 12 tie TIEHIx1_ASAP7_75t_R instances.

- Lane 0's clk_lane gate. The scan stitch clocks a lockup latch from the
  clock net of the chain member before it, which after a lane's chain is the
  net of that lane's clk_lane gate. The tree builder puts a gate whose net
  it is given at the middle of its sinks, so the two latches after lane 0's
  chains, at 172 and 237 um, pulled that gate from the lane's site at 31.5,
  83.4 um to 123.4, 118.5 um on the ninth pass (its placed and clock-stage
  databases). Lane 0's clk_lane pin then came out behind a 100 um wire (100
  ps of slew at its gate's CLK pin at FF), 69 ps after the top's mean
  clk_lane arrival at FF, which set the flat shift-mode hold miss from
  ``scan_en`` into lane 0 (-34.3 ps at FF). It was also the latest region
  gate, and the clock balance padded every other gate up to it (target
  562.1 ps at SS). The clock stage now clocks such a latch from the nearest
  of the top's own clk_lane gates::

    clock trunk: scan_lockup_0_1 clocked from u_clock_flit_output.u_lane_gate.u_icg, 70.3 um away, in place of u_clock_lane0.u_lane_gate.u_icg
    clock trunk: scan_lockup_1_1 clocked from u_clock_flit_output.u_lane_gate.u_icg, 22.9 um away, in place of u_clock_lane0.u_lane_gate.u_icg

- Balance target. With lane 0's gate back at its site, a trial of the clock
  stage (on the placement of this pass with the sixth lane build's views,
  ``build/top_t10b``) set the target at the region gates' latest middle,
  494.9 ps at SS, which the far zones of the assembly's clk_flit gate (up
  to 270 um from the gate) could not come down to: that gate's sinks spread
  over 82.5 ps, against 30.7 ps on the ninth pass. The target is now the
  latest middle of the region gates and the zones alike (546.7 ps).
- Crossings into the slot table's entry gates. The same trial moved
  ``arrive_first`` and ``arrive_second`` to the top of their clk_flit tree
  (the decision region's clk_flit gate output), which took their crossing
  into the entry gates from 107.4 to 64.1 ps at the clock stage but left
  them 14 ps ahead of every other clk_flit sink (that clock's spread 97.1
  ps). The clock stage now moves them up one buffer only (106.9 to 86.2 ps),
  and then pads the CLK pin of each entry gate that still captures more
  than 60 ps ahead of them, one BUFx2 a round (128 gates padded once, 10 of
  them twice), which delays the gate's registers as much::

    clock taps: 2 launch registers tapped, 1 buffers left without loads taken out; largest launch after a gate's CLK pin 86.2 ps
    clock taps: capture round 0, 128 gates padded
    clock taps: capture round 1, 10 gates padded
    clock taps: largest launch after a gate's CLK pin 59.8 ps after the capture pads

  The two registers then launch 69.5 ps ahead of the entry registers at
  SS (``entry_undecided``), on the other side of the same limit.
- Route repair. The routed ninth pass had 52 further pins at 320 to 347 ps
  after the hold ECO (up to 8.4% over the limit), mostly flip-flop outputs
  into a scan input that the ECO had given a delay cell, at the SRAM
  channels and boundary registers. The repair after global routing now
  keeps 30% of slew margin in place of 20%.
- The lane's constraints carry the top's clk_flit offset (the lane's
  seventh build), for the flat setup miss inside lanes 1 and 2.

Clock tree
----------

Read at the end of the clock stage (``cts.odb``, placement parasitics) by
the probe of the ninth pass's record, on both corners:

.. list-table::
   :header-rows: 1

   * - Figure at the clock stage
     - Ninth pass, SS
     - Tenth pass, SS
     - Ninth pass, FF
     - Tenth pass, FF
   * - clk_lane spread with the lanes' trees
     - 70.1 ps
     - 50.3 ps
     - 78.2 ps
     - 53.7 ps
   * - clk_lane latest arrival
     - 596.7 ps
     - 564.0 ps (lane 6)
     - 389.3 ps
     - 359.2 ps
   * - clk_flit spread, the top's sinks
     - 58.0 ps
     - 45.9 ps
     - 39.6 ps
     - 45.8 ps
   * - clk_flit spread, the assembly's sinks
     - 30.7 ps
     - 45.9 ps
     - 27.3 ps
     - 32.4 ps
   * - clk_dec spread
     - 39.0 ps
     - 65.5 ps (the padded entry registers latest)
     - 22.3 ps
     - 37.6 ps
   * - clk_ring spread with the lanes' trees
     - 116.1 ps
     - 150.3 ps
     - 124.5 ps
     - 116.1 ps
   * - worst crossing in the assembly
     - -25.9 ps
     - +26.6 ps
     - +18.2 ps
     - +32.3 ps
   * - worst crossing at the top
     - +117.6 ps
     - -69.5 ps
     - +61.2 ps
     - -48.5 ps

clk_ring is balanced against clk_lane at each lane by the ECO's first
round, as on the ninth pass.

Routing and ECO
---------------

The flow's figures (``build/top/*.log``), at SS unless marked:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - 54,252 um2, setup -6.93 ps on ideal clocks, hold +43.5 ps
   * - Clock stage
     - 55,560 um2 after 6,937 hold buffers (7,107 on the ninth pass)
   * - Global route
     - repair rounds at 30% slew margin: 334, 23 and 0 pins over the
       limit on global-route parasitics; setup -1.90 ps, hold -28.0 ps
   * - Detailed route
     - 0 violations, 1,084,224 um of wire; setup -3.2 ps on the flow's
       extraction
   * - ECO round func_SS:clock
     - 64 clk_ring pads at the lanes' pins, 24 groups of the top's ring
       registers padded, no region gate pad taken out, 1 clock pad for
       setup, 16 hold buffers; two detailed routing sessions (a scan
       enable pin without an access point each), then 0 violations
   * - ECO round func_FF
     - 747 hold buffers, 20 of them over 10 um from their pins (farthest
       20.5 um); 1,486 nets routed again
   * - ECO round scan_shift_FF
     - 38 hold buffers; 74 nets routed again
   * - ECO rounds func_SS and func_FF
     - nothing to repair (hold +16.0 ps at SS, +10.0 ps at FF on their
       extraction); 7 clk_ring pad nets left without wires routed after

The routed top read -3.2 ps of setup at SS on one path, from the deskew
timeout's crossing register in the centre (``u_top_registers.
u_deskew_control.u_crossing.dst_data[0]``) over about 200 um to lane 0's
``u_deskew_control.g_lane[0].start_copy`` at the lane's site. On the ninth
pass lane 0's clk_lane gate, displaced to the centre, had clocked that
register late; with the gate back at its site the register's clock came
back with the other lane sites', and the path's long wire tail (four
repeaters, 400 ps) showed. The ECO cannot resize on the routed database, so
its clock round now gives such a register a later clock by BUFx2 pads at
its CLK pin, where its launch and hold slacks allow::

  eco: setup at u_deskew_control.g_lane[0].start_copy$_SDFF_PP0_/D -3.2 ps: 1 clock pads (launch slack 343.7 ps, hold 66.6 ps)
  eco: setup at scan_lockup_1_1/D 0.0 ps, not a flip-flop, left

The first session of this ECO stopped with a segmentation fault in that
step: each ``find_timing_paths`` frees the paths of the one before, and
the step read the first query's paths after the second. The endpoints are
now read out first.

Whole run
---------

The first whole run (``top_signoff_16a`` in ``runs/runs.csv``) failed on
crossings alone: the stitch, which orders the top's flip-flops by location,
now ends scan chain 0 on the RENAK control's acknowledge synchroniser's
second stage (clk_ring) in place of a ring node register, which the
crossing listing named. The listing's entry for the chain end was mended in
``signoff/chasm_frx.toml``, the crossings check passed alone, and the whole
run was made again with ``--record`` (``top_signoff_16``)::

  SIGNOFF OPEN chasm_frx (not signed off): 26 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Ninth pass
     - Tenth pass
   * - Setup, SS
     - 0.0 ps at a borrowing lockup latch
     - 0.0 ps at a borrowing lockup latch
   * - Hold, worst
     - +10.0 ps (FF)
     - +10.0 ps (FF), +16.0 ps at SS
   * - Slew pins over the limit, SS / TT / FF
     - 96 / 20 / 20, worst 764.5 ps
     - 6 / 0 / 0, worst 328.7 ps at SS
   * - Clock pins over 60 ps at TT
     - 25, worst 84.9 ps
     - 76, worst 159.4 ps
   * - Static IR drop (tool item)
     - 1.549%, 1.659%
     - 1.548%, 1.658%
   * - Power at the workload
     - 112.0 mW
     - 112.1 mW
   * - Wire
     - 1,083,968 um
     - 1,086,100 um
   * - Mutants
     - 30/30 drawn, 19/20 control (survivor 94)
     - 30/30 drawn, 19/20 control (survivor 94)

The tie cells took every slew miss at TT and FF and all but six at SS; the
six (321.7 to 328.7 ps) are mostly flip-flop outputs into scan inputs in
the west SRAM channel and at the assembly's boundary registers, as before.

The clock slew at TT grew. The 76 pins hang on 14 leaf nets whose buffers
stand 24 to 40 um from their sinks: leaves of the assembly's and the flit
output's clk_flit zones (the flit output's clk_flit gate, 2,105 sinks over
239 um on this placement, was zoned too, where on the ninth it was not)
and of the slot table's entry trees. The leaf buffers were put beside the
SRAM channels and the centre column's west edge (x = 124.2 um, sinks at 148
to 150 um in the channel; 259.5 um for sinks at 281 to 285 um), away from
full channels. The worst, 159.4 ps at ``u_flit_assembly.boundary_crc[98]``,
is on a zone leaf that drives 5 sinks over 26 um.

Own checks
----------

``make own-checks`` on this run and the lane's seventh build:

.. list-table::
   :header-rows: 1

   * - Check
     - Ninth pass
     - Tenth pass
   * - clk_lane skew, insertion (SS)
     - 63.4 ps, 595.9 ps
     - 60.7 ps, 585.1 ps
   * - clk_flit skew, insertion (SS)
     - 69.2 ps, 607.8 ps
     - 90.1 ps, 612.6 ps
   * - clk_dec skew, insertion (SS)
     - 57.5 ps, 602.8 ps
     - 111.9 ps (missed), 649.9 ps
   * - clk_ring skew (SS)
     - 60.2 ps
     - 74.5 ps
   * - Crossing arrivals, top (SS / FF)
     - 115.0 (missed) / 59.1 ps
     - 98.0 (missed) / 79.2 ps
   * - Crossing arrivals, lanes (worst)
     - 47.5 ps
     - 30.8 ps
   * - Flat func setup (SS / FF)
     - -30.0 (missed) / +160.0 ps
     - 0.0 / +74.7 ps
   * - Flat func hold (SS / FF)
     - +20.6 / +3.6 ps
     - +16.0 / +2.9 ps
   * - Flat scan_shift hold (SS / FF)
     - -17.0 / -34.3 ps
     - -16.7 / -22.5 ps, the same scan_en path into lane 0
   * - SRAM clock offset
     - 33.2 ps
     - 38.5 ps
   * - Utilization
     - 55.1% (missed)
     - 55.2% (missed)
   * - Static drop at the top's own cells
     - 0.98%, 1.19%
     - 1.13%, 0.91%
   * - Scan shift, every chain
     - passed
     - passed (lane 2 x 1,121; top 24 chains, at most 1,379 flip-flops)
   * - Decision latency, four-state reset, SLVT share
     - passed
     - passed (26 ns; 0% SLVT)

The flat setup miss inside the lanes is gone with the lane's new margin.

The entry gates' CLK pads did not hold on the routed top. At the clock
stage the slot table's crossing read 59.8 ps into the gates and 69.5 ps
from ``arrive_first`` to the entry registers; routed and extracted, the
entry registers came out later than the stage's estimate (clk_dec's
spread 65.5 ps at the clock stage, 111.9 ps here, its latest sinks the
entry registers), so the crossing now misses the other way, 98.0 ps from
``arrive_first`` to ``u_slot_table.g_entry[102].entry_undecided`` at SS
(79.2 ps at FF), and clk_dec's skew misses. The pads and the taps bound the
two sides of one window, the depth of an entry gate's own tree (about 100
ps at SS), which is too narrow for either to hold on the routed top; the
remedy stays the entry gates' enable registered in clk_dec.

The shift-mode hold miss from ``scan_en`` into lane 0's
``u_registers.os_dropped_count[15]`` SE pin stands with lane 0's gate back
at its site (-16.7 ps at SS, -22.5 ps at FF). The lane does not time its
scan enable (a case value in both its modes), so its timing view holds no
arc for it and the top's ECO cannot see it; only flat timing does.
