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
