Top, eleventh pass
==================

The eleventh pass builds the top again from its synthesis, on the lane's
eighth build (``runs/lane_signoff.rst``). Each change answers a miss that
the tenth pass's whole run or own checks read (``runs/top_tenth_pass.rst``):

- The slot table's crossing (RTL). On the ninth and tenth passes
  ``arrive_first`` and ``arrive_second`` (clk_flit) drove both the enables
  of the 128 entry gates and the data of the entry registers behind them,
  one entry gate deeper in the same clk_dec tree (about 117 ps at SS on the
  tenth pass). Balanced to the middle of that stage, the crossing missed
  into the gates (115.0 ps at SS on the ninth pass); with launch taps and
  gate pads, it missed into the entry registers (98.0 ps on the tenth), and
  the pads took clk_dec's skew to 111.9 ps. ``frx_slot_table`` now holds the
  taken slot in two clk_dec registers (``taken_valid``, ``taken_slot``) and
  marks its entry from them at the next clk_dec edge, leaving it out of the
  free slots until then (``doc/microarchitecture.rst``, Slot allocation).
  ``arrive`` now reaches only clk_dec leaves (``alloc_slot``,
  ``taken_valid``). Two assertions check that no result or release names a
  taken slot in that period. The bench passed on the new RTL (16 of 16
  runs, decision latency 26 ns). A faulty copy that offers the taken slot
  again (``tests/cases/bench_taken_slot_offered.patch``) is stopped by the
  new result assertion in the ``workload`` run. The clock stage's launch
  taps and gate pads are gone. It now reports the largest launch of another
  clock after a gate's CLK pin::

    clock trunk: largest launch of another clock after a gate's CLK pin 0.0 ps

- Leaf buffers across an SRAM stack. The tree builder puts a leaf buffer at
  a branch point of its tree. On the tenth pass's tree (``cts_raw.odb``)
  the flit output's clk_flit zone 4 had a leaf at x = 126.7 um, west of the
  west stack, with its 14 sinks at 148 to 150 um in the channel east of it.
  The 76 clock pins over 60 ps at TT lay on 14 such leaf nets. The clock
  stage now moves each leaf buffer that stands more than 12 um from the
  middle of its sinks to that middle, ahead of the legalization, the
  far-sink buffers and the balance: 194 leaves on the tenth pass's tree,
  227 on this one::

    cts: 227 leaf buffers over 12.0 um from the middle of their sinks moved there

- The lane's scan enable. The lane's eighth build times ``scan_en`` in
  scan shift and repairs its hold, for the flat shift-mode miss into lane
  0's SE pin (-22.5 ps at FF on the tenth pass).

Clock tree
----------

Read at the end of the clock stage (``cts.odb``, placement parasitics) by
the probe of the ninth pass's record, on both corners:

.. list-table::
   :header-rows: 1

   * - Figure at the clock stage
     - Tenth pass, SS
     - Eleventh pass, SS
     - Tenth pass, FF
     - Eleventh pass, FF
   * - clk_lane spread with the lanes' trees
     - 50.3 ps
     - 44.6 ps
     - 53.7 ps
     - 49.2 ps
   * - clk_lane latest arrival
     - 564.0 ps (lane 6)
     - 556.6 ps (lane 7)
     - 359.2 ps
     - 352.1 ps
   * - clk_flit spread, the top's sinks
     - 45.9 ps
     - 52.6 ps
     - 45.8 ps
     - 42.4 ps
   * - clk_flit spread, the assembly's sinks
     - 45.9 ps
     - 30.9 ps
     - 32.4 ps
     - 25.0 ps
   * - clk_dec spread
     - 65.5 ps
     - 43.2 ps
     - 37.6 ps
     - 30.5 ps
   * - clk_ring spread with the lanes' trees
     - 150.3 ps
     - 153.0 ps
     - 116.1 ps
     - 104.5 ps
   * - worst crossing in the assembly
     - +26.6 ps
     - +34.6 ps
     - +32.3 ps
     - +32.4 ps
   * - worst crossing at the top
     - -69.5 ps
     - +32.9 ps (an SRAM's read data)
     - -48.5 ps
     - +26.4 ps

The balance target was 543.2 ps at SS (546.7 ps on the tenth pass). On the
routed database with the route stage's extraction (SS), a probe read
``arrive_first`` and ``arrive_second`` at 537.1 ps and ``alloc_slot`` at 531.7
to 532.7 ps, the region's other clk_dec registers at 520.1 to 548.5 ps and
the entry registers at 531.2 to 604.4 ps, clk_dec's spread over the whole top
88.5 ps.

Routing and ECO
---------------

The flow's figures (``build/top/*.log``), at SS unless marked:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement
     - 54,263 um2; setup -86.5 ps on ideal clocks, at SE pins from
       ``scan_en``, which the flow frees with the whole clk_lane period
       (-6.9 ps on the tenth pass); hold +43.2 ps
   * - Clock stage
     - 55,569 um2 after 7,001 hold buffers (6,937 on the tenth pass);
       setup -14.8 ps before the hold session, hold +10.0 ps at FF after it
   * - Global route
     - repair rounds at 30% slew margin: 329, 24 and 0 pins over the
       limit on global-route parasitics; setup -10.9 ps, hold +12.3 ps
   * - Detailed route
     - 0 violations, 1,085,701 um of wire; setup -4.3 ps on the ECO's
       first extraction
   * - ECO round func_SS:clock
     - 62 clk_ring pads at the lanes' pins, 26 groups of the top's ring
       registers padded, 3 clock pads for setup (one register at -4.3 ps,
       two under 10 ps), 2 hold buffers; four detailed routing sessions
       (pins without an access point, then 0 violations)
   * - ECO round func_FF
     - hold -17.0 ps before; 574 hold buffers, 13 of them over 10 um from
       their pins (farthest 16.8 um); 1,141 nets routed again
   * - ECO round scan_shift_FF
     - hold -25.9 ps before; 67 hold buffers
   * - ECO round func_SS
     - nothing to repair (setup 0.0 ps, hold +22.8 ps)
   * - ECO round func_FF
     - hold +6.1 ps before, under the 10 ps margin; 4 hold buffers; then 4
       clk_ring pad nets left without wires routed

The ECO placed 647 delay cells in all (801 on the tenth pass).

Whole run
---------

Before the run, the crossing listing's entry for the end of scan chain 0
was set to the register that the stitch now ends it on, the ring node's
``ring_out_data[13]`` (``signoff/chasm_frx.toml``). The whole run with
``--record`` (``top_signoff_17``, twelve jobs) reads::

  SIGNOFF OPEN chasm_frx (not signed off): 26 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Tenth pass
     - Eleventh pass
   * - Setup, SS
     - 0.0 ps at a borrowing lockup latch
     - 0.0 ps at a borrowing lockup latch
   * - Hold, worst
     - +10.0 ps (FF), +16.0 ps at SS
     - +9.7 ps (FF), +22.8 ps at SS
   * - Slew pins over the limit, SS / TT / FF
     - 6 / 0 / 0, worst 328.7 ps at SS
     - 13 / 0 / 0, worst 359.4 ps at SS
   * - Clock pins over 60 ps at TT
     - 76, worst 159.4 ps
     - 56, worst 131.2 ps
   * - Static IR drop (tool item)
     - 1.548%, 1.658%
     - 1.548%, 1.658%
   * - Power at the workload
     - 112.1 mW
     - 112.1 mW
   * - Cells at synthesis (size check at most 51,000)
     - 50,900
     - 50,951 (the slot table 8,044 to 8,380)
   * - Wire
     - 1,086,100 um
     - 1,087,050 um
   * - Mutants
     - 30/30 drawn, 19/20 control (survivor 94)
     - 30/30 drawn, 19/20 control (survivor 94)

The 13 slew pins (320.5 to 359.4 ps) are flip-flop outputs into scan inputs
and the delay cells on them, in the west SRAM channel (``write_data``,
``read_data``) and at the assembly's boundary registers, as on the tenth
pass, where there were six.

The clock pins over 60 ps at TT fell from 76 to 56. The leaves across the
SRAM stacks are gone but for one clk_flit zone leaf of the flit output (2
pins). 51 pins hang on 8 leaf nets of the slot table's entry trees, each a
BUFx16f whose 12 to 20 sinks spread over up to 45 x 25 um, since the
lookup's data places the entry registers; the worst, 131.2 ps, is at
``u_slot_table.g_entry[88].entry_correction[25]``. Three more hang on a
clk_ring pad of the ECO, a BUFx2 before 3 sinks over 60 um (read by the
clock-slew probe of the tenth pass on the final database with sign-off's
SS parasitics at TT).

Own checks
----------

``make own-checks`` on this run and the lane's eighth build:

.. list-table::
   :header-rows: 1

   * - Check
     - Tenth pass
     - Eleventh pass
   * - clk_lane skew, insertion (SS)
     - 60.7 ps, 585.1 ps
     - 40.5 ps, 569.1 ps
   * - clk_flit skew, insertion (SS)
     - 90.1 ps, 612.6 ps
     - 92.5 ps, 608.6 ps
   * - clk_dec skew, insertion (SS)
     - 111.9 ps (missed), 649.9 ps
     - 79.1 ps, 604.7 ps
   * - clk_ring skew (SS)
     - 74.5 ps
     - 70.9 ps
   * - Crossing arrivals, top (SS / FF)
     - 98.0 (missed) / 79.2 ps
     - 51.5 / 49.4 ps, in the flit assembly
   * - Crossing arrivals, lanes (worst)
     - 30.8 ps
     - 31.9 ps
   * - Flat func setup (SS / FF)
     - 0.0 / +74.7 ps
     - -7.5 (missed) / +95.8 ps
   * - Flat func hold (SS / FF)
     - +16.0 / +2.9 ps
     - +22.8 / +3.8 ps
   * - Flat scan_shift hold (SS / FF)
     - -16.7 / -22.5 ps
     - +22.8 / +3.8 ps
   * - SRAM clock offset
     - 38.5 ps
     - 19.1 ps
   * - Utilization
     - 55.2% (missed)
     - 55.2% (missed)
   * - Static drop at the top's own cells
     - 1.13%, 0.91%
     - 1.20%, 1.09%
   * - Scan shift, every chain
     - passed
     - passed (top 24 chains, at most 1,379 flip-flops)
   * - Decision latency, four-state reset, SLVT share
     - passed
     - passed (26 ns; 0% SLVT)

The slot table's crossing is closed: the worst crossing at the top is now
in the flit assembly (``boundary_crc[246]`` against ``combined_remainder[13]``,
51.5 ps at SS), and clk_dec's skew is back under its limit with the entry
gates' pads gone. The lane's timed scan enable closed the flat shift-mode
hold miss.

Flat func setup at SS now misses by 7.5 ps on one path, from the
``scan_in[13]`` port to lane 6's ``u_deskew_fifo.entry_data[23][45]`` SI pin:
454 ps from the top's input buffer through four repeaters to the lane's pin
and 202 ps through the lane's input hold buffer and two wire buffers, after
the top's input budget of 200 ps. The path carries data only while the
chains shift, where it has 4.3 ns to spare, but the flip-flop's SI check
does not depend on SE, so func times it. It met on the tenth pass; the
top's sign-off, which reads the lane's timing view, meets it.

The faulty-design cases (``tb/bad_design.sh --all``) caught 10 of 11: the
new ``bench_taken_slot_offered`` by the slot table's assertion, and the
discard-fallback case, rebased on the present allocator, by the ``replay``
run; ``bench_handshake_busy_early`` (the crossing's busy without its
acknowledge) passes its ``ring`` run, the busy-time class of lane
survivor 14 (``signoff/pending``, mutant_survivors).
