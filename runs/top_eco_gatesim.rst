Gate-level failure after the top's timing ECO
=============================================

The fourth timing-ECO session on the routed top (``build/top_eco``) left a
netlist on which the sign-off run's gatesim check failed, as recorded in
*Top placement, clock tree and routing, second pass*, section "Timing ECO on
the routed top, second and third sessions". The failure comes from the
testbench's power-on sequence and not from the ECO. The same failure appears
on the netlist before the ECO, on the synthesized netlist and on the RTL,
each from some of its random start states. The ECO changed only which start
state shows it.

What failed
-----------

The stopped sign-off run on the ECO database kept its gatesim folder
(``build/top_eco/signoff_partial/gatesim``). On the final netlist 11 of the
44 runs failed. Those 11 were the runs started from the third random start
(``+verilator+rand+reset+2 +verilator+seed+3``), one for each test. The other
two random starts and the all-ones start passed every test, and so did every
run on the synthesized netlist. Earlier notes said that every run failed,
which is not what the logs show. Each failing run printed one error at its
first ring access::

  ERROR at 204.060 ns: ring returned frame 0x1869 while 0xa001 was expected
  BENCH FAIL (1 errors)

The ``ring`` test expected 0x2000 at the same time, and the ``sram`` test
expected 0xa001 at 896.682 ns. Every failing run got the same frame, 0x1869.

How it was narrowed down
------------------------

The workload test was run again with the bench binaries that the two
sign-off runs had built, one for the ECO netlist and one for the routed
database before the ECO (``build/signoff/chasm_frx_b``). Each run used the
gatesim check's own plusargs. Both netlist binaries were started from random
starts 1 to 13:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Starts that fail
     - Frame returned
   * - before the ECO (``build/top_b``)
     - 11
     - 0x3222
   * - after the ECO (``build/top_eco``)
     - 3, 10
     - 0x1869, 0x286b
   * - synthesized (binary of the ECO run), starts 3, 10, 11, 14 to 22
     - 20
     - 0x0000
   * - RTL (the bench check's binary), starts 1 to 24
     - 6, 14
     - 0xe8f0, 0x58c1

Every failure is the same ring error at 204.060 ns. The buffer that the ECO
added on the ``clk_ring`` port net was thought to cause a race in the
zero-delay simulation. That is ruled out, because the netlist before the ECO
has no such buffer and fails in the same way.

To see where the frame comes from, the ECO netlist and the netlist before
the ECO were built again with the committed bench and a small module bound
into it. The module prints the ring port at each falling edge of clk_ring.
On the ECO netlist from start 3 it printed this::

  PROBE 0.000   rst_ring_n=0 ring_out_valid=1 ring_out_data=1869 queued=0 tolerate=1
  PROBE 13.338  rst_ring_n=0 ring_out_valid=1 ring_out_data=bca4 queued=0 tolerate=1
  PROBE 23.376  rst_ring_n=0 ring_out_valid=0 ring_out_data=9dc1 queued=1 tolerate=1
  PROBE 173.946 rst_ring_n=1 ring_out_valid=0 ring_out_data=0000 queued=1 tolerate=0
  PROBE 204.060 rst_ring_n=1 ring_out_valid=0 ring_out_data=0000 queued=0 tolerate=0

The netlist before the ECO, from start 11, shows the same pattern. There the
words 0x3222 and 0x492f are valid at 13.338 and 23.376 ns, and the queue
holds a frame from 33.414 ns until 204.060 ns.

Cause
-----

The ring registers start from random values, and ``rst_ring_n`` reaches them
only through the two synchronizer stages and the distribution register of
``frx_reset_control``. The ring nodes reset synchronously, so
``ring_out_valid`` can be high until the fourth rising edge of clk_ring after
the power-on reset starts. The bench allows for this, because its check that
``ring_out_valid`` is low during reset starts four ring periods after
``rst_ring_n`` falls.

The ring master still records every two-word frame that it sees. In the
power-on sequence of ``tb/chasm_frx_tb.sv`` (the main ``initial`` block), the
frame queue is not emptied when ``ring_tolerate`` is cleared. The later ring
resets in ``test_resets`` and ``reset_during_write`` do empty it. A frame of
random words seen in the first cycles of reset therefore stays queued, and
the first access pops it as the reply. Such a frame exists whenever two
falling edges in a row see a valid word before the reset arrives. On the ECO
netlist the first of them is at time 0, where clk_ring leaves its own random
start value. Among the starts tried, this happens for about one start in
twelve.

Verilator draws each variable's random start from the seed and a hash of the
variable's name. The flattened netlists have the same 12,825 flip-flops,
but the ECO's new cells renumber them (``u_reset_control.rst_ring[0]`` is
``_s51754_0`` before the ECO and ``_s52543_0`` after). The same seed
therefore gives other start values. This explains why start 3 passed before
the ECO and fails after it.

ECO step
--------

No ECO command causes the failure. On the ring path the session inserted
plain ``BUFx6f`` buffers between the driver and its loads. The insertions were
made by ``buffer_unsizable_drivers`` (``insert_buffer -net``), which was then
part of ``flow/eco.tcl``. The connections below were read in the exported
netlist:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Input
     - Output
   * - ``eco_drive_1714307``
     - ``u_lane3/ring_out_valid``
     - ``ring_lane_valid[3]``, read by ``u_lane4``
   * - ``eco_drive_114291`` and 15 more
     - ``u_lane3/ring_out_data``
     - ``ring_lane_data[63:48]``, read by ``u_lane4``
   * - ``eco_drive_22414514``
     - ``u_lane7/ring_out_data[0]``
     - ``u_top_registers.ring_in_data[0]``
   * - ``eco_drive_1614306``, ``eco_drive_514295``
     - ``TIEHIx1`` ``_42721_``, ``TIELOx1`` ``_42722_``
     - ``_00000_``, ``_00001_`` (the old tie nets)
   * - ``eco_drive_9114381``, ``eco_drive_014290``
     - ports ``clk_ring``, ``test_mode``
     - new nets to the old loads

None of these buffers changes the logic in a zero-delay simulation. The
buffers sized for nets with no wire are still the reason why the session's
database was not used, but that is a timing problem.

Repair
------

The fix belongs in the bench. After the power-on reset, the bench must empty
``ring_frames_header``, ``ring_frames_data`` and ``ring_frames_time``, as it
already does after its later ring resets. With only that change, made to a
copy of the committed bench, the ECO netlist passed ``workload`` from starts
3 and 10, and ``ring`` and ``sram`` from start 3.

A repair stage needs no netlist rule for this failure. Any change in cell
count renames the flip-flops and moves the failure to another start. Before
you blame an ECO step for a gatesim failure at a single random start, run the
netlist from before the ECO over several starts.

What was run and what was not
-----------------------------

The failures were reproduced with the gatesim binaries of the two sign-off
runs. The commands were run from the project root, for example::

  obj/bench +verilator+seed+1 +test=workload +period_ns=1 \
    +verilator+rand+reset+2 +verilator+seed+3

The bench check's RTL binary was run in the same way. The probe builds and
the build with the emptied queue used the gatesim check's own Verilator
command on the flattened netlists of those runs. Only the committed bench
and the extra probe module were swapped in, and the outputs went to
``build/eco_diag``.

The following were not done:

- The ``signoff`` command was not run again, so no gatesim verdict exists for
  a bench with the queue emptied.
- No equivalence check was run between the two netlists.
- Only the tests named above were repeated. The other tests failed at the
  same first access in the logs and were not rerun.
- From starts 9, 11, 12 and 23, the RTL stopped at 1 or 3 ns on the
  occupancy assertion in ``frx_decision`` (line 326), before ``rst_dec``
  had acted. This was not looked into further.
