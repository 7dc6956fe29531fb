Design review
=============

The plan was reviewed twice before its RTL was written, by readers who had
no part in it and saw only the requirements and the plan. Each finding below
was shown on a concrete case. The table gives the fix that the specification
adopted and the test or run that covers it. "Planned" in the last column
means the test or run does not exist yet. Bench runs are those of
``tb/chasm_frx_tb.sv``, which all pass.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's SRAM model ORs each write into the old word and starts as
       X, so the first released flit is half X and a reused slot reads the
       OR of two flits.
     - serious
     - Own behavioural model with the macro's pins (plain write, old data
       during a write, X when disabled), named as the macro's model in both
       sign-off configurations. No row is read before it is written.
     - Bench runs ``sram`` (a flit and its complement in one slot) and
       ``workload`` (over 128 flits, slots reused).
   * - R2
     - Dividers held in reset stop clk_flit and clk_dec, so their
       synchronous resets never act and a stale ``flit_valid`` or
       ``acknak_valid`` is taken after release.
     - serious
     - Dividers keep running in reset and are realigned at release with
       both clocks held low for four clk_lane cycles. Divided resets cover
       two running clk_dec edges. Minimum ``rst_lane_n`` length 16 clk_lane
       cycles.
     - Bench run ``resets``; four-state reset check
       (``scripts/check_reset_x.sh``).
   * - R3
     - The sequence field of a failed flit is used for its NAK, so a flit
       with an error in its DLP is NAKed under a wrong number and never
       replayed.
     - serious
     - No DLP field of a failed flit is used. The receiver's own implied
       number is NAKed at the failed flit's decision; missing numbers are
       NAKed again after ``RENAK_TIMEOUT``.
     - Bench run ``errors`` (error in the DLP); Murphi message model
       (``formal/frx_messages.m``, :doc:`models`).
   * - R4
     - With the buffer full a replay finds no slot, and duplicates from a
       standard replay take two slots.
     - serious
     - Occupancy capped at 124 of 128 slots because at most four flits are
       undecided. Beyond-cap flits and duplicates are discarded, the
       former NAKed later.
     - Bench run ``replay``; Murphi pipeline model
       (``formal/frx_pipeline.m``), which found that the free list at
       ``LIMIT = 124`` runs dry without the allocator's fallback.
   * - R5
     - A deskew loop through clk_flit registers overruns an 8-entry FIFO,
       and a lane with a corrupted SKP holds the others forever.
     - serious
     - Loop at clk_lane with one register each way, at most six cycles.
       Valid depths 16 to 24, and ``DESKEW_DEPTH`` is 24, the one nearest
       the lane's planned size. ``DESKEW_TIMEOUT`` forces a start and
       reports the silent lanes.
     - Bench run ``skew`` at a depth of 24 (skew of 8 ns each way, 26 ns
       overflowing the FIFOs, corrupted SKP).
   * - R6
     - Per-code partials from identical lanes cannot be combined, because
       a byte's code changes with lane and half.
     - serious
     - Lanes send class partials; the top maps class k of lane L in half h
       to code ``(L + 2k + 2h) mod 3`` with locator ``L + 9(16h + i)``.
     - Bench run ``positions``; reference model tests.
   * - R7
     - One correction-CRC engine shared by three codes stalls on flits with
       errors in every code.
     - serious
     - Three engines at clk_dec.
     - Bench run ``workload`` (three corrected codes in every flit of a
       stretch, 64 GB/s held).
   * - R8
     - The top holds about 35,000 cells, not 17,000.
     - serious
     - Top counted from its content. Slot table written through per-entry
       clock gates, stated regions, and scan chains of at most about 1,500
       flip-flops.
     - Synthesis at a depth of 24 gives 11,245 cells in the lane, 6,794 of
       them in ``u_deskew_fifo``, and 48,510 at the top, led by
       ``u_slot_table`` (13,925), ``u_flit_assembly`` (10,409) and
       ``u_flit_check`` (9,295) (``runs/cells.csv``). The scan stitch makes
       lane chains of 1,119 and top chains of at most 1,281 flip-flops.
   * - R9
     - The first outline gives about 40% utilization, and 2.5:1 with 168 um
       SRAM stacks needs at least 178 um of height.
     - serious
     - Outline sized from both levels' synthesis, scan flops counted, with
       the height set by the stacks.
     - ``scripts/utilization_check.tcl`` on the routed and filled lane:
       58.6%, over the 54% target's window (listed as open). The flow's
       measure on the top: 53.3% placed; ``scripts/utilization_check.tcl``
       on the routed and filled top: 55.7% on the fourth pass, over its
       window (listed as open, ``runs/top_route.rst``). The outline is 2.19:1, short of 2.5:1, and is listed as open.
   * - R10
     - Widths did not add up to the outline.
     - minor
     - Widths add up exactly, 2 x 5.376 + 8 x 21.6 + 8 x 6.048 + 158.592 =
       390.528 um (:doc:`floorplan`).
     - ``make floorplan-check`` in CI.
   * - R11
     - The SRAM clock offset doubles from FF to SS, and in scan shift the
       bypass removes the divider delay so write bits need more hold
       buffers.
     - minor
     - Offset stated at SS, at most 60 ps. Each SRAM clock pin driven by a
       buffer of its own, fed beside the leaf buffer of the nearest ungated
       clk_lane register (``flow/cts.tcl``). ``ce_in`` held low in scan
       shift, SRAM inputs excluded from hold in that mode only.
     - Flat timing at FF in both modes ran on the top's whole runs
       (``runs/top_route.rst``); its hold misses are listed as open.
       ``scripts/clock_groups.tcl`` measures the SRAM clock offset: 48.3 ps
       at SS on the fourth pass.
   * - R12
     - A 16-bit control synchronized bit by bit is seen torn, and counting
       in clk_ring loses events.
     - minor
     - Counters count in their datapath domain; multi-bit values cross by a
       four-phase handshake with the bus held stable.
     - Bench run ``ring``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A corrupted flit becomes missing only when a later good flit arrives,
       which misses the 36 ns limit or never happens if the link partner's
       replay buffer is full.
     - serious
     - The failed flit's implied number becomes missing and is NAKed at its
       own decision.
     - Bench run ``errors`` (a failed flit with nothing after it).
   * - S2
     - Realigning the dividers at reset entry gives neighbours on the
       forwarded clocks a 2 ns clk_dec period.
     - serious
     - Both divided clocks come from one counter, so they never need
       realigning while running. The realignment happens at reset release
       and holds both clocks low for four clk_lane cycles, so no rise-to-rise
       interval is shorter than nominal.
     - Bench run ``resets`` (forwarded clock intervals).
   * - S3
     - Every header number is taken as the flit's own, though with the ack
       and NAK replay commands it refers to the other direction.
     - serious
     - The sequence field is the flit's number only with the explicit
       command; otherwise the number is implied from the previous flit.
     - Bench run ``errors``; reference model and Murphi message model.
   * - S4
     - The top's IR-drop run has no load for the eight lanes that its grid
       supplies.
     - serious
     - Each lane's workload power is drawn at its M5 pins in the top's
       analysis, which fails on a lane without load.
     - The top's whole sign-off runs draw each lane's 5.009 mW from the
       lane's own run. The first read VDD 1.71% and VSS 1.54% against
       1.5%; with M7 at 5.4 um the fourth pass reads 1.42% and 1.23%
       (``runs/top_route.rst``).
   * - S5
     - Output data is not timed against the forwarded clocks that its
       receivers use.
     - serious
     - Generated clocks on ``clk_flit_out`` and ``clk_dec_out``; the flit and
       ack/NAK budgets are also checked against them.
     - The top's whole sign-off runs: setup met against both forwarded
       clocks at every corner; output hold at FF on ``acknak_data``
       against ``clk_dec_out`` -24.9 ps on the first and -9.3 ps on the
       fourth pass (listed as open).

Review of the closure change
----------------------------

After the first full pass the plan changed in three places: the outline was
fixed at 432 x 172.8 um with 24.0 x 167.4 um lanes, the cell counts were
corrected, and the divided clocks came to be made by clock gates at the end
of one clk_lane tree, with each divided domain's reset launched in its own
domain. This change was reviewed in the same way. The review recomputed the
outline, the lane core (54.1%), the top's own area (about 52%), the column
widths and the realignment interval, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A gate drives each lane's ``clk_flit`` pin while ``clk_lane`` comes
       straight off the branch. The lane was closed with both pins aligned,
       so a clk_lane to clk_flit path inside it with +5 ps of hold at FF
       reads about -10 ps in all eight instances, and the lane's 50 ps
       crossing figure grows to about 90 ps at SS. Neither level's own run
       sees this, because the lane's timing model keeps only its port arcs.
     - serious
     - Each lane's ``clk_lane`` and ``clk_flit`` pins are driven by two gates
       of the same cell on one branch. Every register of the three clocks
       sits behind a gate, and the clk_lane gates are enabled by a register
       held high, never by a constant.
     - Planned: flat timing at SS and FF in both modes over all eight lane
       instances, crossing arrivals per lane instance at both corners, and
       the arrivals at each lane's two clock pins reported side by side,
       on the top rebuilt with this clock distribution. On the eighth
       pass the flat run read every lane instance within 25.1 to 35.4 ps at
       SS and 26.1 to 32.2 ps at FF (23.8 to 65.7 ps at SS on the seventh
       pass; on the sixth lanes 5 and 6 read 146.7 and 132.0 ps on the scan
       paths that now continue beside their lanes)
       (``runs/crossing_report.rst``); the side-by-side pin report is open.
   * - C2
     - The hold buffer's read crossing, from the SRAM clock (clk_lane) to
       the ``flit_data`` output registers (clk_flit), splits in the trunk,
       because the two stacks and the north port registers hang on
       different branches. With the SRAM pins at 550 ps and the port
       registers at 660 ps at SS it reads 110 ps, although skew and
       insertion delay still pass.
     - serious
     - Every crossing among the three related clocks lies within one
       region, and a register stage is added where its ends would lie
       apart. Each stack's read data is captured by clk_flit registers in
       its own logic channel on its SRAMs' branch, and reaches correction
       and the output registers one clk_flit cycle later, after the
       decision.
     - Planned: the crossing-arrival script at SS and FF listing the read
       and write crossings of each stack, and the bench workload with its
       release order unchanged by the extra stage.
   * - C3
     - The north port-buffer strip cannot run over the SRAM stacks, which
       end about 1.5 um below the north edge of a 172.8 um die.
     - minor
     - The strip covers only the span beside and between the stacks, and
       the flit pins stand over that span.
     - ``scripts/floorplan_check.tcl`` holds every north pin and its port
       cells off the stacks. It fails on the first pass's placed top (264
       flit pins over the stacks) and on the self-test's pins moved over a
       stack. On the fifth pass's routed top at the fixed outline it passes this rule (1,027 north pins and their port cells between the stacks).

Review of the clock distribution's detailed design
--------------------------------------------------

Before its RTL was written, the detailed design of the clock distribution
(regions, enable stages, gate placement and reset launch, in the
microarchitecture's Clocks and resets and Clock regions sections) was
reviewed by one reviewer who saw only the requirements, the specification
and the change, and who reported only faults shown on a concrete case. The
timing cases were worked in OpenSTA on small netlists of the kit's ICGx1 and
DFFHQNx1 at SS and FF, and the reset cases on a cycle model. Power-up from
an unknown or all-zero state, a reset in each clk_lane cycle of a clk_dec
period, scan exit, each crossing at the cycle level, slot reuse with the
added stage, the deskew loop and the generated clocks in func were worked
and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - In scan shift, ``test_mode`` and ``scan_en`` held at 1 on the ports
       reach the test inputs of every gate. OpenSTA then disables each
       ICG's CLK to GCLK arc, so every register behind the clk_lane gates
       and the slot table's entry registers is untimed in that mode, and
       the divided clocks lose their source latency.
     - serious
     - The scan_shift constraints set no case on the two ports. The
       synchronizer bypass takes its case value on ``u_test_buffer/Y`` and
       every SRAM ``ce_in`` is held at 0, so clk_lane passes the gates as a
       gated clock in both modes.
     - The early sign-off run on the synthesized top: no unconstrained
       endpoint and no constraint that matches nothing in either mode.
   * - D2
     - ``write_slot_copy`` (clk_dec, in each stack's channel) was loaded
       from the next value of ``alloc_slot``, which depends on the
       decision region's clk_flit ``arrive`` registers: a crossing with its
       ends in two regions.
     - serious
     - Each channel keeps its own clk_flit ``arrive`` copies, and the
       decision region sends two clk_dec candidates (the lowest free slot
       with the current slot taken, and without), between which each
       channel selects.
     - Bench, 11 runs on the RTL; the crossing-arrival script on the
       rebuilt top (open).
   * - D3
     - In the decision region ``arrive`` is captured both at the clk_dec
       leaves and one entry gate deeper at the entry registers, about
       135 ps later at SS with ICGx1 gates, against the 80 ps limit.
     - serious
     - The region's clk_flit tree was balanced to the middle of the
       arrivals behind the clk_dec gate, with ICGx3 entry gates (ninth
       pass: 115.0 ps into the gates at SS); the tenth pass added taps on
       the launch registers and pads at the gates (98.0 ps into the entry
       registers at SS). Since the eleventh pass the slot table holds each
       taken slot in clk_dec registers (``taken_valid``, ``taken_slot``)
       and marks its entry from them one clk_dec period later, so that
       ``arrive`` reaches only clk_dec leaves.
     - Bench on the RTL with the slot table's assertions that no result or
       release names a taken slot before it is marked; the
       crossing-arrival script on the fifteenth pass (runs/crossing_report.rst).
   * - D4
     - The specification still gave the 24th cycle for the first PIPE
       word, two clk_dec edges after the common rising edge, and a
       ``rst_flit`` that changes in a cycle ending at a clk_flit edge, none
       of which holds with the new sequence.
     - serious
     - The specification and the interface give the 29th cycle, four
       edges, and ``rst_flit`` as a clk_flit register output.
     - Bench with ``LANE_START_CYCLE`` 29, every reset case; the
       four-state reset check from the 29th edge.
   * - D5
     - ``realign`` cleared as soon as the reset request rose again, so a
       ``rst_lane_n`` high for one or two cycles between two pulses gave a
       clk_dec interval of two or three cycles.
     - minor
     - Once started, the realignment runs its four cycles.
     - Open: no bench case pulses ``rst_lane_n`` high for one or two cycles
       during a realignment.
   * - D6
     - With the branches matched only within the skew limit and the local
       trees balanced only within each region, clk_dec registers of the
       decision and ack/NAK regions can lie more than 100 ps apart, with a
       hold hazard at FF on the paths between them.
     - serious
     - Every region's trees are balanced to one insertion target at SS.
     - ``flow/clock_trunk.tcl``; skew and insertion across the hierarchy
       on the rebuilt top (open).

Review of the receive-path mends
--------------------------------

Five faults were shown at the top-level ports on a legal input, each against
a rule of the specification (rows E1 to E6, the second deskew case as E2).
Their mends were then read by one reviewer who saw only the requirements,
the specification and the change, and who worked concrete cases in the
testbench, a unit bench of the re-NAK logic and a placed timing estimate of
the deskew FIFO. Normal deskew at 0 and 8 ns of skew with SKPs 2, 3 and 64
flits apart, a lost SKP at ``DESKEW_TIMEOUT`` 4, 10, 40 and 255 on a lane
level with or behind the others, resets at their minimum lengths from 40
random starts, clk_ring starting late in 60 runs, writes and reads around
both resets, re-NAK timeouts of 0, 1 and 3 with one and eight missing
numbers and a stalled port, and the inverted hold-buffer copies were found
sound. Rows F1 to F4 are its findings. Row F5, a later case of the same
cause as F1, was shown at the top-level ports.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Zero skew, ``DESKEW_TIMEOUT`` 10: one SKP corrupted on one lane. The
       seven lanes that waited for the forced start hold about 10 words more
       than the eighth, reach their markers after the next round's start and
       wait for ever; their FIFOs overflow and no flit is decided again.
     - serious
     - A reader that samples ``deskew_start`` away from a marker moves to the
       next marker in its FIFO and restarts there. Only the lanes that
       reported in a round get its start.
     - ``skew`` run, ``case_deskew_after_lost_skp`` (three lanes and byte
       positions)
   * - E2
     - ``DESKEW_TIMEOUT`` longer than the time to the next SKP: a lane that
       missed a SKP reports the next one, which counts for the current round,
       and gets no start for it.
     - serious
     - A lane that reports again ends the round; its new report opens the
       next round, which waits for the previous start.
     - ``skew`` run, ``case_deskew_timeout_past_next_skp``
   * - E3
     - A frame whose header arrives while a node is in reset and whose data
       word arrives after it: the data word is taken as a header and every
       later frame is misframed.
     - serious
     - The node follows the framing through reset and drops that data word.
     - ``ring`` run, ``case_ring_framing_after_reset``
   * - E4
     - Random power-up state, both resets at their minimum lengths, or
       clk_ring starting after ``rst_lane_n`` is released: the datapath side
       of a control handshake takes a request from a ring side that has not
       been reset, and a control takes a value nobody wrote.
     - serious
     - The destination serves a control only after four changes of a toggle
       that the ring side drives out of reset.
     - five runs from random register state (``resets``, ``positions``,
       ``control_reset``, ``sram``, ``backpressure``)
   * - E5
     - A counter read in the 5th clk_ring cycle after a 48-cycle ring reset
       returns the count from when the reset began.
     - minor
     - The counter copies run on while ``rst_ring_n`` is low.
     - ``resets`` run, ``case_counter_age_after_ring_reset``
   * - E6
     - ``RENAK_TIMEOUT`` 0 or 1 with one number missing and an ack due: the
       NAK is due again in every cycle and the ack is never sent; with R or
       more missing numbers only the R oldest are NAKed again.
     - serious
     - A timeout acts only once no NAK is due and a waiting ack has been
       loaded since the previous timeout.
     - ``replay`` run, ``case_renak_ack_turn`` and ``case_renak_rounds``;
       reference model tests
   * - F1
     - Lane 3 ahead of the others by 4 ns, SKPs 12 clk_lane cycles apart,
       ``DESKEW_TIMEOUT`` 10, one SKP lost on lane 3: lane 3's report of the
       next SKP comes 8 cycles into the round of the lost one and counts for
       it, and every later round pairs lane 3's SKP with the others'
       previous one (72 of 76 flits fail).
     - serious
     - The lane flags an ordered set other than SKP that is followed
       directly by a data word, which can only be a corrupted SKP
       (``lane_skp_lost``). The top takes the flag as the lane's part in
       the round without a start, so the lane's next report ends the round
       as a second report, from the first round after a reset or pause on.
     - ``skew`` run (``case_deskew_leading_lane_lost_skp``,
       ``case_deskew_lost_skp_after_pause``,
       ``case_deskew_lost_skp_third_round``) and the lane unit bench's lost
       SKP case
   * - F2
     - clk_lane starts after clk_ring: the ring side reads the datapath
       reset from the datapath's own reset registers, frozen at power-up
       values, so reads return those values and control writes are served.
     - minor
     - The integration notes ask for no ring access to datapath registers
       before clk_lane has run with ``rst_lane_n`` low for its minimum
       length.
     - Open: no test starts clk_lane late.
   * - F3
     - The marker search of E1 in the read path: about 25 stages from the
       write pointer to ``read_data`` in 1 ns (-73.6 ps on a placed FIFO).
     - serious
     - The search is registered at the clk_lane edge between clk_flit edges,
       the read select is one-hot, and ``deskew_start`` chooses last; its
       budget into the lane is 250 ps.
     - The lane's whole sign-off run (``runs/lane_signoff.rst``)
   * - F4
     - ``ring_in_valid`` high in every cycle from power-up through
       ``rst_ring_n``: a node powered up expecting a data word takes every
       data word as a header.
     - minor
     - The specification and interface require ``ring_in_valid`` low for at
       least one cycle while ``rst_ring_n`` is low.
     - The four-state reset check holds it low.
   * - F5
     - Zero skew, ``DESKEW_TIMEOUT`` 255, one SKP lost on lane 3 and the
       next 84 cycles later: the seven waiting lanes overflow and empty their
       FIFOs at the next SKP, take the lost SKP's start at the new marker
       and run four words ahead of lane 3 (24 of 24 flits fail).
     - serious
     - A lane whose reader stands at a marker when the flush comes keeps
       that marker's pair and drops only the words behind it, so the owed
       start restarts it at the old marker and the next round's start at
       the new one, as in a lane without overflow.
     - ``skew`` run, ``case_deskew_overflow_before_next_skp``
