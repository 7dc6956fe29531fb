Top, ninth pass
===============

The ninth pass builds the top again from synthesis, on the lane's sixth
build (``runs/lane_signoff.rst``), with three changes:

- The top is mapped flat (``TOP_SYNTH_FLATTEN``). Its registers have QN
  alone, and with the units kept, an inverter stayed at every register
  output or input on a unit boundary. The top came to 50,881 logic cells at
  synthesis, against 52,465 before and the size check's 51,000, and the
  check passes (run ``s11_size``).
- The control writes cross by ``frx_control_crossing``, which holds a write
  across a lane reset that met it (``tb/README.rst``, Reset cases).
- A clock gate whose sinks span more than 200 um feeds them in zones of
  50 um, each from a buffer at its centre, and each zone is balanced as a
  gate is (``flow/clock_trunk.tcl``). Pads are legalized before each
  balance round.

Clock tree
----------

On the eighth pass the flit assembly's clk_flit gate drove 2,051 registers
spread over the whole die: boundary registers in the south strips under
the lanes, in the SRAM channels and near the lanes' north edge. The tree
builder made one tree of seven levels for them, and its far leaves, each
behind a buffer of its own, came out up to 115 ps after its near ones::

  [INFO CTS-0028]  Total number of sinks: 2051.
  [INFO CTS-0101]  Average sink wire length 233.64 um
  clock trunk: u_clock_assembly.u_flit_gate.u_icg sinks 480.3 to 601.8 ps

The balance of the gates reads only the middle of each gate's sinks, so
neither end of that spread was corrected. The ninth pass splits the gate's
sinks into 27 zones::

  clock zones: u_clock_assembly.u_flit_gate.u_icg, 2051 sinks over 417 x 172 um in 27 zones

A chain of pads inserted at one point reads about 19 ps a pad and about
24 ps once the legalizer has spread it, which had put the assembly's
clk_dec gate, behind nine pads, 40 ps late by the end of the clock stage.
The balance now legalizes before it measures.

The figures below are read at the end of the clock stage (``cts.odb``,
placement parasitics, the M5 clock wire value of the flow) by one probe on
both passes: the spread of the nominal clock arrivals over the top's own
sinks, with each lane's own tree added at its pins, and the largest
difference between launch and capture clock arrivals on the crossings
among clk_lane, clk_flit and clk_dec.

.. list-table::
   :header-rows: 1

   * - Figure at the clock stage
     - Eighth pass, SS
     - Ninth pass, SS
     - Eighth pass, FF
     - Ninth pass, FF
   * - clk_lane spread with the lanes' trees
     - 210.1 ps
     - 70.1 ps
     - 120.3 ps
     - 78.2 ps
   * - clk_lane latest arrival
     - 585.8 ps (lane 6)
     - 596.7 ps
     - 371.1 ps
     - 389.3 ps
   * - clk_flit spread, the top's sinks
     - 114.6 ps
     - 58.0 ps
     - 88.4 ps
     - 39.6 ps
   * - clk_flit spread, the assembly's sinks
     - 114.6 ps
     - 30.7 ps
     - 88.4 ps
     - 27.3 ps
   * - clk_dec spread
     - 63.0 ps
     - 39.0 ps
     - 43.6 ps
     - 22.3 ps
   * - clk_ring spread with the lanes' trees
     - 156.1 ps
     - 116.1 ps
     - 115.4 ps
     - 124.5 ps
   * - worst crossing in the assembly
     - -91.5 ps
     - -25.9 ps
     - -36.8 ps
     - +18.2 ps
   * - worst crossing at the top
     - +128.4 ps
     - +117.6 ps
     - +66.5 ps
     - +61.2 ps

The worst crossing of both passes is the slot table's ``arrive_first``
(clk_flit) into the entry gates' enables (clk_dec). A gate takes its enable
at its CLK pin, a tree's depth ahead of the registers behind it, while
``arrive_first`` is a leaf of the decision region's clk_flit tree. An ECO
step was written that moves such a register's clock pin up its tree, to the
input of the nearest buffer within 30 ps of the gate's CLK pin. On the clock
stage's estimates it moved ``arrive_first`` and ``arrive_second`` to the
decision region's clk_flit gate output, from 561 to 522 ps, still 78 ps
after the entry gates, because the region's clk_dec gate sits earlier than
its clk_flit gate by the depth of the entry gates' own trees. In the ECO's
first round on the routed top it read 120.3 ps before the move and 75.0 ps
at the new tap, but the two registers had been the only loads of their leaf
buffer, and the round's detailed routing stopped on the emptied buffer::

  [ERROR DRT-0222] Pin clkbuf_1_0__f_gated_u_clock_decision_u_flit_gate_u_icg/Y is not visited by any guide

The step was taken out and the ECO run again without it. Removing the
emptied buffer needs its input net routed again in the same session, and
no tap on the clk_flit tree reaches the limit with margin, so the crossing
stays open until the entry gates' enable is registered in clk_dec.

Routing and ECO
---------------

Global routing repaired slew on its own parasitics in three rounds (430,
then 57, then 35 pins over the limit, 20 left) and ended with 31 overflow,
setup -10.4 ps at SS. Detailed routing (14 threads) took 32 minutes to no
marker, with 1,081,348 um of wire (1,153,277 um on the eighth pass). The
ECO ran its five rounds on the routed database, with the flow of commit
``3073915``:

.. list-table::
   :header-rows: 1

   * - Round
     - Ninth pass
     - Eighth pass, third ECO
   * - func_SS:clock
     - 64 clk_ring pads at the lanes' pins (7 to 10 each) and 25 groups of
       the top's clk_ring registers padded, 9 hold buffers, no region gate
       pad taken out
     - 200 clk_ring pads, 7 region gate pads taken out, 52 hold buffers
   * - func_FF
     - 716 hold buffers, 13 over 10 um from their pins (farthest 23.2 um)
     - 1,725 hold buffers, 192 over 10 um
   * - scan_shift_FF
     - 44 hold buffers
     - 258 hold buffers
   * - func_SS, func_FF
     - nothing to repair
     - 2 hold buffers
   * - last session
     - 5 clk_ring pad nets without wires routed
     - 2 clk_ring pad nets without wires routed

The first round's detailed routing met a pin without an access point
(``u_hold_buffer.capture_data[952]`` SE) and routed again in a second
session, as the ECO does. The shift-mode round needed 44 hold buffers
against 258 because the lane's sixth build keeps 60 ps more hold margin on
its ring crossings. The clock stage's hold repair had already put in 7,107
buffers (6,143 on the eighth pass).

Sign-off and own checks
-----------------------

``make top-final`` built the top to GDS, and its whole sign-off run
(``signoff run signoff/chasm_frx.toml -j 14 --record``, on the sixth lane
build's signed-off run) read, after one listing was mended::

  SIGNOFF OPEN chasm_frx (not signed off): 26 passed; open: ir, clocks, electrical

The first run had failed the crossing check on its listing alone: scan
chain 0 now ends on the ring node's ``ring_out_data[11]`` (the entry named
``renak_written[15]``, which the control crossing renamed), and no clock
tree copy of a lane's clk_lane gate exists on this pass, so the pattern for
it matched nothing. Both entries were corrected in
``signoff/chasm_frx.toml`` and the run repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth pass, third ECO
     - Ninth pass
   * - Size check (logic cells at synthesis)
     - 52,465, over 51,000
     - 50,881, met
   * - Setup, worst mode and corner
     - 0.0 ps (a borrowing lockup latch)
     - 0.0 ps (the same latch)
   * - Hold, FF and SS
     - +10.0 ps, +18.5 ps
     - +10.0 ps, +20.6 ps
   * - Slew pins over the limit, SS / TT / FF
     - 282 / 129 / 68, worst 954 ps
     - 96 / 20 / 20, worst 764.5 ps
   * - Capacitance misses
     - 34, up to 39.0 fF
     - 0
   * - Clock slew at TT
     - 20 pins, worst 105.6 ps
     - 25 pins, worst 84.9 ps
   * - Static IR drop (tool item)
     - 1.539%, 1.648%
     - 1.549%, 1.659%
   * - Power at the workload
     - 111.1 mW
     - 112.0 mW
   * - Wire
     - 1,153,277 um
     - 1,083,968 um

The worst slew pins are the loads of the top's single TIEHI and TIELO
cells (12 and 32 loads across the die). Mapped flat, the synthesis makes
one tie cell of each kind for the whole level, where it made one for each
unit before, and no stage of the flow splits a tie net. The D pins of the
regions' held-high registers read 753 ps at SS.

The own checks (``make own-checks``, on this run and the lane's sixth
build) read:

.. list-table::
   :header-rows: 1

   * - Check
     - Eighth pass, third ECO
     - Ninth pass
   * - clk_lane skew, insertion (SS)
     - 70.0 ps, 608.4 ps (missed)
     - 63.4 ps, 595.9 ps
   * - clk_flit skew, insertion (SS)
     - 191.9 ps (missed), 716.1 ps
     - 69.2 ps, 607.8 ps
   * - clk_dec skew, insertion (SS)
     - 68.7 ps, 612.7 ps
     - 57.5 ps, 602.8 ps
   * - clk_ring skew (SS)
     - 70.1 ps
     - 60.2 ps
   * - Crossing arrivals, top (SS / FF)
     - 140.5 / 147.9 ps (missed)
     - 115.0 (missed) / 59.1 ps
   * - Crossing arrivals, lanes (worst)
     - 37.7 ps
     - 47.5 ps
   * - Flat func setup (SS / FF)
     - 0.0 / +137.8 ps
     - -30.0 (missed) / +160.0 ps
   * - Flat func hold (SS / FF)
     - +18.5 / +3.8 ps
     - +20.6 / +3.6 ps
   * - Flat scan_shift hold (SS / FF)
     - -5.6 / -35.3 ps, the lanes' ring crossings
     - -17.0 / -34.3 ps, scan_en into one lane SE pin
   * - SRAM clock offset
     - 31.5 ps
     - 33.2 ps
   * - Utilization
     - 55.5%
     - 55.1% (missed)
   * - Static drop at the top's own cells
     - 1.01%, 1.03%
     - 0.98%, 1.19%
   * - Scan shift, every chain
     - passed
     - passed (24 top chains, at most 1,379 flip-flops)

clk_flit skew, clk_lane insertion and the assembly's crossings now meet
their limits. The top's crossing figure is the slot table's
``arrive_second`` into the entry gates (see Clock tree). Two flat misses
are new on this pass and were not there on the eighth:

- Setup inside lanes 1 and 2 on the deskew FIFO's clk_flit to clk_lane
  paths, which the lane times as synchronous with about 20 ps to spare. At
  SS the top delivers lane 1's clk_flit pin at 449.2 ps (late) and its
  clk_lane pin at 356.3 ps (early), and the lane's margin does not cover
  that. A setup budget between the two pins in the lane's constraints, or
  the two pins balanced at the top, would close it.
- Hold in shift from the ``scan_en`` port to lane 0's
  ``u_registers.os_dropped_count[15]`` SE pin, a single endpoint.

Both need a lane or top build and are left open (``signoff/pending``).
