Top, thirteenth pass
====================

The thirteenth pass builds the top again from its synthesis, with the RTL of
commit 204c7ab, in which each lane's deskew start copy loads from one sum of
products (``runs/top_twelfth_pass.rst``), and on the lane's ninth build. The
flow is that of the twelfth pass. Both levels were built from an empty build
folder, so the lane's ninth build was made again first (``make lane``, four
threads, routing at eight and ECO at six as the settings pin them). It gave
the ninth build's figures again at every stage:

.. list-table::
   :header-rows: 1

   * - Lane stage (``build/lane/*.log``, SS)
     - Ninth build
     - Built again
   * - Placement, setup and hold
     - -4.45 ps, +39.69 ps
     - -4.45 ps, +39.69 ps
   * - Clock tree, setup and hold
     - -3.16 ps, +2.32 ps
     - -3.16 ps, +2.32 ps
   * - ECO, before repair
     - +4.79 ps, +5.18 ps
     - +4.79 ps, +5.18 ps

Synthesis and placement
-----------------------

The top synthesized to 47,932 cells and 8,266.5 um2 (53.5% sequential),
against 48,008 cells on the twelfth pass's RTL. The flow's figures
(``build/top/*.log``), at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Twelfth pass
     - Thirteenth pass
   * - Placement
     - 54,186 um2; setup -27.7 ps on ideal clocks; hold +42.1 ps
     - 54,146 um2; setup -5.0 ps on ideal clocks; hold +49.2 ps
   * - Clock stage
     - 55,482 um2 after 6,954 hold buffers; setup -0.3 ps; 238 leaf
       buffers moved
     - 55,385 um2 after 6,631 hold buffers (the worst hold before them
       -52.3 ps); setup 0.0 ps; 183 leaf buffers moved; balance target
       527.8 ps
   * - Global route
     - repair rounds: 521, 138 and 42 pins, 21 left; setup -14.1 ps, hold
       -1.8 ps on global-route parasitics
     - 23 edges of overflow left after the extra iterations (2 horizontal
       and 3 vertical at most on one edge); repair rounds: 482, 32 and 33
       pins, 29 left; setup -8.8 ps, hold -9.2 ps on global-route parasitics

The start copies no longer lead the placement's worst paths: setup on ideal
clocks improved from -27.7 to -5.0 ps. Scan chain 0 now ends on bit 11 of
the ``RENAK_TIMEOUT`` crossing's held data, so the crossing listing's entry
for the chain's end names that register (``signoff/chasm_frx.toml``).

Routing
-------

Detailed routing (14 threads) ended with 0 violations and 1,091,772 um of
wire in 96 minutes, after 13 optimization passes (24,949, 4,149, 3,135, 215,
82, 71, 71, 18, 18, 8, 8, 3, 3, 0 violations). The global route's 23
overflowed edges left no violation. ``runs/top_thirteenth_routed.png`` shows
the routed database before the ECO (``flow/picture.py`` on its DEF, with the
SRAM and lane abstracts).

The ECO's first extraction of the routed database reads at SS::

  eco: before setup -17.59 ps, hold -4.88 ps
  eco: setup at u_lane7/scan_in[0] -17.6 ps, not a flip-flop, left
  eco: setup at u_lane6/scan_in[0] 10.0 ps, not a flip-flop, left

The start copies meet setup. A timing probe on the routed database with the
route stage's extraction (SS, the ECO's constraints) read lane 1's copy at
+32.5 ps (-20.4 ps on the twelfth pass) and the eight copies at +32.5 to
+247.2 ps. The miss is the class that flat timing read on
the eleventh pass (-7.5 ps into lane 6): a scan input, timed in func because
the flip-flop's SI check does not depend on SE. The ``scan_in[14]`` port's
200 ps input budget is followed by its input buffer and four wire buffers
(450 ps) to lane 7's pin, where the lane's view asks 131.7 ps before its
clk_flit pin::

  200.0 1721.5 v input external delay
   68.3 1792.8 v input615/Y (BUFx2_ASAP7_75t_R)
   ...
   59.9 2159.0 v wire7857/Y (BUFx6f_ASAP7_75t_R)
   15.0 2174.1 v u_lane7/scan_in[0] (frx_lane)
 -131.7 2156.5   library setup time
         -17.6   slack (VIOLATED)

The ECO adds clock pads only at the top's own flip-flops, so it leaves this
pin. The ``scan_in`` ports carry data only while the chains shift, which
scan_shift times. Scan-in ports placed nearer lanes 6 and 7, or a bound in
func that keeps the port constrained in place of the full cycle, would
answer it. Either changes the inputs of the route stage or an earlier one,
so it waits for the next pass.

The ECO's first round (func_SS:clock) placed 6 to 8 clk_ring pads at each
lane's pin, padded 25 of the top's 26 groups of clk_ring registers towards
597.2 ps, gave no register a clock pad for setup and placed 57 hold buffers
(1 of them 13.0 um from its pin). Its first detailed routing session stopped
on a slot-table entry's SE pin without an access point, as on the eleventh
pass, and the next session routed that scan-enable net again.

The second round (func_FF) read hold -26.8 ps at FF before its repair
(-17.0 ps on the eleventh pass) and placed 886 hold buffers in four rounds
(574 on the eleventh pass), with setup at FF +125.7 ps::

  eco: before setup 125.74 ps, hold -26.76 ps
  eco: 886 hold buffers in all, 0 endpoints left for their setup slack at SS

47 of the 886 stand over 10 um from their load pins (farthest 25.0 um; 13 of
574 on the eleventh pass). The round routed 1,731 nets again in one detailed
routing session, to 0 violations.

Stopped
-------

The pass was stopped in the ECO's third round (scan_shift_FF), after 466
hold buffers had been placed and routed globally, because the RTL changed:
the deskew control learns each lane's arrival offset and the lane's FIFO
keeps a waiting marker pair at an overflow flush (``runs/top_fourteenth_pass.rst``).
That round's detailed routing, the last two rounds, fill, GDS, the whole
sign-off run and the own checks were not done. The top's last whole run is that of the eleventh pass
(``runs/top_eleventh_pass.rst``). The fourteenth pass puts a top flop ahead of
each lane's chain for the scan-in miss above, and its routed database will
show whether that closes it.
