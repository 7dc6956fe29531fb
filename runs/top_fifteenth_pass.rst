Top, fifteenth pass
===================

The fifteenth pass builds the top from the RTL of commit ``69f9bb2`` on the
lane's eleventh build (``runs/lane_signoff.rst``). The lane now pulses
``lane_skp_lost`` when an ordered set other than SKP is followed directly by
a data word, and the deskew control takes that pulse as the lane's silent
part in the round. The control no longer keeps arrival offsets, a base or a
late mask, so it shrinks from 947 cells to 430. The flow is that of the
fourteenth pass (``runs/top_fourteenth_pass.rst``), and the pass was built
from an empty build folder with ``make top-final THREADS=4``, beside the
lane's whole sign-off run and the bench work.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage (``build/top/*.log``, SS)
     - Fourteenth pass
     - Fifteenth pass
   * - Synthesis
     - 48,628 cells, 8,360.7 um2; the deskew control 947 cells
     - 48,200 cells, 8,302.8 um2; the deskew control 430 cells
   * - Placement
     - 54,237 um2; setup -1.6 ps on ideal clocks, at scan enables; hold
       +38.8 ps
     - 54,193 um2; setup -4.35 ps on ideal clocks at
       ``u_deskew_control.deskew_timeouts[15]`` (the only endpoint under
       0 ps, the carry of the ``DESKEW_TIMEOUTS`` counter); hold +37.4 ps

The worst clk_dec endpoint is a scan enable at ``u_acknak_port.naks_sent[9]``
(+8.1 ps), and the worst clk_flit endpoint a scan enable at the flit
assembly's boundary (+24.7 ps). Chain 0 now ends on
``u_top_registers.u_renak_control.written[15]``, and the crossing listing
names it.

Clock tree
----------

The clock stage moved 230 leaf buffers to the middle of their sinks (197 on
the fourteenth pass) and read setup 0.0 ps at SS and hold -43.1 ps at SS.
The hold session read -53.1 ps at FF, worst at the west stack's SRAM write
data (``u_hold_buffer.u_west_channel.g_sram[0].u_sram.u_macro/wd_in[44]``),
and placed 7,426 hold buffers (7,466 on the fourteenth pass) for +10.0 ps,
with 55,560 um2.

The pass was made again from an empty build folder on a new machine, on
the lane's eleventh build made again there (``runs/lane_signoff.rst``),
with ``make top-final THREADS=4 CPUS=0-14`` on commit ``aa38c62`` (the same
RTL and flow). Synthesis, placement and the clock stage read the figures
above.

Global route
------------

Global routing left 28 overflowed edges after its extra iterations (17 on
the fourteenth pass): 14 on M4, 13 on M6 and one on M7, at most two tracks
over on an edge, with 1,250,406 um of guides. The route stage's slew and
capacitance repair took 525, 130 and 5 pins in three rounds (425, 35 and 18
on the fourteenth pass) and left 8, with setup -9.5 ps and hold -4.2 ps on
global-route parasitics (-7.2 and -7.8 ps on the fourteenth pass).

A timing probe on the global route's database and its parasitics
(``global_route_repair.spef``, written before the last repair round, so 38
of its nets name pins that the round moved; the func constraints with the
scan enable held by case analysis) reads setup at SS of 0.0 ps at a lockup
latch that borrows, +1.4 ps at ``u_deskew_control.deskew_timeouts[15]`` and
+1.7 ps at lane 1's start copy. It reads hold at SS down to -3.4 ps at
``u_hold_buffer.correction_byte[20]`` and to -1.6 ps at the west SRAM
channel's ``write_data_n``, and at FF down to -27.0 ps at the flit
assembly's boundary registers' SI pins, -19.6 ps at the hold buffer's
capture registers, -19.1 ps at the slot table's entry registers and
-11.3 ps at the west stack's first SRAM write data. The ECO's FF rounds
repair hold on the routed and extracted database.

Routing
-------

Detailed routing (14 threads, on 15 cores) ended with 0 violations and
1,102,868 um of wire in 40 minutes (peak 32.5 GB), after 12 passes
(23,415, 4,255, 2,905, 141, 33, 30, 18, 18, 1, 1, 1, 0 violations). The
global route's 28 overflowed edges left no violation.

The ECO's first extraction of the routed database reads at SS::

  eco: before setup -9.60 ps, hold -5.96 ps
  eco: setup at u_deskew_control.g_lane[1].start_copy$_SDFF_PP0_/D -9.6 ps left, since its launch slack is 217.2 ps and its hold 65.2 ps
  eco: setup at u_deskew_control.deskew_timeouts[15]$_SDFFE_PP0P_/D 3.9 ps: 1 clock pads (launch slack 784.5 ps, hold 80.8 ps)

Lane 1's start copy, at the lane's site, would have taken two clock pads of
about 17 ps for 10 ps of setup slack, which its hold slack of 65.2 ps does
not allow (twice the delay and 10 ps more), so the first ECO round left it.
The round was stopped in its detailed routing, and the ``:clock`` round now
gives a register as many pads as its launch and hold slacks allow, if those
meet setup (``flow/top_eco_clock.tcl``): one pad here.

ECO
---

The ECO runs five rounds on the routed database, each on the extraction of
the round before (``build/top/eco_*.log``). The second build ran all five
rounds and the session that routes the nets left without wires, and then
fill, extraction and GDS: ``make top-final`` ended without error and wrote
``build/top/final.gds``. That build folder was lost with its machine, so
its logs are gone. The third build (below) read the same figures in every
round that it reached.

.. list-table::
   :header-rows: 1

   * - Round
     - Fifteenth pass
   * - func_SS:clock
     - setup -9.6 ps, hold -6.0 ps before; 45 clk_ring pads at the lanes'
       pins (4 to 8 a lane), the top's ring registers padded in 24 of 25
       groups, one pad taken out ahead of each of two region gates, one
       clock pad for setup at lane 1's start copy and one at
       ``deskew_timeouts[15]`` (+3.9 ps), 26 hold buffers; two detailed
       routing sessions (the SE pin of ``u_decision.missing[14]`` without
       an access point, then 0 violations)
   * - func_FF
     - hold -26.2 ps before; 750 hold buffers in two rounds, 26 of them
       over 10 um from their pins (farthest 24.5 um); 1,484 nets routed
       again, to 0 violations
   * - scan_shift_FF
     - hold -30.4 ps before; 229 hold buffers, none over 10 um from its
       pin; 457 nets routed again, to 0 violations
   * - func_SS
     - nothing to repair (setup 0.0 ps at a borrowing lockup latch, hold
       +12.5 ps)
   * - func_FF
     - hold +8.7 ps before, under the 10 ps margin; 2 hold buffers; then 7
       pad nets left without wires routed

The ECO placed 1,007 delay cells in all (647 on the eleventh pass).

With the SS and FF corners loaded in one session, the final stage's own report
(``flow/finish.tcl``) of the second build read hold misses of -120.3 ps at
SS and -194.0 ps at FF at registers of the divided clocks, and setup
+4.2 ps at FF. That is the mixing of the corners' latencies on a divided
clock that sign-off, one corner at a time, does not have, and it was not
probed further.

A whole sign-off run on the second build's GDS (``signoff run
signoff/chasm_frx.toml -j 14 --record``) did not finish, so it gave no
verdict and recorded no figures. Before it stopped, lock, size, placement,
structure, grid, design, crossings (12 of 12 items), bench (16 of 16),
coverage, macros, parasitics, corners and slack (36 of 36, setup and hold
in both modes at every corner) had passed, and electrical had 4 of its 13
items open. The checks that take longest at the top, DRC, LVS, gatesim,
mutants, power, routing and IR drop among them, had not ended.

Third build
-----------

The pass was made a third time from an empty build folder on another new
machine, with ``make lane THREADS=4 CPUS=0-11`` and ``make top-final
THREADS=4 CPUS=0-14`` on commit ``618cb8a`` (the same RTL and flow as the
second build). The lane's stages and its whole run without ``--record``
(``build/signoff/frx_lane``) read the eleventh build's figures again
(``runs/lane_signoff.rst``), and the top's synthesis, placement, clock
stage, global route and detailed route read the figures above, to the
violation count of each routing pass. On this machine detailed routing
took 67 minutes (40 on the second build's), and each of the ECO's routing
sessions 28 to 45 minutes, because the router's first two iterations cover
the whole die however few nets changed.

In the third build the first four rounds read the table's figures
(``eco_1`` to ``eco_4`` kept with their keys), and the last func_FF round
read hold +8.7 ps before its repair and placed its 2 hold buffers. The
build was stopped in that round's detailed routing, so it has no fill, GDS
or whole run.

Equivalence and record
----------------------

A fourth build from an empty folder (``make lane THREADS=4 CPUS=0-11``,
``make top-final THREADS=4 CPUS=0-14`` on commit ``0ae3028``) read the
lane's figures, the top's 48,200 cells at synthesis, setup -4.35 ps at
placement and 1,102,868 um of wire with 0 violations after detailed
routing again. It was stopped in the ECO's second round and resumed from
its first round's database in a later session (below).

``signoff run --only size --record`` on its synthesis wrote the top's
``synth_cells`` of 48,200 into ``runs/signoff.csv`` (50,951 from the
eleventh pass). The other top figures there are still the eleventh pass's,
so a run on this pass reads its wire length and its excepted endpoints
against those, and both items are listed in ``signoff/pending``. On the
routed database, ``signoff run --only exceptions`` reads::

  figures: exceptions=11 excepted_endpoints=1654 max_delays_ns=1

against 1,650 recorded, with every exception's reason and paths passing.

``signoff run --only equiv`` on a configuration that names the placed
database (the chains are stitched at placement) reads::

  FAIL  equiv        5 of 6 items passed, 83 s
        pass outputs: 1062 of 1062 outputs proved equal to the synthesised netlist
        pass registers: 15222 of 15222 registers' next states proved equal to the synthesised netlist
        fail macros: 15 of 1912 macro inputs differ from the synthesised netlist: u_lane7/scan_in[0], u_lane7/scan_in[1], u_lane6/scan_in[0], u_lane6/scan_in[1], u_lane5/scan_in[0] and 10 more

The 15 points in ``points.txt`` are the scan_in pins of lanes 1 to 7 and
``u_lane0/scan_in[1]``: the scan stitch drives each from the QN of the top
flip-flop that retimes its chain's port, and only lane 0's first chain,
whose own flops are the ring registers, keeps its port. Naming
``u_lane*/scan_in*`` under ``[[inserted]]`` ports stops the check (``error
run: [[inserted]] ports: u_lane*/scan_in* matches no port of the final
netlist``), so the item is a ``tool:`` row. ``scripts/scan_shift.sh`` on
the same placed netlist with the lane's final netlist traced 24 chains
(1,391 flip-flops in each continued lane chain, 256 of them at the top)
and passed (every chain shifts) in 723 s of simulation.

Fourth build to GDS and its whole run
-------------------------------------

The fourth build was resumed from its first ECO round's database with
``make top-final THREADS=4 CPUS=0-14`` on commit ``8ae7ad5`` (the same RTL
and flow). The four later rounds read the table's figures again (hold
-26.15, -30.38, +12.47 and +8.69 ps before them; 750, 229, 0 and 2 delay
cells), each routed to 0 violations, and the session for the nets left
without wires routed the seven pad nets to 0 violations. Fill, extraction
and GDS followed. Each ECO routing session took 35 to 40 minutes. The
picture at the top of the README is this build's ``final.def``
(``flow/picture.py``, 1500 x 600).

The whole run (``taskset -c 0-11 signoff run signoff/chasm_frx.toml -j 12
--record``, 53 minutes, beside the lane's whole run of the same build in
``runs/lane_signoff.rst``) reads::

  SIGNOFF FAIL chasm_frx (not signed off): 24 passed; failed: rtl, record; open: equiv, ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
  figures: ... synth_cells=48200 ... cell_area_um2=11838 wire_length_um=1.112e+06 power_mw=112.14 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.004696 timed_endpoints=82293 exceptions=11 excepted_endpoints=1654 max_delays_ns=1

.. list-table::
   :header-rows: 1

   * - Check
     - Eleventh pass
     - Fifteenth pass
   * - slack (36 items)
     - setup 0.0 ps at SS at a borrowing lockup latch, hold +9.7 ps at
       FF
     - setup 0.0 ps at SS at a borrowing lockup latch (+74.3 ps at FF),
       hold +4.7 ps at FF in scan shift (``scan_en`` to a flit assembly
       SE pin), +10.0 ps at FF in func, +12.5 ps at SS
   * - electrical
     - 13 slew pins at SS, none at TT, worst 359.4 ps
     - 35 slew pins at SS and 7 at TT, worst 571.9 ps at ``_46799_/A``
       (a 64.6 um net from ``capture_data_n[967]``, an SDFHx1 QN, which
       also carries the scan chain); 15 of the 35 at the ECO's delay
       cells
   * - clocks
     - 56 clock pins over 60 ps at TT, worst 131.2 ps
     - 45 of 15,205, worst 90.1 ps at a slot table entry register
   * - ir
     - VDD 1.548%, VSS 1.658%
     - VDD 1.536%, VSS 1.645% (each lane's current on one node)
   * - equiv
     - passed
     - 15 of 1,912 macro inputs, the lanes' retimed scan inputs
   * - rtl
     - passed
     - the same 15 macro inputs, and 13 of 15,229 registers unmatched
   * - mutants
     - not compared here
     - 29 of 30 (2 proved equivalent), 17 of 20; survivors 28, 90, 92
       and 99
   * - coverage
     - not compared here
     - 100% lines, 98.7% branches
   * - power
     - 112.1 mW
     - 112.1 mW at the workload
   * - DRC, LVS, routing, gatesim, crossings, bench, goals
     - passed
     - passed

The record check failed only on the two pending rows for the wire length
and the excepted endpoints, under which nothing failed once the run wrote
its 16 figures into ``runs/signoff.csv``. Both rows are removed.

The rtl check compares the final netlist with the RTL. Thirteen of its
points are bit 0 of the clock enable copies in ``u_clock_entry``, and the
RTL's ``flit_enable`` has no partner in the netlist. ``flit_enable`` and
``count[0]`` take the same next state (0 in realign, otherwise the inverse
of ``count[0]``), and the synthesis of this pass merged the two flip-flops,
so the copies load ``count[0]``. The eleventh pass, synthesized before the
QN inverter fold in ``flow/synth.tcl``, passed this check, and no later
synthesis had been checked against the RTL until this run. The equiv check,
which compares the final netlist with the synthesized one, proves every
register. The item is listed in ``signoff/pending``; closing it needs the
register taken out of the RTL or kept in synthesis, and a new layout. The
other 15 points are the lanes' scan inputs of the equiv row, listed as a
``tool:`` row under rtl too. A run of ``--only rtl,equiv,record`` with the
new rows reads both checks OPEN (its record item has no figure to compare
in that selection and errs).

Own checks on this run (``make own-checks``, ``make
own-checks-self-test``, ``make scan-shift``, ``make handoff-check``):

.. list-table::
   :header-rows: 1

   * - Check
     - Eleventh pass
     - Fifteenth pass
   * - Flat func setup at SS
     - -7.5 ps (a scan input into lane 6)
     - 0.0 ps at a borrowing lockup latch; +72.6 ps at FF
   * - Flat hold, func and scan_shift
     - +22.8 ps (SS), +3.8 ps (FF)
     - +12.5 ps (SS), +3.1 ps (FF)
   * - Skew at SS (clk_lane, clk_flit, clk_dec, clk_ring)
     - 40.5, 92.5, 79.1, 70.9 ps
     - 69.7, 98.8, 100.0 (missed), 83.7 ps
   * - Insertion at SS (clk_lane, clk_flit, clk_dec)
     - 569.1, 608.6, 604.7 ps
     - 571.5, 607.1, 583.8 ps
   * - Crossing arrivals, SS and FF
     - 51.5 and 49.4 ps at the top, lanes within 31.9 ps
     - 69.9 and 66.5 ps at the top, lanes within 61.2 ps
   * - SRAM clock offset at SS
     - 19.1 ps
     - 25.2 ps
   * - Top utilization
     - 55.2%
     - 55.2% (missed), channels 6.048 um
   * - Static drop at the top's own cells
     - VDD 1.20%, VSS 1.09%
     - VDD 1.09%, VSS 0.88%
   * - SLVT share, decision latency, four-state reset
     - 0%, 26 ns, passed
     - 0%, 26 ns, passed
   * - Shift through every chain (final netlist)
     - passed, chains up to 1,379
     - passed, 24 chains up to 1,391 (911 s of simulation)
   * - Hand-off read-back
     - four forwarded-clock arcs on the model's side only
     - the same four; 4,478 shared arcs within 0.01 ps at SS and FF,
       the lane's 922 too; corners swapped, 4,342 arcs over 10 ps

The clk_dec skew at SS is just over its limit: the earliest clk_dec sink is
``u_decision.flits_accepted[7]`` at 440.8 ps and the latest a slot table
entry register at 540.9 ps. That was not traced further, and it stands in
``signoff/pending`` with the top's utilization. Each own check's self-test
failed on its bad input as it must, and the bench's open runs
(``make bench-open``) are none.
