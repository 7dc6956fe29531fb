Lane to GDS and its whole sign-off run
======================================

The lane was taken through scan insertion, clock tree, routing on M2 to M5,
fill and GDS with ``make lane-views`` and then judged by ``signoff run
signoff/frx_lane.toml``, every check, at SS, TT and FF in both modes.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - WNS (ps)
     - Worst hold (ps)
     - Notes
   * - placement with scan
     - 56%
     - -4.9
     - +52.9
     - 2,238 SDFHx1, 2 chains of 1,119, 2 lockups, 24 spare cells
   * - clock tree
     - 57%
     - -3.4
     - +10.2
     - insertion about 150 to 200 ps, skew about 40 ps (flow estimate)
   * - global route, repaired
     - 57%
     - +0.6
     - +5.9
     - no overflow
   * - detailed route and fill
     - 58%
     - +124 (flow's extraction)
     - +1.1
     - 75,287 um of wire, 0 router violations

The figures above are the flow's own reports (``build/lane/*.log``). The
flow's extraction reads 124 ps of setup slack where sign-off reads 30 ps,
because sign-off adds its own corners, derates and clock arrivals.

Whole sign-off run
------------------

The first whole run failed only on rows of ``signoff/pending`` that no longer
had a failure under them, and on four real items. Three were listings: the
lane-index strap (static), the status synchronizers (renamed registers) and
the related clk_flit and clk_lane, and ``test_mode``, which the lane declares
for the test interface but does not read. After those were listed the run
gave::

  SIGNOFF OPEN frx_lane (not signed off): 24 passed; open: slack, electrical
  fail hold/scan_shift/FF: -0.001017 ns, u_registers.u_control_crossing.request$_SDFFE_PP0P_/QN
       to u_registers.u_control_crossing.u_request_sync.stage1$_DFF_P_/D
  fail slew/func/SS: 10 pins over; worst _16776_/A 0.3443 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +30.3 ps
   * - hold slack, func, FF
     - +2.7 ps
   * - hold slack, scan_shift, FF
     - -1.0 ps
   * - clock latency (clk_lane, SS), skew
     - 194 ps, 20 ps
   * - mean arrival clk_lane and clk_flit at SS
     - 194 ps and 149 ps
   * - power at the workload
     - 4.81 mW
   * - static IR drop
     - 0.36% (limit 1.5%)
   * - DRC
     - 0 (8,538 markers in rules that stock blocks break too)
   * - coverage, mutants
     - 100% of lines and branches, 96.7% and 95% caught

Both misses stand in ``signoff/pending``. The hold miss is a shift-mode path
that the flow does not see, because it repairs hold with the functional SDC
only, where the ring crossing has no hold check. The slew misses are ten pins
that the flow's own extraction puts under the limit. Both call for an ECO
stage on the routed lane that reads sign-off's parasitics and both modes;
it is not written yet.

After this run the flow's scan-enable budget was changed: the enable gets the
whole clk_lane period and no hold check, since it is constant in both
sign-off modes. The first version had padded its SE pins with hold buffers.
The lane was built again (``make lane-views``) and judged again with
``--record``::

  SIGNOFF OPEN frx_lane (not signed off): 25 passed; open: electrical
  fail slew/func/SS: 68 pins over; worst load_slew844/A 0.3836 ns (at most 0.32),
       u_deskew_fifo.entry_data[7][14]$_DFFE_PP_/SE 0.3835 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Last run
   * - setup slack (worst mode and corner)
     - +30.3 ps
     - +24.0 ps
   * - hold slack (worst mode and corner)
     - -1.0 ps
     - +0.6 ps
   * - cell area
     - 1,989 um2
     - 1,974 um2
   * - clock latency, skew (clk_lane, SS)
     - 194 ps, 20 ps
     - 196 ps, 31 ps
   * - mean arrival clk_lane, clk_flit (SS)
     - 194 ps, 149 ps
     - 196 ps, 153 ps
   * - slew pins over 320 ps (SS)
     - 10
     - 68
   * - power, IR drop
     - 4.81 mW, 0.36%
     - 4.80 mW, 0.36%

Without the hold buffers the scan-enable nets of the deskew FIFO are slower,
and most of the 68 slew misses are their SE pins. The flow's estimate puts
them under the limit, so the fix is an ECO that repairs slew on sign-off's
parasitics, which is the next work on the lane. ``runs/signoff.csv`` holds
the last run's figures.

Third build: signed off
-----------------------

The lane was built again (``make lane-views``, eight threads) with these
changes, each from a report above or from the top:

- Its 250 inner-edge pins are spread over the whole edge, one every
  0.672 um, for the top's M6 crossing (``doc/floorplan.rst``).
- Every 40 scan flops share a scan-enable buffer, as at the top.
- The clock trees use LVT buffers; the scan chains start on the scan port's
  clock.
- Repair on global-route parasitics keeps a 25 ps hold margin. With 15 ps,
  one scan path read -0.99 ps at FF in the flow's extraction.
- A timing ECO stage reads the extracted routed database. It found four slew
  misses, resized or buffered them and routed 12 nets again, with no router
  violation.

The first ECO database was written in the session that had extracted it,
and extraction drops the router's patches: sign-off's DRC then failed with
7,678 V1 enclosure and 365 M3 corner-spacing markers, and routing noted "no
wire has a patch". The extraction now runs in a session of its own.

The whole run with ``--record`` gave::

  SIGNOFF PASS frx_lane: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - This run
   * - setup slack (worst mode and corner)
     - +24.0 ps
     - +1.5 ps, ``lane_crc[14]`` against its output budget, func, SS
   * - hold slack (worst mode and corner)
     - +0.6 ps
     - +5.7 ps, the control crossing's request, scan shift, FF
   * - cell area
     - 1,974 um2
     - 2,064 um2
   * - clock latency, skew (clk_lane, SS)
     - 196 ps, 31 ps
     - 151 ps, 22 ps
   * - mean arrival clk_lane, clk_flit, clk_ring (SS)
     - 196 ps, 153 ps, not read
     - 151 ps, 127 ps, 123 ps
   * - slew pins over 320 ps (SS)
     - 68
     - 0
   * - power, IR drop
     - 4.80 mW, 0.36%
     - 5.00 mW, 0.43%
   * - wire length
     - 74,275 um
     - 81,085 um
   * - mutants caught, all and control
     - 96.7%, 95%
     - 96.7%, 95%

Setup slack fell from 24 ps to 1.5 ps at the lane's output ports, whose
budget counts the lane's own clock arrival. Hold inside a block reads a few
picoseconds worse in flat timing than alone, so the 5.7 ps of hold is the
margin that the top's flat timing has to keep.

Fourth build: pins for the top, slew checked on the SPEF
--------------------------------------------------------

The lane was built again (``make lane-views``, eight threads, then six for
the ECO onwards) with its north and south pins spread over the whole edge,
0.5 um deep (``doc/floorplan.rst``), for the top's detailed routing. Its
first whole run failed one item of ``electrical``::

  fail slew/func/SS: 1 pins over; worst _16369_/A 0.3305 ns (at most 0.32)

The ECO's ``repair_design`` had reported that pin repaired: it judges slew
on its own wire estimates (EST-0027), not on the extracted SPEF. The ECO
now checks every pin again on the extracted parasitics against 90% of the
limit and gives the driver of each pin over it the next larger drive of its
family and Vt (``flow/eco.tcl``, ``upsize_slew_drivers``): six output flops
of ``u_partials`` went from SDFHx1 to SDFHx2 and one inverter from x1 to x2,
and 67 nets were routed again with no router violation. The lane's ECO
hold margin was raised from 0 to 6 ps for flat timing; the flow's hold on
the extracted parasitics was already 21.8 ps, so no hold buffer was added.

The whole run with ``--record`` gave::

  SIGNOFF PASS frx_lane: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third build
     - This build
   * - setup slack (worst mode and corner)
     - +1.5 ps
     - +4.0 ps, ``lane_crc[7]`` against its output budget, func, SS
   * - hold slack (worst mode and corner)
     - +5.7 ps
     - +0.7 ps, the control crossing's acknowledge into its synchronizer,
       scan shift, FF
   * - worst slew (SS)
     - under 320 ps
     - 286.8 ps
   * - mean arrival clk_lane, clk_flit, clk_ring (SS); port skew clk_lane
     - 151, 127, 123 ps; 22 ps
     - 151, 123, 125 ps; 9 ps
   * - power, IR drop (VDD)
     - 5.00 mW, 0.43%
     - 5.01 mW, 0.29%
   * - cell area, wire length
     - 2,064 um2, 81,085 um
     - 2,064 um2, 80,617 um
   * - mutants caught, all and control; coverage
     - 96.7%, 95%; 100/100
     - 96.7%, 95%; 100/100

The worst hold is a path that the functional mode does not time: in scan
shift the crossing's two clocks are timed as one, and the counter
crossing's acknowledge flop reaches the D pin of its synchronizer's first
stage (``u_registers.u_counter_crossing``). The ECO repairs hold in the functional mode with the scan enable
free, so it does not see this path; 0.7 ps is all the margin it has for the
top's flat timing.

Own checks on the routed lane
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, ``scripts/scan_shift.sh --self-test build/lane/final.v``
     - PASS, 2 chains of 1,119 flip-flops, each inverting; the broken chain
       and the stuck enable of ``tests/cases`` failed as they should
   * - SLVT share, ``scripts/slvt_share.py`` on sign-off's final netlist
     - 0.0% of 12,525 cells (9,072 LVT, 3,453 RVT)
   * - utilization, ``scripts/utilization_check.tcl`` on ``build/lane/final.odb``
     - 56.0% (target 54%)

These three were run on the second build. On the fourth build they read:
scan shift PASS, 2 chains of 1,119 flip-flops (3 and 0 lockup latches),
both bad cases failing as they should; SLVT 0.0% of 13,431 cells (9,097
LVT, 4,334 RVT); utilization 58.6% on ``build/lane/final.odb``, over the
window of 44 to 57% (a listed miss, ``lane_utilization_pct``). Flat timing, skew and insertion across the hierarchy, and crossing
arrivals per lane instance, need the routed top.

Rebuild of the fourth build
---------------------------

The ECO script changed after the fourth build for the top's sessions: it
sourced the platform's wire values for new nets, buffered drivers that
cannot be sized, and legalized with every unchanged cell locked. Built
again from the committed flow, the lane then came out different from the
signed-off one, and its whole run failed in two checks:

.. list-table::
   :header-rows: 1

   * - Lane ECO
     - Output setup at SS
     - Slew at SS
   * - with unsizable-driver buffers, locked legalization and wire values
     - -72.3 ps, ``lane_crc[53]``, 7 endpoints
     - 8 pins over, worst 354 ps
   * - locked legalization and wire values
     - -82.1 ps, ``lane_crc[37]``, 7 endpoints
     - 5 pins over, worst 392 ps (``wire1963``)
   * - as in the fourth build
     - +4.0 ps
     - none over

Under the platform's wire values, ``repair_design`` buffered the
``lane_crc`` output wires, and the resized output flops, held among locked
neighbours, moved away from their ports. The lane's ECO now runs as in the
fourth build, and the wire values and the locking apply to the top alone
(``ECO_TOP``). Routed at 8 threads and repaired at 6, as the settings now
pin, the rebuild gave a ``final.odb`` whose SHA-256 (``8a49c167...``)
equals the input that the fourth build's sign-off run recorded, so that
run stands for the lane that ``make`` builds. The rebuilt routing at 10
threads gave the same database as at 8.
The whole run, repeated on the rebuilt lane with ``--record``, read
SIGNOFF PASS with 26 checks and left the lane's rows of
``runs/signoff.csv`` unchanged.

Fixed outline: fifth build
--------------------------

The lane was built again at the outline fixed in the locked limits,
24.0 x 167.4 um (core 22.896 x 166.32 um), with each output's load taken from
the top's routed nets (``constraints/frx_lane.loads.sdc``, generated by
``scripts/lane_output_loads.tcl`` from the fourth pass's routed top, the
wire scaled by 1.11 for the wider outline and every load at least 5 fF).
The largest loads are the ring outputs of lane 3 (74.6 fF, the hop across
the centre column to lane 4) and the data outputs of the outer lanes (about
15 fF).

The first build at this outline (``build/lane_v5a``) failed its whole run
on four counts:

.. code-block:: text

   fail slew/func/SS: 36 pins over; worst clone987/A 0.5267 ns (at most 0.32)
   fail hold/scan_shift/FF: -0.005067 ns (at least 0), u_registers.u_counter_crossing.acknowledge$_DFF_P_/QN
        to u_registers.u_counter_crossing.u_acknowledge_sync.stage1$_DFF_P_/D
   fail load/func: lane_crc[3]: 4.6 fF (above 0 and at least 5)

The slew pins were the 61 loads of one deskew FIFO write select, which
repair on placement estimates had passed and which routed to 0.60 ns; the
ECO's one step of upsizing cannot mend a wire. Repair now puts repeaters on
every wire over 60 um (``LANE_MAX_WIRE_UM``), at placement and after the
clock tree. The hold miss is a handshake synchronizer's input, a path that
only scan shift times, where clk_ring and clk_lane are one clock; a second
ECO session now repairs hold with the scan_shift constraints (-6.09 to
+6.61 ps on the ECO's estimates). With the repeaters, global routing
stopped inside the repair with ``GRT-0228`` (an edge usage of 65535) when
a buffer was removed, so the route stage's setup repair keeps the earlier
buffers (``-skip_buffer_removal``). Loads under 5 fF are raised to 5 fF.
The gatesim failure of that run came from RTL read while it was being
changed and is not counted.

The rebuilt lane (``make lane``, commit ``b770ed6``) reads SIGNOFF PASS with
27 checks, the die-area goal among them, and its figures are recorded in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth build
     - Fifth build
   * - Die
     - 21.6 x 172.8 um
     - 24.0 x 167.4 um (4,017.6 um2, goal 3,935 to 4,100)
   * - Utilization (``scripts/utilization_check.tcl``)
     - 58.6%
     - 53.7%
   * - Setup, SS
     - +4.0 ps
     - +16.2 ps
   * - Hold, worst (scan shift, FF)
     - +0.7 ps
     - +6.2 ps
   * - Slew pins over the limit
     - 0
     - 0
   * - Static IR drop
     - 0.29%
     - 0.46%
   * - Clock latency and skew, SS
     - 151 ps, 22 ps
     - 154 ps, 21 ps
   * - Power at the workload
     - 4.97 mW
     - 5.02 mW
   * - Mutants caught
     - 
     - 96.7% (survivors 28 and 102, listed)

The two surviving mutants are ``frx_deskew_fifo.sv`` line 90
(``flush_wrap`` inverted) and ``frx_lane_registers.sv`` line 164
(``!control_busy`` inverted in ``control_pending``); no bench test yet
tells them from the design, and they stand in ``signoff/pending``.

Sixth build: control writes across a reset, hold margin on the ring crossings
------------------------------------------------------------------------------

The sixth build (``make lane-views``, eight threads, the RTL of commit
``24d7c08`` and the constraints committed with this record) carries two
changes.

- ``LANE_CONTROL`` now crosses by ``frx_control_crossing``, which sends a
  write again after a lane reset that met its crossing (Resets, section
  rst_lane_n, in the specification; ``tb/README.rst``, Reset cases).
- In scan shift, the crossings between clk_ring and clk_lane keep 60 ps
  more hold margin (``constraints/frx_lane.scan_shift.sdc``). The top drives
  the lane's clk_ring and clk_lane pins from trees of their own. In flat
  timing of the top's eighth pass, the lane's ``LANE_CONTROL`` crossing
  missed hold in shift by 35.3 ps at FF, although the lane alone met it.

The hold margin moved the lane's own slack on those crossings as follows,
read in sta on each build's final database and extraction with the
scan_shift constraints, with the 60 ps added back to the slack:

.. list-table::
   :header-rows: 1

   * - Worst hold slack in scan shift
     - Fifth build
     - Sixth build
   * - clk_ring to clk_lane, FF
     - +6.2 ps
     - +70.7 ps
   * - clk_lane to clk_ring, FF
     - +46.3 ps
     - +86.3 ps
   * - clk_ring to clk_lane, SS
     - +49.2 ps
     - +193.0 ps
   * - clk_lane to clk_ring, SS
     - +89.2 ps
     - +157.0 ps

The whole sign-off run (``build/signoff/frx_lane_v6``) reads::

  SIGNOFF PASS frx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth build
     - Sixth build
   * - Cells at synthesis
     - 11,245
     - 11,306
   * - Utilization (``scripts/utilization_check.tcl``)
     - 53.7%
     - 54.1%
   * - Setup, SS
     - +16.2 ps
     - +19.0 ps
   * - Hold, worst (scan shift, FF)
     - +6.2 ps
     - +10.7 ps (the counter crossing's acknowledge synchronizer)
   * - Slew pins over the limit
     - 0
     - 0
   * - Static IR drop
     - 0.46%
     - 0.82% (VDD at a clk_lane tree buffer), 0.65% (VSS)
   * - Clock latency and skew, SS
     - 154 ps, 21 ps
     - 158 ps, 30 ps
   * - Power at the workload
     - 5.02 mW
     - 5.05 mW
   * - Mutants caught
     - 96.7% drawn, 95% control
     - 93.3% drawn (survivors 14 and 24), 100% control

Both survivors are in ``frx_control_crossing``. Mutant 24 takes the guard
out of the condition that holds a write, so only a reset seen while the
write crosses keeps it. The lane's bench list lacked the ``control_reset``
run, which the top's had, so no run swept a reset across a
``LANE_CONTROL`` write. The run is now in both lists, and with mutant 24
applied by hand (``tests/cases/bench_control_guard_reapply.patch``) it
fails::

  ERROR at 20500.896 ns: lane 1, rst_lane_n 30.0 ns after the write was taken: the write was not applied after the release, though the node would still have refused a second write

Mutant 14 inverts the register that follows the crossing's busy signal, so
the node frees one ring cycle later. As with mutant 107 of earlier draws,
the specification gives no number of ring cycles for which a crossing stays
busy, so no test at the ports tells it apart. The run that repeats the
sign-off with the lane's new bench list is recorded in ``runs/mutants.rst``.
The IR drop rose with the denser clock tree and the hold cells of the
crossings, and stays under the lane's 1.5% share.

Seventh build: the top's clk_flit offset in the lane's constraints
-------------------------------------------------------------------

Flat timing of the top's ninth pass with the sixth build missed setup by
30.0 ps at SS inside lanes 1 and 2, on the deskew FIFO's paths from
``read_pair`` (clk_flit) to ``entry_data`` (clk_lane), which the lane alone
met with about 20 ps to spare. The top balances the middle of each lane
pin's sinks with the lane's own tree counted, and the lane's clk_flit tree
is shorter than its clk_lane tree (101.8 against 139.0 ps at SS, the means
of the rising tree paths in the sixth build's SS view), so the top delivered
each lane's clk_flit pin 20 to 38 ps after its clk_lane pin at SS (read on
the ninth pass's final database with sign-off's SS parasitics), while the
lane was timed with the two pins at one arrival.

The lane's constraints now carry that offset: paths from clk_flit to
clk_lane keep 45 ps more setup margin (75 ps of uncertainty in place of 30),
and paths from clk_lane to clk_flit 45 ps more hold margin (53 ps in place
of 8), in both modes for hold. The lane was built again (``make
lane-views``, eight threads) from placement. The ECO's first round read
+30.3 ps of setup and +19.2 ps of hold at SS before repair, and the shift
round repaired -71.3 ps of hold at FF to +16.9 ps on estimates.

The whole run with ``--record`` (``build/signoff/frx_lane``) reads::

  SIGNOFF PASS frx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth build
     - Seventh build
   * - Utilization (``scripts/utilization_check.tcl``)
     - 54.1%
     - 55.1% (window 52 to 56)
   * - Setup, SS
     - +19.0 ps
     - +25.3 ps (an output port; +27.5 ps inside, into the FIFO)
   * - Hold, worst
     - +10.7 ps
     - +11.7 ps
   * - Slew pins over the limit
     - 0
     - 0 (worst 298.6 ps at SS)
   * - Static IR drop
     - 0.82%, 0.65%
     - 0.36% (VDD), 0.63% (VSS, at a clk_flit leaf buffer)
   * - Power at the workload
     - 5.05 mW
     - 5.05 mW
   * - Mutants caught
     - 93.3% drawn, 100% control
     - 96.7% drawn (survivor 14), 100% control

The record run rewrote the lane's rows of ``runs/signoff.csv``. The views of
this build (``build/lane/views``) are the ones that the top's tenth pass is
built on.

Eighth build: the scan enable timed in scan shift
-------------------------------------------------

Flat timing of the top's tenth pass read a shift-mode hold slack of
-22.5 ps at FF (-16.7 ps at SS) from the top's ``scan_en`` port to lane 0's
``u_registers.os_dropped_count[15]`` SE pin. The lane held ``scan_en`` at a
case value in both its modes, and every flow stage frees it with no hold
check, so neither the lane's repair nor its timing views had a path from
that pin to its flip-flops' SE pins, and the top's ECO, which reads the
views, could not see the miss. With the seventh build's routed database and
``scan_en`` given a minimum input delay of 0, the lane alone read -6.1 ps at
FF at the same pin.

The lane's scan-shift constraints now time ``scan_en`` as an input: a
maximum delay of 4,000 ps and a minimum of -30 ps against the mean arrival
of the lane's clk_lane registers, for the top's scan enable reaching the
lane's pin before that mean. The lane's scan-shift ECO round takes the scan
enable from those constraints (``ECO_SCAN_ENABLE=sdc``); the other stages
still free it without a hold check. The lane was built again from its
routed database (``make lane-views``, eight threads): the functional round
had nothing to repair, as before, and the shift round found 177 endpoints
under its hold margin (55 on the seventh build) and placed 60 hold buffers
(58). On sign-off's FF parasitics the worst hold from ``scan_en`` is now
+33.2 ps in scan shift, at the same SE pin (read by a probe on the final
database with the scan-shift constraints).

The whole run with ``--record`` (``build/signoff/frx_lane``) reads::

  SIGNOFF PASS frx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh build
     - Eighth build
   * - Setup, SS
     - +25.3 ps
     - +25.3 ps
   * - Hold, worst
     - +11.7 ps
     - +11.5 ps (scan shift, FF)
   * - Timed endpoints
     - 9,498
     - 11,740 (the SE pins now timed in scan shift)
   * - Static IR drop
     - 0.63%
     - 0.63%
   * - Power at the workload
     - 5.05 mW
     - 5.05 mW
   * - Mutants caught
     - 96.7% drawn (survivor 14), 100% control
     - 96.7% drawn (survivor 14 again), 100% control

The record run rewrote the lane's rows of ``runs/signoff.csv``. The views of
this build are the ones that the top's eleventh pass is built on.


Ninth build: the deskew FIFO's restart at the next marker
---------------------------------------------------------

The RTL of the receive-path mends changes the lane in four places: the deskew
FIFO's reader moves to the next marker when it samples ``deskew_start`` away
from one, the ring node follows its framing through reset, the control
crossing serves a write only after the ring side has run out of reset, and
the counter copy runs on through ``rst_ring`` (``doc/microarchitecture.rst``,
Lane). The synthesis script now folds the inverters that QN flip-flops leave
on registers kept inverted, which also changed the lane's mapping (11,974 to
11,847 cells at synthesis with the RTL of the mends).

The first build with the marker search written as combinational logic into
the read multiplexer missed setup by 466.9 ps at placement, from
``deskew_start`` and the write pointer into ``read_data``::

  u_deskew_fifo.read_data[54]$_DFF_P_/D  1886.89 2353.81 -466.92 (VIOLATED)

Two changes followed, each read at placement. The search is registered at
the clk_lane edge between clk_flit edges, with a one-hot read select
(-12.7 ps), and the select is prepared for both values of ``deskew_start``,
which chooses last, with its budget into the lane at 250 ps in place of the
400 ps it shared with the resets (-4.5 ps at placement, -3.2 ps after the
clock tree, +4.8 ps before the ECO). The top drives ``deskew_start`` from a
register at the lane's site on the gate of the lane's clk_lane pin.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``build/signoff/frx_lane``)
     - Eighth build
     - Ninth build
   * - Setup, SS
     - +25.3 ps
     - +12.3 ps
   * - Hold, worst
     - +11.5 ps (scan shift, FF)
     - +5.0 ps (scan shift, FF); +6.3 ps in func at FF
   * - Timed endpoints
     - 11,740
     - 11,868
   * - Cells at synthesis (sign-off's count)
     - 11,306
     - 10,974
   * - Mutants caught, drawn and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (with the lane unit bench)
   * - Static IR drop
     - 0.63%
     - 0.44%
   * - Power at the workload
     - 5.05 mW
     - 5.01 mW
   * - Utilization (``scripts/utilization_check.tcl``)
     - 55.1%
     - 55.7%

The first whole run of this build (``taskset -c 8-14``, seven jobs) failed
two checks. Crossings listed the control crossing's new toggle synchronizer
as unlisted; it now has its ``[[crossing]]`` entry. Mutants caught 24 of 30
drawn (80%, at least 85% needed) and 15 of 20 in control logic: the draw
now holds expressions of the marker search, which the top-level bench
reaches only with readers a whole number of flits short of their marker.
The top-level bench gained lost-SKP trials at every marker position, and
the lane's configuration gained the top's runs from random register state
and a unit bench of the lane (``tb/frx_lane_tb.sv``, an ``[[extra_bench]]``)
that starts the reader 1 to 10 pairs short of a marker at every position,
with no marker ahead and after an overflow (``tb/README.rst``).

The whole run with ``--record`` after those changes (six jobs) reads::

  SIGNOFF PASS frx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Mutants now catch 29 of 30 drawn and 20 of 20 in control logic. The survivor
is the control crossing's ``crossing_busy_last`` inverted, which frees the
node one ring cycle later, a busy time that the specification does not
state. At a release only the design's own bench counts, and the top-level
bench alone catches 25 of 30. Coverage reads 100% of lines and branches,
the bench's simulation 23.3 s, decision latency 26 ns (28 ns worst) and
throughput 64 GB/s. The views of this build are the ones that the top's
twelfth pass is built on.

Tenth build: signed off
-----------------------

The tenth build carries the deskew mend of the specification's Deskew
section in its FIFO: a lane whose reader waits at a marker when its next SKP
empties the overflowed FIFO keeps that marker's pair (RTL of commit
``98b7c0a``). It was built with ``make lane`` (four threads, routing at
eight and ECO at six). Placement and the clock tree read about the ninth
build's figures (``build/lane/*.log``, SS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ninth build
     - Tenth build
   * - Placement, setup and hold
     - -4.45 ps, +39.69 ps
     - -4.93 ps, +40.96 ps
   * - Clock tree, setup and hold
     - -3.16 ps, +2.32 ps
     - -5.03 ps, +5.85 ps
   * - ECO, before repair
     - +4.79 ps, +5.18 ps
     - -2.19 ps, +6.31 ps

The first whole run (``taskset -c 4-14``, eleven jobs) failed three checks::

  fail setup/func/SS: -0.051797 ns (at least 0), rst_lane to
       u_registers.u_counter_crossing.held_data[27]$_DFFE_PP_/D; 45 of 4539 endpoints miss
  error run: run lane=0,seed=1 of frx_lane_tb does not pass: ... Deskew: a start after an
       overflowed lane's next SKP delivers that SKP's marker pair, with the words before it emptied

The setup miss came from the ECO's scan-shift round, which times only scan
shift. It had placed an HB4xp67 on ``rst_lane``'s port net to gain 3 ps of
hold at one synchroniser first stage (``u_status_sync.stage1[3]``, +2.8 ps
at FF without it, against the ECO's 6 ps margin), and that cell delayed
every reset path. Keeping only the port nets free moved the cell to the net
after the port's buffer, and setup fell to -211 ps. The round now marks the
2,029 nets from the functional inputs to the first flip-flops dont_touch
for the resizer, then gives each endpoint still under the margin a delay
cell at its pin, within the pin's func setup slack at SS
(``flow/top_setup_slacks.tcl`` lists them first). On this build that is one
cell. Sign-off then read -1.3 ps on two FIFO write paths from the read
pointer (-2.2 ps on the flow's extraction), so the func round now also
repairs setup (``LANE_ECO_SETUP``): +9.2 ps on the flow's extraction after
10 nets.

The unit bench failed because it still modelled the old flush. Its model and
its overflow case were changed to the new rule, with a case for each path
(a reader held at a marker, and a reader streaming through the overflowed
data), both checked at the lane's pins (``tb/README.rst``).

The whole run with ``--record`` (``taskset -c 10-14``, five jobs, beside the
top's placement) reads::

  SIGNOFF PASS frx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``build/signoff/frx_lane``)
     - Ninth build
     - Tenth build
   * - Setup, SS
     - +12.3 ps
     - +5.6 ps
   * - Hold, worst
     - +5.0 ps (scan shift, FF)
     - +7.2 ps
   * - Timed endpoints
     - 11,868
     - 11,870
   * - Cells at synthesis (sign-off's count)
     - 10,974
     - 11,000
   * - Mutants caught, drawn and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - The same, by the design's own bench
     - 26 of 30, 19 of 20
     - 25 of 30 (83.3%), 19 of 20 (95.0%)
   * - Static IR drop
     - 0.44%
     - 0.37%
   * - Power at the workload
     - 5.01 mW
     - 5.02 mW

The mutant check passes, but at a release only the design's own bench
counts, and its 83.3% of the drawn mutants is under the 85% that the check
asks. Of the five that it misses, survivor 19 is the control crossing's
``crossing_busy_last`` inverted, as before. Three are in the marker search
(15, 22 and 28), and two in the flush: 10 (the keep-or-flush condition
inverted for ``flush_wrap`` alone) and 108 (``flush_toggle`` stuck at 0, so
a streaming reader is never moved). The unit bench catches those four and
two. At the top's ports a missed flush of a streaming reader only changes
halves of flits that fail anyway, because the reader reaches the new marker
at the next start (``tb/README.rst``, survivors). Gatesim passed all 24 runs
on both netlists, and coverage reads 100% of lines and branches. The
utilization script was not run on this build.

Eleventh build: signed off
--------------------------

The eleventh build adds the lost-SKP flag of the specification's Deskew
section: ``frx_lane_input`` marks a complete ordered set other than SKP and
pulses ``lane_skp_lost`` from a register when the next valid word is a data
word (RTL of commit ``69f9bb2``). The port's pin sits beside
``lane_skp_seen`` on the east edge, with that port's output budget and load.
It was built from an empty build folder with ``make lane THREADS=4`` (four
threads, routing at eight and ECO at six) and the flow of the tenth build
(``build/lane/*.log``, SS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Tenth build
     - Eleventh build
   * - Placement, setup and hold
     - -4.93 ps, +40.96 ps
     - -11.77 ps, +39.75 ps (a descrambler path into a FIFO entry)
   * - Clock tree, setup and hold
     - -5.03 ps, +5.85 ps
     - -5.23 ps, +3.67 ps
   * - ECO, before repair
     - -2.19 ps, +6.31 ps
     - +13.22 ps, +2.36 ps
   * - Detailed routing
     - no violation
     - no violation

The whole run with ``--record`` (``taskset -c 4-11``, eight jobs, beside the
top's clock stage, in a clean worktree of commit ``69f9bb2`` with the
benches of that commit) reads::

  SIGNOFF PASS frx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``build/signoff/frx_lane``)
     - Tenth build
     - Eleventh build
   * - Setup, SS
     - +5.6 ps
     - +13.6 ps
   * - Hold, worst
     - +7.2 ps
     - +6.3 ps
   * - Timed endpoints
     - 11,870
     - 11,880
   * - Cells at synthesis (sign-off's count)
     - 11,000
     - 10,990
   * - Mutants caught, drawn and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - The same, by the design's own bench
     - 25 of 30 (83.3%), 19 of 20 (95.0%)
     - 25 of 30 (83.3%), 19 of 20 (95.0%)
   * - Static IR drop
     - 0.37%
     - 0.44% (VSS; VDD 0.35%)
   * - Power at the workload
     - 5.02 mW
     - 5.01 mW

The draw differs from the tenth build's because the RTL changed. Survivor 19
is ``crossing_busy_last`` inverted again, and the unit bench alone catches
10, 15, 22 and 28 (the flush condition and the marker search), so at a
release the design's own bench stays under the 85% asked. Mutant 29
(``os_other`` stuck at 1, the new flag's mark) is caught by the top's
``workload`` run. The benches of this run predate the cases written for the
lost-SKP flag (``tb/README.rst``); the bench, coverage and mutant checks of
both levels run again in CI on the commit that adds them. Gatesim passed all
24 runs, and coverage reads 100% of lines and branches. DRC ran 258 rules
on 36 of the die's 51 windows with no marker outside the 12 rules that
stock blocks break too (9,238 markers there).

The project's own checks on ``build/lane/final.odb`` and its netlist::

  lane_utilization_pct 55.9  target 54, window 52 to 56  ok
  scan_shift: chain 0: 1135 flip-flops, inverted, 64 bits checked, 0 wrong
  scan_shift: chain 1: 1135 flip-flops, inverted, 64 bits checked, 0 wrong
  scan_shift: PASS (every chain shifts, broken chains caught)

The shift simulation ran with its self-test, whose broken chain and broken
scan enable both failed as they must.

The eleventh build was made again from an empty build folder on a new
machine, with ``make lane THREADS=4 CPUS=0-11`` on commit ``aa38c62`` (the
same RTL and flow), and its stages read the figures of the table above. The
whole run without ``--record`` (``taskset -c 5-12``, eight jobs,
``build/signoff/lane_s21``), with the benches that hold the lost-SKP cases,
reads::

  SIGNOFF PASS frx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +13.6 ps at SS, hold +6.3 ps at FF, 11,880 timed endpoints,
10,990 cells, static IR drop 0.44% and 5.01 mW, as in the recorded run. The
record check compares the figures with ``runs/signoff.csv`` and passes. The
mutant draw is the same: 29 of 30 and 20 of 20, and 25 of 30 (83.3%) and
19 of 20 (95.0%) by the design's own bench, so the new cases catch none of
the survivors.

The build made from an empty folder on commit ``0ae3028`` (the same RTL and
flow) was run whole again without ``--record`` (``taskset -c 12-14``, three
jobs, ``build/signoff/frx_lane``), beside the top's ECO, and reads::

  SIGNOFF PASS frx_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the recorded figures (setup +13.6 ps, hold +6.3 ps, 10,990 cells,
80,232 um of wire, 5.01 mW) and the same mutant draw. The top's fifteenth
pass and its own checks use this run.
