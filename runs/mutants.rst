Mutant runs
===========

``signoff run --only lock,design,bench,mutants`` on both levels, as CI runs
it, with the bench of ``tb/chasm_frx_tb.sv``. The lane is tested where it
stands, inside the top's bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Survivors of 50
     - Bars
   * - first mutant run, bench with 11 runs
     - chasm_frx
     - 7 (3 of 30 drawn, 4 of 20 in control)
     - met
   * - first mutant run
     - frx_lane
     - 8
     - met
   * - after the bench's survivor tests
     - chasm_frx
     - 1
     - met
   * - after the bench's survivor tests
     - frx_lane
     - 7
     - met

The first top run left survivors in logic that no run reached: bit 7 of
``DESKEW_TIMEOUT``, the test-mode input of the clk_flit multiplexer, the
overflow and full flags of lanes that were never the earliest, the
``LANE_CONTROL`` crossing of single lanes, and an ordered set cut short. The
bench then got a test for each (``tb/README.rst``), and only one survived:

::

  survivor 106 (control): rtl/common/frx_handshake.sv:55:
  u_lane2.u_registers.u_control_crossing.acknowledge_synced stuck at 0 in
  'request | acknowledge_synced', in the logic of ... src_busy

The lane's draw differs because the lane has its own configuration. Its
survivors are still open and need better tests:

::

  survivor 13:  frx_handshake.sv:64 counter crossing '~acknowledge' inverted
  survivor 24:  frx_ring_node.sv:56 ring_in_data[3] stuck at 0 into held_address
  survivor 28:  frx_deskew_fifo.sv:90 flush_wrap inverted
  survivor 97:  frx_lane_registers.sv:161 control_write stuck at 1
  survivor 102: frx_lane_registers.sv:164 '!control_busy' inverted
  survivor 104: frx_deskew_fifo.sv:56 flush_toggle stuck at 0
  survivor 108: frx_lane_registers.sv:67 bit 14 of os_dropped_count stuck at 0

Most of them sit in the busy and refusal paths of the handshakes, in the
FIFO flush after an overflow at a pointer wrap, and in high counter bits
that a short run never reaches. The design is not changed for them.

Counterexample cases and survivor tests
---------------------------------------

After ``DESKEW_DEPTH`` went to 24, the bench got the three cases of the
Murphi counterexamples, and both levels were run again with
``signoff run --only mutants -j 3``. This draw left 2 survivors at the top and
6 in the lane:

::

  survivor 28 (all): rtl/top/frx_decision.sv:61: u_decision.number_mask[52] stuck at 1
  survivor 106 (control): rtl/common/frx_handshake.sv:55:
    u_lane2.u_registers.u_control_crossing.acknowledge_synced stuck at 0 in 'request | acknowledge_synced'
  survivor 13 (all): frx_handshake.sv:64 counter crossing '~acknowledge' inverted
  survivor 24 (all): frx_ring_node.sv:56 ring_in_data[3] stuck at 0 into held_address
  survivor 97 (control): frx_lane_registers.sv:161 control_write stuck at 1 for control_pending_value
  survivor 102 (control): frx_lane_registers.sv:164 '!control_busy' inverted
  survivor 104 (control): frx_deskew_fifo.sv:56 flush_toggle stuck at 0
  survivor 108 (control): frx_lane_registers.sv:67 bit 14 of os_dropped_count stuck at 0

Mutant 28 drops window position 52 from the range that a numbered flit marks
missing, so a flit lost there unnumbered is never NAKed. The ``errors`` run
now holds back the replay of a failed flit while about 65 implied flits pass
unnumbered, three times, so that the runs cover all 128 positions. Mutant 24
reads an unlisted lane address with bit 3 set as the listed register below
it. The ``ring`` run now reads, on every node, unlisted addresses one bit
away from a register that reads nonzero. Mutant 97 makes a ``LANE_CONTROL``
read during the crossing return bit 0 of the last ring word. The ``ring``
run now reads every control back 0 to 5 ring cycles after writing it.
Mutant 104 never flushes a FIFO after an overflow. The overflow recovery in
the ``skew`` run paused the stream for 100 ns after several microseconds of
ring reads, so every FIFO had drained by itself. It now refills the FIFOs at
26 ns skew and pauses for 4 ns, so only the flush realigns the lanes. Mutant
108 needs 16,384 dropped ordered sets, which the ``ring`` run now sends, each
followed by a SKP (131 us of simulation, about 2.5 s).

Three mutants are left, and no test that the specification supports can
catch them:

* 106 lets the ring side take a new ``LANE_CONTROL`` write while the
  acknowledge is still high. The node refuses writes until one cycle after
  the crossing falls idle and performs a write one cycle after its header,
  and the acknowledge returns from clk_lane within two ring cycles, so the
  write is never lost. The same mutant in the top's ``RENAK_TIMEOUT``
  crossing, where clk_dec is only 2.5 times clk_ring, loses a write, and the
  new write-gap sweep of the ``ring`` run catches it there.
* 13 takes the counter copy one ring cycle later. Copies stay well within
  the 16 clk_ring cycles that the specification allows.
* 102 ends the ``LANE_CONTROL`` read-back of the written value one cycle
  after the crossing starts instead of when it ends. The lane has applied
  the value and its synchronized copy has reached the ring within that time,
  except while ``rst_lane_n`` holds the lane, where the mutant returns the
  reset value, which the specification's rule for reads during that reset
  also allows.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Survivors of 50
     - Bars
   * - with the counterexample cases
     - chasm_frx
     - 2 (1 of 30 drawn, 1 of 20 in control)
     - met
   * - with the counterexample cases
     - frx_lane
     - 6 (2 of 30, 4 of 20)
     - met
   * - after the survivor tests
     - chasm_frx
     - 1 (0 of 30, 1 of 20)
     - met
   * - after the survivor tests
     - frx_lane
     - 2 (1 of 30, 1 of 20)
     - met

The last top run printed ``PASS  mutants      2 of 2 items passed, 751 s``
and the lane run ``PASS  mutants      2 of 2 items passed, 207 s``. At the
top, mutant 5 (the lowest-set-bit tree of the oldest due NAK) now hangs the
``random`` run with seed 1 instead of failing it, which also counts as
caught. The eleven runs of the bench now take 13.6 s together in
``signoff run --only design,bench``, of which the ``ring`` run takes the
most.

Each new test was also run against a faulty copy of the RTL, which
``tests/cases/bench_*.patch`` keep and ``tb/bad_design.sh --all`` applies. It
printed ``bad_design: PASS (8 faulty designs caught)``, and on the
comment-only edit of ``tests/cases/bad_design_harmless.patch`` it printed
``bad_design: MISSED, the bench passes on the faulty design`` and failed.
Two of them break the fallbacks of the allocator at the cap. Without the
slot of the flit discarded at that edge, the cap case of the ``replay`` run
fails on the data of flit 5. Without the released slot, only the hold buffer
at its cap with a delayed replay fails, on flit 541.

Bench faults found on the way
-----------------------------

The first coverage run failed the ``replay`` run:

::

  ERROR at 15020.148 ns: link partner replay timer fired 1 times: a lost flit was never NAKed

The plain and the coverage builds ran it differently from its first drain on
(968 ns against 976 ns), so their random draws and traffic differ. The cap test
lets the link partner keep 220 flits unacknowledged, and its last 16 flits
went beyond the window. Such a flit is discarded without becoming missing,
and only a later numbered flit inside the window would make it missing, so
only the partner's timer recovered it. The bench was then built outside
sign-off with the same Verilator options, with and without coverage, and
every run was repeated with up to 12 seeds. Two more bench faults showed.
The random-ready part of ``backpressure`` ended with a lost flit that only
the partner's timer recovered, after its 6 us drain had run out. In the
``random`` run with seed 4, an ack taken long after it was presented had its
release deadline counted from the presentation, with the release count of
the take. Every run with
random failures now ends with four intact explicit flits sent with at most
128 unacknowledged, and the deadline counts from the take. All runs then
passed with every seed in both builds.

Coverage before the new tests, with these fixes, and after them:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - chasm_frx, before and after
     - 645 of 645
     - 240 of 240
   * - frx_lane, before and after
     - 233 of 233
     - 88 of 88

Both coverage checks report their pending row in ``signoff/pending`` as
failing, because nothing fails under it.

Survivors 93 and 107, and lane survivor 13
------------------------------------------

The top run on the present RTL left two survivors, and the lane's last run
left survivor 13:

::

  survivor 93 (control): rtl/top/frx_flit_assembly.sv:147: 'boundary_valid & boundary_half[0]'
    stuck at 0 in 'boundary_disagree | (boundary_valid & boundary_half[0])', in the logic of u_flit_assembly.half0_bad
  survivor 107 (control): rtl/common/frx_handshake.sv:55:
    u_lane2.u_registers.u_control_crossing.acknowledge_synced stuck at 0 in 'request | acknowledge_synced'
  survivor 13 (all): rtl/common/frx_handshake.sv:64: u_registers.u_counter_crossing.acknowledge
    inverted in '~acknowledge', in the logic of u_registers.u_counter_crossing.capture

Mutant 13 makes the ring side of a lane's counter crossing take each copy
one clk_ring cycle later. After ``rst_ring_n`` the ring side holds no copy
until the first one arrives, and on the present RTL that copy reaches lane
0's node exactly in time for a read in the first cycle that Resets, section
rst_ring_n, requires to be served. The ``resets`` run now reads every lane's
``SKP_COUNT`` in that cycle after a ring reset, with the release at two
phases of clk_ring, and expects the count that the lane kept. With the
mutant applied by hand to a copy of the RTL, the run failed on lane 0 in both
rounds:

::

  ERROR at 330484.374 ns: SKP_COUNT of lane 0 reads 0 in the 5th ring cycle after rst_ring_n rose, expected the kept count 5
  ERROR at 333937.446 ns: SKP_COUNT of lane 0 reads 0 in the 5th ring cycle after rst_ring_n rose, expected the kept count 5

The present RTL reads 5 on every lane. Lanes 1 to 7 pass with the mutant too,
because the frame reaches their nodes later.

Mutants 93 and 107 have no effect at the ports that the specification fixes,
and no test was added for them. The term of mutant 93 matters only when lane
0 presents half 1 in both clk_flit cycles of one clk_dec period, which the
lane's reader never does, since it alternates its halves and starts at half 0
after a SKP. Mutant 107 lets lane 2 take a second ``LANE_CONTROL`` write once
the request has fallen instead of once the acknowledge has fallen at the ring
side. With ``+trace_messages`` the ``ring`` run's gap sweep showed the second
write served 4 ring cycles after the first on lane 2 and 6 on the other
lanes, and the write was applied in both. The acknowledge falls about 3 ns
after the request, and the specification gives no number of ring cycles for
which a crossing stays busy. Every run of the bench passed with each of the
two mutants applied by hand.

The same run also got a case for the rule of Resets, section rst_lane_n,
that a realignment runs its four cycles even when ``rst_lane_n`` falls again:
releases of 1 to 5 clk_lane cycles between two pulses of 16 cycles, from each
clk_lane cycle of a clk_dec period. A copy of the RTL whose realignment
restarts at every request failed it with ``clk_dec_out rise-to-rise interval
2.000 ns is shorter than nominal`` (and 3.000 ns twice). The present RTL
passes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 13 (lane level)
     - survived
     - caught by ``resets`` in the copy of the RTL, not run through
       ``signoff`` at the lane level
   * - 93 (top)
     - survived
     - survived, no port effect
   * - 107 (top)
     - survived
     - survived, no port effect

The top was run as
``signoff run signoff/chasm_frx.toml --only lock,design,bench,mutants -j 4``:

::

  PASS  bench        15 of 15 items passed, 99 s
  PASS  mutants      2 of 2 items passed, 500 s
  100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The eleven runs took 17.0 s together in that check. The lane's
configuration, coverage and the netlist runs were not run with these cases.

Lane survivors 28 and 102
-------------------------

The lane's last sign-off run, at its fixed outline, left two survivors:

::

  survivor 28 (all): rtl/lane/frx_deskew_fifo.sv:90: u_deskew_fifo.flush_wrap inverted
  survivor 102 (control): rtl/lane/frx_lane_registers.sv:164: '!control_busy' inverted,
    in the logic of u_registers.control_pending

Mutant 28 gives the reader the wrong wrap bit when it moves to the marker
position after an overflow, so from then on the FIFO reads as full when it is
empty and as empty when it is full. In the ``skew`` run no flushed lane ran
empty at a SKP, and the stale entries that the flushed lanes read later fell
in phases where the bench expects failed flits, so nothing failed. The
``skew`` run now ends with a flush followed by clean traffic. Lanes 0 to 6
overflow with lane 7 26 ns late, the next SKP flushes them with lane 0 the
latest lane by 6 ns, and clean flits follow with a SKP every 8 flits, then
an idle gap of 200 ns and 100 more flits. The failure counters, every lane's ``FIFO_OVERFLOWS`` and the
NAK count must not change from a point where every flit sent before the flush
has been acked, and every lane must read ``LANE_STATUS`` 1 at the end. With
the mutant, lane 0 runs empty at each SKP, reads a stale pair and drops its
marker word, which sets ``overflow`` again, so every following SKP repeats
the flush with the same wrong wrap bit. The other flushed lanes read stale
entries in the idle gap.

Mutant 102 clears the read-back of a ``LANE_CONTROL`` write one ring cycle
after its crossing starts. The lane has applied the value and its
synchronized copy has reached the ring by then, so reads differ only for a
write that the lane does not apply before its own reset begins. A scratch
copy of the bench swept the fall of ``rst_lane_n`` in 2 ns steps across a
write of 1 to lane 2, with ``rst_lane_n`` held through three reads and
twelve back-to-back reads after its release:

.. list-table::
   :header-rows: 1

   * - Fall of ``rst_lane_n`` after the header enters the ring
     - Present RTL
     - Mutant 102
   * - 18 to 30 ns (write served, not applied before the reset)
     - 1 during the reset and after
     - 0 during the reset and in the first read after the release, then 1
   * - 32 to 44 ns (write applied before the reset)
     - 0 during the reset and after
     - 0 during the reset and after

Resets, section rst_lane_n, said then that reads return the values as reset
while ``rst_lane_n`` is asserted, and gave no time after the release by which a
write applied then must read back. It now says that a ``LANE_CONTROL`` write
still crossing when ``rst_lane_n`` falls is applied once the lane leaves
reset, as section rst_ring_n already required, and reads back its written
value meanwhile. The bench's open run ``lane_control_reset`` checks that on
lanes 1 and 6 at offsets of 0 to 60 ns and fails on the present RTL: the
reads return 1 for 20 to 60 ns after the fall, the write is never applied,
and the control reads 0 after the release. The run stays out of the sign-off
list until the lane RTL keeps the write, so mutant 102 stays a survivor.

Both mutants were applied by hand to copies of ``rtl/`` in the build folder
(``read_wrap <= !flush_wrap`` for 28, ``control_busy_last && control_busy``
for 102) and built with Verilator 5.046 as ``tb/bad_design.sh`` builds them,
mutant 28 with the bench and mutant 102 with the scratch copy above. The
``skew`` run passed on the present RTL with seeds 1 to 4 and failed on
mutant 28 with each of them. With seed 1:

::

  ERROR at 40576.896 ns: FEC_FAILS went from 309 to 384 in clean traffic after a FIFO flush
  ERROR at 40576.896 ns: CRC_FAILS went from 10 to 11 in clean traffic after a FIFO flush
  ERROR at 40576.896 ns: FRAMING_ERRORS went from 66 to 78 in clean traffic after a FIFO flush
  ERROR at 40576.896 ns: FIFO_OVERFLOWS of lane 0 went from 76 to 82 in clean traffic after a FIFO flush
  ERROR at 40576.896 ns: 101 NAKs in clean traffic after a FIFO flush

The lane was then run as
``signoff run signoff/frx_lane.toml --only lock,design,bench,mutants -j 3``:

::

  PASS  bench        16 of 16 items passed, 111 s
  PASS  mutants      2 of 2 items passed, 257 s
  100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 28 (lane, drawn)
     - survived
     - caught by ``skew``, by hand and in ``signoff``
   * - 102 (lane, control)
     - survived
     - survived; the open run that would tell it apart fails on the RTL
   * - lane totals
     - 29 of 30 drawn, 19 of 20 control
     - 30 of 30 drawn, 19 of 20 control

Mutant 104 still counts as caught because it hangs the ``skew`` run, as it
did before, in the overflow recovery that precedes the new case. The ``skew``
run now simulates 37 us instead of 29 us and takes about 0.3 s more. The
top's configuration, coverage and the netlist runs were not run with the new
case.

Control writes across a lane reset
----------------------------------

The control writes now cross by ``frx_control_crossing``, and the bench's
``control_reset`` run sweeps ``rst_lane_n`` across a write to every control
(``tb/README.rst``, Reset cases). Both levels were run again with
``signoff run`` (the top as ``--only lock,design,bench,coverage,mutants -j
3``, run ``s11_top_bench``; the lane in its whole run of the sixth build).
The draws changed with the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Drawn
     - Control
     - Survivors
   * - chasm_frx
     - 30 of 30 (2 proved equivalent)
     - 19 of 20
     - 94 (93 before, ``frx_flit_assembly.sv`` line 147)
   * - frx_lane, first run of the sixth build
     - 28 of 30 (1 proved equivalent)
     - 20 of 20
     - 14 and 24, both in ``frx_control_crossing``
   * - frx_lane, whole run with ``control_reset`` in its list
     - 29 of 30 (1 proved equivalent)
     - 20 of 20
     - 14

The lane's own bench list had not held ``control_reset``, so its first run
left mutant 24, which keeps a write only for a reset seen while it crosses
and not for one seen in the 5 clk_ring cycles after. The run joined the
lane's list, and a sweep in 1 ns steps over the crossing's last ring cycle
was added to it. With mutant 24 applied by hand
(``tests/cases/bench_control_guard_reapply.patch``) the run fails at a
reset 30 ns after the write; in the lane's whole run the mutant is caught.

Mutant 14 inverts the register that follows the handshake's busy signal,
so the node frees one ring cycle later and its guard starts one cycle
later. The specification gives no number of cycles for which a crossing
stays busy, so it survives for the reason given for mutant 107 of the
earlier draws, which the present draws do not hold. Lane mutant 102 of the
earlier draws is gone with the code that it changed, and the open run that
would have told it apart is now the passing ``control_reset``.

Lost SKPs with dropped words
----------------------------

With every data word valid, markers sit on even pairs and a held reader
stands a whole number of flits from its marker, so the top-level bench
reached the marker search only at even distances. The ``skew`` run's lost-SKP
trials now also drop 0 to 3 data words on each lane away from the SKPs
(``tb/README.rst``, Link cases), which puts markers on odd pairs. The
``backpressure`` run ends with a stall longer than the re-NAK timer's 16-bit
range. Both levels were run with the bench of commit ``0b207f8``: the lane
as ``signoff run signoff/frx_lane.toml --only lock,design,bench,mutants -j
1`` on one otherwise idle core, the top in a CI run (``.ci/run``) of that
commit on a clean clone, which ran both levels' mutants again.

.. list-table::
   :header-rows: 1

   * - Level
     - Drawn
     - Control
     - Survivors
   * - chasm_frx
     - 29 of 30 (2 proved equivalent; 5, 13 and 18 caught by hanging)
     - 17 of 20 (15 before)
     - 28 (lane 6's read pointer bit 3 in the search), 91 and 93 (the
       search in lanes 5 and 4), 100 (``frx_flit_assembly.sv`` line 147)
   * - frx_lane
     - 29 of 30 (1 proved equivalent)
     - 20 of 20
     - 18 (``crossing_busy_last``)

The lane's mutant 10 is now caught by the ``skew`` run, so the design's own
bench catches 26 of the 30 drawn (25 before) and 19 of the 20 in control,
which meets the bars at a release, where the unit bench does not count. The
CI run reads it so::

  note: all: 86.7% by the design's own bench alone, which is what binds at a release
  note: control: 95.0% by the design's own bench alone, which is what binds at a release

The mutants' list names the first run that caught each one: 14, 21 and 27
and control mutant 108 were caught by the unit bench. The top's 94
(the re-NAK timer's hold at the timeout) and 95 and 109 are now caught.

The bench's runs took 55 s together in the lane's run (79 s in the top's,
on a machine that the top's ECO loaded), against the 40 s that sign-off
advises. The stall adds about 10 s to the ``backpressure`` run. That CI run took
2,137 s while the top's ECO held 14 cores.

``tb/bad_design.sh --all`` on the RTL of commit ``204c7ab``, with the bench
before these cases, caught 9 of its 11 faulty designs. ``bench_fifo_no_flush``
(no flush after an overflow) passed the ``skew`` run: a reader that is
started away from its marker now moves to the next marker, which realigns
the overflowed lanes without the flush. ``bench_handshake_busy_early``
passed its ``ring`` run, as before. The two patches added with the new cases
were each caught when run alone::

  bad_design: bench_renak_timer_no_hold: caught, ERROR at 300334.000 ns: Re-NAK: flit 1116 was NAKed 1 times in the 32 clk_dec cycles after a stall of 66,048 cycles, ...
  bad_design: bench_marker_wrap_even: caught, ERROR at 169157.000 ns: Deskew: lane 2 lost the SKP after 2 flits, the good SKP followed 6 flits later with DESKEW_TIMEOUT 16, ...

Deskew offsets and kept marker pair
-----------------------------------

The lane's whole sign-off run of its tenth build (RTL of commit ``98b7c0a``,
benches of commit ``33965a5``) drew a new set, since the FIFO's lines moved::

  PASS  mutants      2 of 2 items passed, 3231 s
        note: all: 83.3% by the design's own bench alone, which is what binds at a release
        note: survivor 19 (all): rtl/common/frx_control_crossing.sv:61: u_registers.u_control_crossing.crossing_busy_last inverted
        note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - By the unit bench alone
     - Survivors
   * - all (30)
     - 29
     - 10, 15, 22, 28
     - 19 (``crossing_busy_last``)
   * - control (20)
     - 20
     - 108
     -

Mutant 10 inverts the new keep-or-flush condition for ``flush_wrap`` alone,
and 108 holds ``flush_toggle`` at 0, so a streaming reader is never moved
at an overflow flush. The top-level bench does not see either, because the
reader of a lane that misses the flush reaches the new marker at the next
start and only halves of flits that fail anyway differ. With 25 of 30 the
design's own bench is under the 85% that binds at a release
(``signoff/pending``, ``mutant_survivors``).

The top's draw in a CI run of a clean clone of commit ``16d9dff`` left mutant
6 (the deskew control's pause test inverted, so that the offsets are
forgotten while lanes deliver halves) beside 28, 91, 93 and 100. The
leading-lane case gained a trial with 56 cycles of flits before the lost
SKP, which fails on that mutant, and the CI run of commit ``c60667e``
catches 29 of 30 and 17 of 20; 28 (a read-pointer bit of the marker search
in lane 6), 91 and 93 (the search in lanes 5 and 4) and 100 survive.

On the present RTL (commit ``69f9bb2``, whose deskew control takes the
lanes' ``lane_skp_lost`` and keeps no offsets), with the benches that hold
the two lost-SKP cases of the leading lane, the CI dry run of a clean clone
of commit ``aa38c62`` drew::

  PASS  mutants      2 of 2 items passed, 417 s
        note: survivor 28 (all): rtl/lane/frx_deskew_fifo.sv:172: u_lane6.u_deskew_fifo.read_pair[3] inverted in 'int'(read_pair) + offset', in the logic of u_lane6.u_deskew_fifo.marker_ahead (Yosys's $add, pin A, bit 3 of 4)
        note: survivor 90 (control): rtl/lane/frx_deskew_fifo.sv:179: 'entry_marker[2 * (int'(read_pair) + offset - DESKEW_PAIRS)]' stuck at 1 in ...
        note: survivor 92 (control): rtl/lane/frx_deskew_fifo.sv:173: bit 0 of a constant inverted in ...
        note: survivor 99 (control): rtl/top/frx_flit_assembly.sv:147: 'boundary_valid & boundary_half[0]' stuck at 0 in ...

29 of 30 (2 more proved equivalent) and 17 of 20: the survivors are the
classes of the draw of ``c60667e`` (the marker search, and the boundary
half that lane 0's reader never presents in both clk_flit cycles of one
clk_dec period). The lane's draw in the same run equals its eleventh
build's (``runs/lane_signoff.rst``).

``tb/bad_design.sh --all`` (five build jobs), run while the deskew control
changed from commit ``98b7c0a`` to ``96dbbd8``, which no patch touches,
caught 11 of 13 faulty designs. ``bench_fifo_no_flush`` and
``bench_handshake_busy_early`` pass their runs, as on commit ``204c7ab``::

  bad_design: FAIL (2 of 13 faulty designs not caught)
