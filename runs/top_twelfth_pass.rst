Top, twelfth pass
=================

The twelfth pass builds the top again from its synthesis, with the RTL of the
receive-path mends (deskew restart at the next marker, ring framing through
reset, controls served only from a ring side out of reset, counter copies
through ring resets, re-NAK timeouts that leave the ack its turn) and on the
lane's ninth build (``runs/lane_signoff.rst``). The flow is that of the
eleventh pass (``runs/top_eleventh_pass.rst``) but for the synthesis script,
which now folds the inverter that a QN flip-flop leaves between two registers
when the RTL keeps the second one inverted.

Synthesis
---------

With the mends the top synthesized to 51,127 cells, over the size check's
51,000 (34,000 in the locked limits, times 1.5). 2,314 inverters stood
between a flip-flop's QN and the D pin of the next register, 2,048 of them on
the SRAM channels' ``write_data`` (from the boundary registers) and on
``capture_data`` (from the channels' read registers). Those two now hold the
complement (``write_data_n``, ``capture_data_n``), and ``opt_expr`` after
``dfflibmap`` folds the double inversion. Without that step ABC mapped every
remaining feedthrough to a BUFx2 (51,074 cells, 3,075 buffers).

.. list-table::
   :header-rows: 1

   * - Synthesis (``build/top/synth/synth_stat.txt``)
     - Cells
     - Area
   * - Eleventh pass
     - 50,951
     - not recorded
   * - Mends, previous script
     - 51,127
     - 8,412.3 um2
   * - Inverted copies, previous script
     - 51,074
     - 8,497.6 um2
   * - Inverted copies, inverters folded
     - 48,008
     - 8,279.4 um2

Placement and clock tree
------------------------

The flow's figures (``build/top/*.log``), at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Eleventh pass
     - Twelfth pass
   * - Placement
     - 54,263 um2; setup -86.5 ps on ideal clocks; hold +43.2 ps
     - 54,186 um2; setup -27.7 ps on ideal clocks; hold +42.1 ps
   * - Clock stage
     - 55,569 um2 after 7,001 hold buffers; setup -14.8 ps; 227 leaf
       buffers moved to their sinks
     - 55,482 um2 after 6,954 hold buffers (the worst hold before them
       -50.2 ps at a west SRAM's ``wd_in``); setup -0.3 ps; 238 leaf buffers
       moved
   * - Global route
     - repair rounds at 30% slew margin: 329, 24 and 0 pins over the
       limit; setup -10.9 ps, hold +12.3 ps
     - repair rounds: 521, 138 and 42 pins, 21 left; setup -14.1 ps, hold
       -1.8 ps on global-route parasitics

The SRAM write data now leaves its registers' QN pins without an inverter,
so the hold race into the macros is shorter; hold repair at the clock stage
placed 6,954 buffers, 47 fewer than on the eleventh pass.

Routing
-------

Detailed routing (14 threads) ended with 0 violations and 1,116,107 um of
wire (1,085,701 um on the eleventh pass). It took 19 optimization passes, of
which the last dozen each left 70 to 370 violations, about twice as long as on
the eleventh pass, while other runs shared the cores.

The ECO's first extraction of the routed database reads at SS::

  eco: before setup -20.41 ps, hold -11.92 ps
  eco: setup at u_deskew_control.g_lane[1].start_copy$_SDFF_PP0_/D -20.4 ps left, since its launch slack is 202.2 ps and its hold 64.2 ps

The setup miss is new. Each lane's start copy now loads the start only for
the lanes of the round, from ``start_lanes_next``, which selects between the
round's members (from the boundary reports through ``complete`` and
``ready``) and the held mask, two gate levels after the start itself, on the
path to lane 1's site. The ECO gives a late clock only to registers within
10 ps of setup, so it leaves this one. The report lists 25 pins over the
slew limit at SS before any repair, worst 464.8 ps at a wire buffer
(``wire5387/A``); the eleventh pass's whole run ended with 13.

Not done
--------

The ECO rounds (hold at FF in both modes, then the checking rounds), fill,
extraction, GDS and the whole sign-off run of this pass were not done: the
run was stopped in the detailed routing of the ECO's first round, once the
start copies' RTL had changed. With the start copies' setup miss the pass could not sign off
setup in any case. After this pass the copies' next value was written as one
sum of products, in which ``ready`` enters a single term and selects
nothing, since a ready round has no start pending or high; the path from the
reports to the copies is then no deeper than to ``start_next``, as before
the mends (bench 16 of 16 on that RTL). It has not been laid out.
