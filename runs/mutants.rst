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
