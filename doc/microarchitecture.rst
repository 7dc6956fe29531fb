Microarchitecture
=================

This page gives the units of the RTL, one module per file, and the signals
between them. Cycle numbers count clk_lane edges. A clk_dec edge is also a
clk_flit edge and a clk_lane edge. Edge names f0, f1 and so on are clk_flit
edges, with f0 a clk_dec edge.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Module
     - Clock
     - Function
   * - ``rtl/common/frx_pkg.sv``
     - ``frx_pkg``
     -
     - constants, GF(2^8) and CRC arithmetic
   * - ``rtl/common/frx_sync.sv``
     - ``frx_sync``
     - destination
     - two-flop synchronizer wrapper
   * - ``rtl/common/frx_clock_gate.sv``
     - ``frx_clock_gate``
     - any
     - clock gate wrapper around the kit's ICG
   * - ``rtl/common/frx_clock_hold.sv``
     - ``frx_clock_hold``
     - clk_lane
     - held-high enable of a clk_lane gate, one kit flip-flop
   * - ``rtl/common/frx_handshake.sv``
     - ``frx_handshake``
     - both
     - four-phase bus crossing with the bus held stable
   * - ``rtl/common/frx_control_crossing.sv``
     - ``frx_control_crossing``
     - both
     - control write crossing that holds a write across a datapath reset
   * - ``rtl/common/frx_ring_node.sv``
     - ``frx_ring_node``
     - clk_ring
     - ring pass-through and local access
   * - ``rtl/lane/frx_lane_pkg.sv``
     - ``frx_lane_pkg``
     -
     - ``DESKEW_DEPTH`` (24), seeds, SKP pattern
   * - ``rtl/lane/frx_lane.sv``
     - ``frx_lane``
     - all
     - lane partition
   * - ``rtl/lane/frx_lane_input.sv``
     - ``frx_lane_input``
     - clk_lane
     - input register, SKP detect, descrambler
   * - ``rtl/lane/frx_deskew_fifo.sv``
     - ``frx_deskew_fifo``
     - clk_lane, clk_flit
     - FIFO, marker, reader, half count
   * - ``rtl/lane/frx_lane_partials.sv``
     - ``frx_lane_partials``
     - clk_flit
     - partial syndromes, partial CRC, output registers
   * - ``rtl/lane/frx_lane_registers.sv``
     - ``frx_lane_registers``
     - clk_ring, clk_lane
     - lane register block and ring node
   * - ``rtl/top/chasm_frx.sv``
     - ``chasm_frx``
     - all
     - top level
   * - ``rtl/top/frx_clock_entry.sv``
     - ``frx_clock_entry``
     - clk_lane
     - enable counter, realignment, first copy stage, reset sequencer
   * - ``rtl/top/frx_clock_copy.sv``
     - ``frx_clock_copy``
     - clk_lane
     - one 5-bit copy of the enables, phase and reset request
   * - ``rtl/top/frx_clock_region.sv``
     - ``frx_clock_region``
     - all
     - a region's gates, second copy stage and reset launch registers
   * - ``rtl/top/frx_reset_control.sv``
     - ``frx_reset_control``
     - clk_lane, clk_ring
     - reset synchronizers with test bypass, realignment and release
   * - ``rtl/top/frx_deskew_control.sv``
     - ``frx_deskew_control``
     - clk_lane
     - SKP collection, timeout, deskew_start
   * - ``rtl/top/frx_flit_assembly.sv``
     - ``frx_flit_assembly``
     - clk_flit, clk_dec
     - boundary capture, framing check, half combine, flit combine
   * - ``rtl/top/frx_fec_decode.sv``
     - ``frx_fec_decode``
     - combinational
     - one code's decoder, instantiated three times
   * - ``rtl/top/frx_correction_crc.sv``
     - ``frx_correction_crc``
     - combinational
     - one code's correction CRC engine, instantiated three times
   * - ``rtl/top/frx_flit_check.sv``
     - ``frx_flit_check``
     - clk_dec
     - decode and check stages D1 and D2, corrected DLP parse
   * - ``rtl/top/frx_decision.sv``
     - ``frx_decision``
     - clk_dec
     - decision state, missing set, re-NAK timer, counters
   * - ``rtl/top/frx_slot_table.sv``
     - ``frx_slot_table``
     - clk_dec, clk_flit
     - slot state, sequence numbers, corrections, allocator, number map
   * - ``rtl/top/frx_acknak_port.sv``
     - ``frx_acknak_port``
     - clk_dec
     - message choice and port register
   * - ``rtl/top/frx_hold_buffer.sv``
     - ``frx_hold_buffer``
     - clk_flit, clk_dec
     - both channels, output capture, correction on read, flit output
   * - ``rtl/top/frx_hold_channel.sv``
     - ``frx_hold_channel``
     - clk_lane, clk_flit, clk_dec
     - one stack's SRAMs, their control, write staging and read capture
   * - ``rtl/top/frx_sram_256x128.sv``
     - ``frx_sram_256x128``
     - clk_lane
     - SRAM wrapper, ce_in held low in scan
   * - ``rtl/top/frx_top_registers.sv``
     - ``frx_top_registers``
     - clk_ring, clk_lane, clk_dec
     - top register block and ring node
   * - ``models/fakeram_256x128.v``
     - ``fakeram_256x128``
     - clk_lane
     - behavioural model of the macro

Arithmetic with a fixed operand (a multiplication by a constant power of
alpha, or by a fixed power of x modulo the CRC generator) is written as a
constant matrix. The columns are computed at elaboration by ``frx_pkg``
functions on unit vectors, and the logic is an XOR of the selected columns.

Common units
------------

``frx_sync #(WIDTH)``: ports ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``.
Two flip-flops, no reset.

``frx_clock_gate``: ports ``clk``, ``enable``, ``test_enable``, ``gated_clk``.

``frx_clock_hold``: ports ``clk``, ``enable``. One kit flip-flop
(``u_flop``, DFFHQNx1) with D tied low, whose QN is the enable.

``frx_handshake #(WIDTH, RESET_VALUE, SOURCE_CHECK)``: source side ``src_clk``, ``src_rst``,
``src_valid`` (a transfer is offered), ``src_data``, ``src_taken`` (pulse, the
offer was latched and the bus is now held), ``src_busy``; destination side
``dst_clk``, ``dst_rst``, ``dst_valid`` (one-cycle pulse), ``dst_data`` (held
stable from the pulse until the next). Four-phase request and acknowledge
through ``frx_sync``. After a source reset the source waits for the
acknowledge to fall before it raises a new request. A source reset must last
at least three destination cycles and three source cycles, so that the
destination has seen the request fall before a new one is raised; a shorter
one can lose the next transfer. A destination in reset does not raise its
acknowledge and does not pulse, and an acknowledge that is already high falls
only when the request falls. Once out of reset it serves a request that is
still high. ``dst_data`` resets to ``RESET_VALUE`` (default 0).

With ``SOURCE_CHECK`` set, the source also drives a toggle register, held at
0 while ``src_rst`` is high, and the destination counts its changes through
a ``frx_sync``. A request is served only once four changes have been counted
since the destination's reset. Until its reset has acted, a source can raise
a request from its power-up state: the ring side's reset reaches its
registers at the third clk_ring edge after the clock starts (two synchronizer
stages and the region register), so such a request lasts three clk_ring
cycles at most, and the toggle changes at most three times before the reset
holds it. The fourth change therefore comes from a source out of reset, and
a request raised before it has been taken down by then. The control
crossings set it. The counter copies leave it clear, because a stale copy is
overwritten by the next one.

``frx_control_crossing #(WIDTH, RESET_VALUE, SOURCE_CHECK)``: ring side ``ring_clk``,
``ring_rst``, ``write``, ``write_data``, ``datapath_in_reset`` (the datapath
reset synchronized to clk_ring), ``launch``, ``busy``, ``held``, ``written``;
datapath side ``datapath_clk``, ``datapath_rst``, ``datapath_valid``,
``datapath_data``. It carries a control write by one ``frx_handshake``. A
datapath reset can clear a value that the datapath took just before it, so
the ring side keeps watching for 5 clk_ring cycles after the handshake
completes. If ``datapath_in_reset`` rises while the write crosses or within
those cycles, the written value is held (``held``) and sent again once the
reset has fallen (``launch`` marks both sends). The 5 cycles cover the 12
clk_lane cycles that a reset takes to reach the datapath registers and the
two synchronizer stages. ``busy`` stays high from the write until the last
send has completed.

``frx_ring_node``: ports ``clk_ring``, ``rst_ring``, ``node_id[3:0]``,
``ring_in_data``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``,
and the local access ``access_address[7:0]``, ``read_data[15:0]``
(combinational from the register block for ``access_address``),
``write_ready`` (combinational, the write at ``access_address`` can be served
now), ``write_valid`` (pulse), ``write_data[15:0]``. The node registers
every word. It decides done at the header and performs the access at the data
word, so ``access_address`` follows the incoming header's address in the
header cycle and holds it in the data cycle. A valid word that does not
directly follow a header starts a new frame. The node follows this framing
while ``rst_ring`` is high too, and drops the data word of a frame whose
header it saw in reset, so a frame cut by the end of the reset is dropped
whole.

Lane
----

``frx_lane`` instantiates ``frx_lane_input``, ``frx_deskew_fifo``,
``frx_lane_partials`` and ``frx_lane_registers``. Stage timing at clk_lane:
input register at cycle 1, then at cycle 2 the descrambled word is written
into the FIFO and the SKP flag register (which drives ``lane_skp_seen``) is
set. A register marks a complete ordered set other than SKP, and when the
next valid word is a data word the lost flag register (which drives
``lane_skp_lost``) is set a cycle later than the SKP flag would have been. The FIFO entry is the descrambled-word register because the top can
sample ``deskew_start`` at the third clk_lane edge after ``lane_skp_seen``
rises, and by then the first pair after the SKP must be complete. The reader
reads a pair at a clk_flit edge into the read register, and the partials are
registered into the output registers at the next clk_flit edge.

The FIFO is read in aligned pairs of entries, so the read multiplexer selects
one of ``DESKEW_DEPTH / 2`` pairs (12 at a depth of 24). At each SKP the
write pointer moves on to the next even entry (the skipped entry is written
without a marker), so every marker opens a pair even after a dropped word.
The reader compares its pair pointer directly with the write pointer, since
clk_flit and clk_lane are timed as synchronous. To empty the FIFO after an
overflow, the writer records the marker position and toggles a flush flag at
the SKP. The reader moves its pointer there at its next clk_flit edge, and
until then the writer treats the FIFO as empty. When the reader stands at a
marker pair at that SKP, the writer instead moves its own pointer to the pair
after the reader's, so that the marker pair stays and the new marker follows
it. The read pointer then does not move, and a start sampled at the same edge
leaves the reader at an empty FIFO in front of the new marker.

A reader that samples ``deskew_start`` with a data pair at its pointer
reads, at the same edge, the first marker pair written ahead of it in place
of the pair at its pointer, and goes on from there. The search (a priority
search over the pairs from the pointer on, counting a pair whose first entry
is written) is registered at every clk_lane edge, so the value taken at the
edge between two clk_flit edges, where the read pointer already stands,
serves the next clk_flit edge. The marker's second entry is written by then.
The read multiplexer is an AND-OR of the 12 pairs under a one-hot select,
prepared from registers for both values of ``deskew_start``, which arrives
last from the top (250 ps budget) and only chooses between the two.

Counters ``SKP_COUNT``, ``OS_DROPPED`` and ``FIFO_OVERFLOWS`` count at
clk_lane and are copied to the ring domain by one ``frx_handshake`` of 48
bits; ``LANE_STATUS`` crosses through ``frx_sync``; ``LANE_CONTROL`` crosses
by a ``frx_control_crossing`` of 1 bit.

The ring side also synchronizes ``rst_lane`` and the ``LANE_CONTROL`` value in
use, together with the status bits. While the synchronized reset is high,
control writes are refused and the counter copy reads as zero until a copy
taken after the reset arrives. The counter copy runs on while ``rst_ring`` is
high. A ``LANE_CONTROL`` read returns the written
value until its crossing has completed or while it is held across a lane
reset, and the synchronized lane value after that.

Top
---

Clocks and resets
~~~~~~~~~~~~~~~~~

clk_lane enters beside the keep-out and is carried by one tree to the clock
entry and to fourteen regions, which are listed in Clock regions. The
divided clocks are made at the ends of that tree. In each region, clock
gates (``frx_clock_gate``) hang on the region's branch and pass one clk_lane
high phase in every cycle in which their enable is set, so clk_flit and
clk_dec leave the gates of every region on the same clk_lane edges. Every
register of clk_lane, clk_flit and clk_dec sits behind one of these gates.
The clock paths of a crossing among the three clocks are therefore shared
down to the region, and only the region's local trees differ.

Enable counter
^^^^^^^^^^^^^^

``frx_clock_entry`` (``u_clock_entry``) holds a 2-bit counter ``count`` and
the enable registers ``flit_enable`` and ``dec_enable``. ``flit_enable`` is
high in the cycles in which ``count`` is odd and ``dec_enable`` in the cycle
in which it is 3. The counter has no reset and keeps running while
``rst_lane_n`` is low, so that every divided domain is clocked in reset.

The enables reach the regions as registered copies, together with the
counter value and the reset request. Each copy is a 5-bit register of
``frx_clock_copy``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Entry register
     - Use in the region
   * - 0
     - ``flit_enable``
     - enable of ``u_flit_gate`` and ``u_flit_out_gate``
   * - 1
     - ``dec_enable``
     - enable of ``u_dec_gate`` and ``u_dec_out_gate``
   * - 3:2
     - ``count``
     - ``phase``, the position within the clk_dec period
   * - 4
     - ``u_reset_control.hold``
     - reset request, sampled by the region's reset launch registers

Every region receives its copy through exactly two stages. Stage 1 is
``u_clock_entry.g_copy[i].u_copy``, one per region, behind the entry's
clk_lane gate. Stage 2 is ``u_clock_<region>.u_copy``, placed beside the
region's gates and clocked by the region's own clk_lane gate. Stage 2 keeps
each enable path a short path on one branch, because the enable of an ICG is
checked against the gate's own clock. Stage 1 gives each region a driver of
its own at the entry, so the counter's feedback carries a fixed small load,
and the hop from the entry to the farthest region (about 310 um to the
ack/NAK region, 240 um to the site of lane 0) is a clk_lane path with a whole
cycle. If the placed design misses setup on that hop, a stage is added to
every region, never to one alone, and the release sequence below moves by
one cycle without other change.

Since every region is two stages from the counter, a region's ``phase`` is
0 in the clk_lane cycle that starts at a clk_dec rising edge at that
region's gates, and a region's gates all open on the same edges as the gates
of every other region. The counter at the entry runs two cycles ahead of the
gates, which nothing outside the entry sees. Regions use their own
``phase`` for every decision by position in the clk_dec period, as the
divider's ``phase`` was used before.

``realign`` comes from the reset sequence. While the counter samples it
high, ``count`` is loaded with 2 and both enables with 0. At the first edge
at which it samples ``realign`` low, ``count`` becomes 3 and both enables 1,
and two stages later every region's gates pass the next edge together. With
``realign`` high for four cycles, both enables are low at every region for
the four cycles before the cycle that opens the common rising edge. The last
rise of either divided clock before the common edge is therefore at least
five clk_lane cycles earlier, and no rise-to-rise interval is ever shorter
than 2 ns for clk_flit or 4 ns for clk_dec.

Held-high gates
^^^^^^^^^^^^^^^

The clk_lane gate of every region (``u_lane_gate``) has as its enable the
output of ``u_lane_hold``, a ``frx_clock_hold``. That module contains one
kit flip-flop (DFFHQNx1) with D tied low, so its QN output is 1 from the
first edge it sees. The enable is a register output rather than a constant
because OpenSTA stops a clock at a gate whose enable is constant and would
leave every register behind it untimed.

The held-high register is clocked by its own gate. If it starts at 0, the
gate never passes another edge and the register stays at 0. To avoid this
dead start, the test input of every clk_lane gate is driven by ``test_mode``
or the inverted ``rst_lane_n`` port, so that each of these gates passes
clk_lane while ``rst_lane_n`` is low and its held-high register loads 1 at
the first edge. In operation the enable is already 1, so a change of
``rst_lane_n`` at any time leaves the gated clock unchanged. The divided
gates take ``test_mode`` alone as their test input. You must hold
``rst_lane_n`` low while clk_lane runs, for at least the minimum length, at
power-up and after test mode (a scan shift can leave a held-high register
at 0).

In test mode every gate passes clk_lane through its test input, which
replaces the test multiplexers ``frx_clock_mux`` of the former divider. The
slot table's per-entry gates keep ``scan_en`` as their test input.

Reset sequence
^^^^^^^^^^^^^^

``frx_reset_control`` (``u_clock_entry.u_reset_control``) synchronizes
``rst_lane_n`` in two flip-flops, which the port bypasses in test mode, and
sequences ``realign`` and ``hold``. The bypass select is ``test_mode`` through
the kit buffer ``u_test_buffer``, the pin at which the scan shift
constraints set the bypass. While the synchronized request is high and
``release_count`` is 0 or at least 4, ``release_count`` is cleared,
``realign`` is low and ``hold`` is high. Otherwise ``release_count`` counts
up to 21 and stops, ``realign`` is loaded with ``release_count < 4`` and
``hold`` with ``release_count < 21``. A realignment that has started
therefore runs its four cycles even if ``rst_lane_n`` is pulsed high for
only one or two cycles, and no divided-clock interval is shorter than
nominal. The former wait for an odd phase at assertion is dropped, because
no reset is any longer a clk_lane register read by a divided domain.

Each region launches the resets of its own loads from the reset bit of its
stage-2 copy, one register for each domain that it serves: ``rst_lane`` on
the region's clk_lane gate, ``rst_flit`` on its clk_flit gate and
``rst_dec`` on its clk_dec gate. Every reset path is therefore a path within
one clock. A lane gets ``rst_lane`` and ``rst_flit`` from the launch
registers of its site (``u_clock_lane<k>``), ``rst_flit`` from the register
on the gate that also drives the lane's clk_flit pin. ``rst_ring`` for lane
k comes from ``u_clock_lane<k>.rst_ring`` and for the top's node from
``u_clock_decision.rst_ring``, clk_ring registers loaded from
``u_clock_entry.u_reset_control.u_ring_sync``. From ``rst_lane_n`` to every
load there are two synchronizer stages, the sequencer, two copy stages and
one launch register, the same for every lane and every region.

In the table, edge s1 is the first clk_lane edge at which the synchronizer's
first flip-flop samples ``rst_lane_n`` high. It is the first or second
clk_lane edge after ``rst_lane_n`` rises. C is the common rising edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - s2
     - synchronized request falls
   * - s3
     - sequencer samples the request low, ``realign`` and ``hold`` high
   * - s4 to s7
     - counter samples ``realign`` high: ``count`` 2, enables low
   * - s8
     - counter samples ``realign`` low: ``count`` 3, enables high
   * - s9, s10
     - stage 1 and stage 2 copies take the enables
   * - s11 (C)
     - common rising edge of clk_flit and clk_dec at every region, region
       ``phase`` 0 in the cycle after it
   * - s13 to s27
     - clk_flit loads see ``rst_flit`` high at every clk_flit edge
   * - s15, s19, s23, s27
     - clk_dec loads see ``rst_dec`` high at four running clk_dec edges
       (C + 4 to C + 16)
   * - s24
     - ``hold`` falls (``release_count`` reaches 21)
   * - s26
     - stage 2 copies take it, in a cycle with region ``phase`` 3
   * - s27 (C + 16)
     - every ``rst_lane``, ``rst_flit`` and ``rst_dec`` launch register falls
   * - s28, s29, s31
     - first edge out of reset for clk_lane, clk_flit and clk_dec loads

The lanes take PIPE data from s28 on, seven edges later than with the
former sequence, in which the distributed resets fell at s20 and the lanes
took data from s21. Since s1 is the first or second edge after
``rst_lane_n`` rises, the specification gives the 29th edge.

The minimum length of ``rst_lane_n`` stays at 16 clk_lane cycles. It is set
by ``frx_handshake``, whose source reset must last at least three
destination cycles, here 30 clk_lane cycles of clk_ring. A request of 15
cycles or more holds ``rst_dec`` at its launch registers for at least 33
cycles, because ``hold`` falls 22 cycles after the request falls and a
clk_dec launch register takes the rising request at most seven cycles
after the request rises. ``rst_lane`` is held at least 36 cycles. The two running
clk_dec edges that every divided domain needs do not depend on the length,
because the realignment always precedes the release by 16 cycles.

Four-state start
^^^^^^^^^^^^^^^^

At power-up in simulation every register is X. With ``rst_lane_n`` low,
every clk_lane gate passes clk_lane through its test input (X or 1 is 1 in
the gate's latch), so the held-high registers are 1 after the first edge,
the synchronizer and sequencer are known after the third edge and the reset
bit of every stage-2 copy after the fifth. The counter and the enable
copies stay X until the counter samples ``realign`` high at s4, and every
region's enables are known (low) from s6. Until then a divided gate gives X
edges, at which the launch registers may take the known reset request. From
C on every divided clock is clean, and every launch register is 1 by C and
0 after C + 16, so no control output is unknown after the release.

Synthesis
^^^^^^^^^

Yosys merges registers that have the same D, clock and reset within a
module (``opt_merge``) and removes a flip-flop with a constant D
(``opt_dff``). A trial of the flow's commands on a small module confirmed
both (Yosys 0.69 with the slang front end): two identical registers with a ``(* keep *)`` wire became one, and a
register with D tied to 1 became a constant even inside a module kept as a
hierarchy, while two instances of one kept module survived as two
registers. The design therefore keeps its copies as follows.

.. list-table::
   :header-rows: 1

   * - Registers
     - How they survive
   * - held-high enables
     - a kit cell instance inside ``frx_clock_hold``, which Yosys does not
       optimize, like the ICG inside ``frx_clock_gate``
   * - enable copies, both stages
     - one instance of ``frx_clock_copy`` (``keep_hierarchy``) for each copy;
       ``opt_merge`` works within a module and the flow runs only
       ``opt_clean`` after flattening
   * - release, write-slot, arrive and ``deskew_start`` copies
     - each is clocked by a different region's gate, so no two share a clock
       net

Bits of a copy that a region does not use (for example ``count`` at a lane
site) are removed, which is expected. So are the gates and launch registers
that a region leaves unconnected, because every region instance carries
the same five gates and four launch registers. The gates keep their names because
``u_icg`` is a kit cell instance. After the flow flattens the netlist, a
gate's instance name is its path with dots, for example
``u_clock_west_stack.u_flit_gate.u_icg``, and the queries in Clock regions
find every gate by that pattern.

Constraints
^^^^^^^^^^^

In ``func`` each divided clock is one generated clock on the output pins of
all its gates, with the phase that it has at the clock entry:

.. code-block:: tcl

   set flit_gates [get_pins {*u_flit_gate.u_icg/GCLK *u_flit_out_gate.u_icg/GCLK}]
   set dec_gates [get_pins {*u_dec_gate.u_icg/GCLK *u_dec_out_gate.u_icg/GCLK}]
   create_generated_clock -name clk_flit -source [get_ports clk_lane] -edges {1 2 5} $flit_gates
   create_generated_clock -name clk_dec -source [get_ports clk_lane] -edges {1 2 9} $dec_gates

OpenSTA traces each pin's source latency from the ``clk_lane`` port through
the trunk and the gate, so each region's divided clock carries its own
branch. ``clk_flit_out`` and ``clk_dec_out`` are generated with
``-divide_by 1`` on their ports from ``u_clock_flit_output.u_flit_out_gate``
and ``u_clock_acknak.u_dec_out_gate``. clk_lane needs no definition behind
its gates, because it passes the held-high gates as a gated clock. The ICG
enable and test inputs are timed as clock-gating checks from the kit's
library.

In ``scan_shift`` clk_flit and clk_dec are defined with ``-divide_by 1`` on
the same pins. Neither ``test_mode`` nor ``scan_en`` is set at its port in
that mode. OpenSTA disables the CLK to GCLK arc of an ICG whose SE input is
a constant 1, which would leave every register behind the gate untimed and
drop the source latency of the clocks generated on GCLK. The two ports are
instead timed as inputs on clk_lane, so that clk_lane passes every gate as
a gated clock, as in ``func``. Case values are set only where the mode
needs them: 1 at ``u_clock_entry.u_reset_control.u_test_buffer/Y`` (the
synchronizer bypass) and 0 at the ``ce_in`` pin of every SRAM. The SRAM
hold exclusion of that mode stays as it is. With these constraints no
register is unconstrained in either mode (``signoff run --early`` on the
synthesized netlist).

There is no multicycle path and no new exception. The existing bound on
``rst_lane_n`` (``set_max_delay`` of one clk_lane period and no hold check)
now also covers its paths to the test inputs of the fifteen clk_lane gates.
The ring exceptions are unchanged.

Deskew and register node
^^^^^^^^^^^^^^^^^^^^^^^^

``frx_deskew_control`` captures ``lane_skp_seen`` and ``lane_skp_lost`` in
boundary registers, collects sticky flags from the first pulse (``seen`` for
reports, ``missed`` for lost SKPs), and raises ``deskew_start`` when all
lanes have reported, when ``DESKEW_TIMEOUT`` has run out, or when a lane that
has reported or lost the round's SKP reports again. In the last case the new reports are
kept as the first ones of the next round. A register holds the lanes of the
round until its start has been sent, and only those lanes' copies load the
start. A round that is ready while a start is pending or high waits for it.
It uses the decision region's ``phase``. The lanes read ``deskew_start`` at clk_flit
edges, so the register that drives lane k is a copy placed at the lane's
site (``u_deskew_control.g_lane[k].start_copy``), clocked by the lane's
clk_lane gate, reset by that site's ``rst_lane``, and loaded from the same
next value as ``deskew_start`` itself, which stays in the decision region
for the controller's own feedback. The loop keeps one register each way and
its latency is unchanged.

The timeout comparison is registered a cycle ahead (``expire_due``), off the
path from the reports to the start copies, and counts from the round's third
cycle on, since every limit is at least 4. The flag that marks the third
cycle (``settled``) is a register, loaded from the next cycle's round state.
Reports that end a round while its start is pending or high are held in
registers and open the next round.

``frx_top_registers`` holds the top ring node. The clk_dec values (decision
status, occupancy, the clk_dec counters and ``RENAK_TIMEOUT``) and the
clk_lane values (``DESKEW_MISSING``, ``DESKEW_TIMEOUTS`` and
``DESKEW_TIMEOUT``) are copied to the ring by one continuous ``frx_handshake``
each, with the decision region's clocks and resets. The ring copy is held at
the reset values while its domain is in reset, and goes on while the ring is
in reset, so that the first read after ``rst_ring_n`` finds a recent copy. A control write crosses by
its own ``frx_control_crossing``. Until a copy taken after the write (or its
second send) arrives, a read of the control returns the written value. A
datapath reset that clears the control ends that wait, so that reads return
the cleared copy.

Clock regions
~~~~~~~~~~~~~

A region is the end of one branch of the clk_lane tree. Its gates stand
together at that point, and every register of the three clocks in the
region hangs on one of them. Each region is an instance of
``frx_clock_region`` at the top, and
the entry is ``frx_clock_entry``. Stage-1 copy ``g_copy[i]`` serves lane
site i for i = 0 to 7, then the west stack (8), east stack (9), assembly
(10), decision (11), flit output (12) and ack/NAK port (13). Positions are for the 432 x 172.8 um
outline: the centre column runs from x = 125.6 to 306.4 um, the west stack
from 126.6 to 170.1 um with its logic channel at 143.4 to 153.4 um, the east
stack from 261.9 to 305.4 um with its channel at 278.6 to 288.6 um, and the
keep-out from 201 to 231 um at the south edge. The bands within the
centre column are the starting bounds for placement.

.. list-table::
   :header-rows: 1

   * - Region
     - Instance
     - Place
     - Register groups and pins
   * - clock entry
     - ``u_clock_entry``
     - beside the ``clk_lane`` pin, west of the keep-out (x about 190 to
       200 um, y 0 to 20 um)
     - ``count``, ``flit_enable``, ``dec_enable``, ``g_copy[0:13]``,
       ``u_reset_control`` (``u_lane_sync``, ``release_count``,
       ``realign``, ``hold``)
   * - lane k site (k = 0 to 7)
     - ``u_clock_lane<k>``
     - in the channel at lane k's inner edge, beside its clock and reset
       pins at mid-height (east edge for lanes 0 to 3, west edge for lanes
       4 to 7)
     - lane k's ``clk_lane`` and ``clk_flit`` pins, ``u_copy``,
       ``rst_lane``, ``rst_flit``, ``rst_ring``,
       ``u_deskew_control.g_lane[k].start_copy``
   * - west stack
     - ``u_clock_west_stack``
     - logic channel of SRAMs 0 to 3, gates at mid-height
     - clock pins of SRAMs 0 to 3, ``u_hold_buffer.u_west_channel``,
       ``u_copy``, ``rst_lane``, ``rst_flit``, ``rst_dec``
   * - east stack
     - ``u_clock_east_stack``
     - logic channel of SRAMs 4 to 7, gates at mid-height
     - clock pins of SRAMs 4 to 7, ``u_hold_buffer.u_east_channel``,
       ``u_copy``, ``rst_lane``, ``rst_flit``, ``rst_dec``
   * - assembly
     - ``u_clock_assembly``
     - between the stacks, middle band (y about 75 to 130 um)
     - ``u_flit_assembly``, ``u_copy``, ``rst_flit``, ``rst_dec``
   * - decision
     - ``u_clock_decision``
     - between the stacks, south band around the keep-out (y up to about
       75 um)
     - ``u_flit_check``, ``u_decision``, ``u_slot_table`` (with its entry
       gates and its ``arrive_first`` and ``arrive_second`` copies),
       ``u_deskew_control`` except its lane copies, ``u_top_registers``,
       ``u_copy``, ``rst_lane``, ``rst_flit``, ``rst_dec``, ``rst_ring``
   * - flit output
     - ``u_clock_flit_output``
     - between the stacks, north band under the flit pins (y about 130 um
       to the north strip)
     - registers of ``u_hold_buffer`` outside its channels (Release),
       ``u_copy``, ``rst_flit``, ``rst_dec``
   * - ack/NAK port
     - ``u_clock_acknak``
     - east strip beside the ``acknak_*`` pins
     - ``u_acknak_port``, ``u_copy``, ``rst_dec``

Every region has a held-high ``u_lane_hold`` for its ``u_lane_gate``. Every
``frx_clock_region`` instance carries the same gates, and synthesis removes
those that a region leaves unconnected. The gates that remain, all
``frx_clock_gate`` with the kit's ICGx1, are these:

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Count
     - Drives
   * - ``u_clock_entry.u_lane_gate``
     - clk_lane
     - 1
     - the entry's registers
   * - ``u_clock_lane<k>.u_lane_gate``
     - clk_lane
     - 8
     - lane k's ``clk_lane`` pin and the site's clk_lane registers
   * - ``u_clock_lane<k>.u_flit_gate``
     - clk_flit
     - 8
     - lane k's ``clk_flit`` pin and the site's ``rst_flit``
   * - ``u_clock_<region>.u_lane_gate`` (west stack, east stack, assembly,
       decision, flit output, ack/NAK)
     - clk_lane
     - 6
     - the region's clk_lane registers, and in the stacks the SRAM clock pins
   * - ``u_clock_<region>.u_flit_gate`` (west stack, east stack, assembly,
       decision, flit output)
     - clk_flit
     - 5
     - the region's clk_flit registers
   * - ``u_clock_<region>.u_dec_gate`` (west stack, east stack, assembly,
       decision, flit output, ack/NAK)
     - clk_dec
     - 6
     - the region's clk_dec registers, in the decision region also the 128
       entry gates of the slot table
   * - ``u_clock_flit_output.u_flit_out_gate``
     - clk_flit
     - 1
     - ``clk_flit_out``
   * - ``u_clock_acknak.u_dec_out_gate``
     - clk_dec
     - 1
     - ``clk_dec_out``

That is 36 gates: 15 for clk_lane, 14 for clk_flit and 7 for clk_dec. The
queries ``*u_lane_gate.u_icg``, ``*u_flit_gate.u_icg`` and
``*u_dec_gate.u_icg`` return 15, 13 and 6 of them, and the two forwarding
gates have names of their own. At a lane site both gates hang on one branch
point and are the same cell, so that the lane's two clock pins see the same
cell delay at every corner. If the clock script resizes gates, it resizes
all gates of a region together.

Crossings
^^^^^^^^^

Every crossing among clk_lane, clk_flit and clk_dec of the present RTL is
listed below with the region in which it now lies. A copy is a register of
the launch clock placed in the capture's region and loaded from the same
next value as the original, so it adds no cycle. A stage is an added
register, which adds one cycle of its clock.

.. list-table::
   :header-rows: 1

   * - Launch (clock, unit)
     - Capture (clock, unit)
     - Region
     - Change
   * - ``boundary_*``, ``half0_*`` (clk_flit, ``u_flit_assembly``)
     - ``combined_*``, ``raw_*`` (clk_dec, ``u_flit_assembly``)
     - assembly
     - none
   * - ``half0_taken``, ``boundary_valid`` (clk_flit, ``u_flit_assembly``)
     - ``alloc_slot`` and ``taken_valid`` through ``arrive`` (clk_dec,
       ``u_slot_table``)
     - decision
     - copies ``u_slot_table.arrive_second`` (of ``boundary_valid``, from
       ``lane_valid[0]``) and ``arrive_first`` (of ``half0_taken``)
   * - ``alloc_slot`` (clk_dec, ``u_slot_table``)
     - ``sram_address`` (clk_lane, ``u_hold_buffer``)
     - each stack
     - copy ``write_slot_copy`` (clk_dec), then ``write_slot`` (clk_flit)
       in the channel
   * - ``arrive_first``, ``arrive_second`` (clk_flit, decision region),
       which select the next ``alloc_slot``
     - ``write_slot_copy`` (clk_dec, each channel)
     - each stack
     - copies ``arrive_first``, ``arrive_second`` of the channel, loaded
       from ``lane_valid[0]``; the decision region sends the two clk_dec
       candidates ``alloc_next_taken`` and ``alloc_next_kept``, and the
       channel selects with its own ``arrive``
   * - ``release_valid``, ``release_slot`` (clk_dec, ``u_decision``)
     - ``sram_enable``, ``sram_address`` (clk_lane, ``u_hold_buffer``)
     - each stack
     - copies ``release_valid_copy``, ``release_slot_copy`` in the channel
   * - ``boundary_valid``, ``boundary_data`` (clk_flit,
       ``u_flit_assembly``)
     - ``sram_enable``, SRAM ``wd_in`` (clk_lane, ``u_hold_buffer``)
     - each stack
     - stage ``write_data_n`` (clk_flit) and copy ``arrive_first`` in the channel
   * - SRAM ``rd_out`` (clk_lane, SRAM clock pin)
     - ``capture_data_n`` (clk_flit, ``u_hold_buffer``)
     - each stack
     - stage ``read_data`` (clk_flit) in the channel, ``capture_data_n`` moves
       to the flit output region
   * - ``release_valid`` (clk_dec, ``u_decision``)
     - ``read_valid`` (clk_flit, ``u_hold_buffer``)
     - flit output
     - copy ``release_valid_copy`` in the flit output region
   * - ``correction_byte``, ``correction_magnitude`` (clk_dec,
       ``u_hold_buffer``)
     - ``flit_data`` (clk_flit, ``u_hold_buffer``)
     - flit output
     - both ends stay in the region, and the new clk_flit registers
       ``class_byte``, ``class_magnitude`` lie between them
   * - ``phase`` (clk_lane, former divider)
     - ``read_half`` (clk_flit, ``u_hold_buffer``)
     - flit output
     - the region's own ``phase``
   * - ``deskew_start`` (clk_lane, ``u_deskew_control``)
     - deskew reader (clk_flit, inside lane k)
     - lane k site
     - copy ``g_lane[k].start_copy`` at the site
   * - ``rst_flit``, ``rst_dec`` (clk_lane, ``u_reset_control``)
     - every clk_flit and clk_dec register with a reset
     - every region
     - launch registers of the loads' own clock in each region
   * - ``rst_flit`` (clk_lane, ``u_reset_control``)
     - clk_flit registers inside lane k
     - lane k site
     - ``u_clock_lane<k>.rst_flit`` on the lane's clk_flit gate
   * - deskew FIFO writer and reader (clk_lane and clk_flit, inside lane k)
     - the other side of the FIFO
     - lane k site
     - none, both lane pins on gates of one branch point

The regions add their own crossings, each within the region: the reset bit
of ``u_copy`` (clk_lane) into ``rst_flit`` and ``rst_dec``, ``phase`` of the
stacks and the flit output (clk_lane) into their clk_flit registers, and the
enable bits of ``u_copy`` into the gates. Paths of one clock between
regions (lane outputs into the boundary registers, ``alloc_slot`` into
``combined_slot``, the release and slot copies' next values, ``read_data``
into ``capture_data_n``) are timed as ordinary paths of that clock.

In the decision region ``arrive_first`` and ``arrive_second`` are captured
only by registers at the leaves of the region's clk_dec tree,
``alloc_slot`` and ``taken_valid``. The slot table's entry gates
(``u_slot_table.g_entry[i].u_gate.u_icg``, 128 gates, ICGx3) and the entry
registers behind them, one entry-gate stage deeper (about 117 ps at SS on
the tenth pass), take their enables and data from clk_dec registers only
(Slot allocation). Until the tenth pass ``arrive`` drove the entry gates'
enables and the entry registers' data directly; it was then captured at two
depths of one tree, and neither a balance to the middle of the stage, nor
taps on the launch registers and pads at the gates, held both within the
arrival limit of 80 ps on the routed top (115.0 ps into the gates on the
ninth pass, 98.0 ps into the entry registers on the tenth, at SS). The
region's clk_dec tree is still balanced to the middle of its registers'
arrivals, so that the entry stage costs that clock's skew half of its
depth on either side.

Clock trees
~~~~~~~~~~~

The clock script builds one clk_lane tree from a buffer beside the
``clk_lane`` port to fifteen branch points, the entry and the fourteen
regions, and places each region's gates together at its branch point.
Behind the gates, each region has a local tree per gate.

Every local tree of every region is built to one common insertion target
at SS, the latest middle of any gate's or zone's register arrivals (the
decision region's clk_dec gate, whose entry registers are the deepest
sinks of the design, or one of the assembly's far zones). A lane site counts the lane's own tree behind
its pins. With every region's local trees ending at one target, the
skew of each clock across regions is the mismatch of the branches plus the
error of each local tree against the target. Of the 100 ps skew limit, at
most 40 ps is given to matching the branches at SS, and the remaining 60 ps
to the local trees, whose error must also keep every crossing within a
region under the specification's arrival limit of 80 ps at both corners.
The lane sites have no local tree beyond the lane's pins and a few
registers.

The former structure, a divider at the clock entry and a tree per divided
clock across the die, was built four times. On its last build the run
record Top placement, clock tree and routing, second pass, reports 209.7 ps
of clk_flit skew, 644.0 ps of clk_lane insertion, 201.7 ps between launch
and capture clocks at the top at SS (154.3 ps at FF) against 80 ps, and a
setup slack of -189.0 ps at SS from ``rst_dec``, then a clk_lane register,
into 373 clk_dec endpoints. Those figures are the reason for the present
structure. None of the present structure has been built yet.

Slot allocation
~~~~~~~~~~~~~~~

``frx_slot_table`` gives ``alloc_slot[6:0]``, a clk_dec register that always
names a free slot. A flit whose half 0 is captured at the boundary at clk_dec
edge f0 is written to the slot that ``alloc_slot`` holds just after f0.
``frx_slot_table`` forms ``arrive`` from its own clk_flit copies
``arrive_second`` (``lane_valid[0]`` at each clk_flit edge, as
``boundary_valid``) and ``arrive_first`` (``arrive_second`` one clk_flit edge
later, as ``half0_taken``), so it is high when a half was taken in either
clk_flit cycle of the current clk_dec period. The slot table sees at edge f2
that a flit took the slot, loads the next free slot, and holds the slot
taken in ``taken_slot`` with ``taken_valid``, both clk_dec registers. At the
next clk_dec edge it marks that entry undecided. Until then the taken slot
is left out of the free slots, so allocation proceeds as if the entry were
marked at f2; no result or release names it in that period, which two
assertions in ``frx_slot_table`` check on every bench run. Every entry
gate's enable and every entry register's data thus come from clk_dec
registers (Clock regions).
A misframed flit also takes a slot, so every arrival has exactly one result.

The next value of ``alloc_slot`` is one of two candidates, both formed in
the decision region: ``alloc_next_taken``, the lowest free slot other than
``alloc_slot``, and ``alloc_next_kept``, the lowest free slot. When no slot
is free, either falls back to the released slot or else the slot of the
discarded flit. ``arrive`` selects between them. Each stack channel of
``frx_hold_buffer`` keeps its own ``arrive_second`` and ``arrive_first``,
loaded from ``lane_valid[0]`` with the same reset as the slot table's, and
loads its copy ``write_slot_copy`` with the candidate that its own
``arrive`` selects. The copy therefore equals ``alloc_slot`` at every edge,
and every clk_flit to clk_dec path of the allocation lies within one
region. The channel takes the slot into ``write_slot`` at f1 and again at
f2.

Check pipeline
~~~~~~~~~~~~~~

``frx_flit_assembly`` registers the boundary at f0 (half 0) and f1 (half 1),
combines each half at f1 and f2, and presents the flit's combined syndromes,
CRC remainder, the 12 interpreted DLP bits as received, framing flag and
slot. A framing failure masks the FEC and CRC flags, so every failed flit has
exactly one cause. ``frx_flit_check``
registers the decode at f4 (stage D1) and the check at f6 (stage D2), and
presents to ``frx_decision``: ``result_valid``, ``result_slot``,
``result_pass``, ``result_fec_fail``, ``result_crc_fail``,
``result_framing``, ``result_corrected``, ``result_correction[44:0]`` (code c
in bits ``15c+14`` to ``15c``, position in the high 7 bits, magnitude in the
low 8), ``result_command[1:0]`` and ``result_sequence[9:0]``. ``frx_decision``
decides at f8 (stage D3), writes the slot table, and the port registers at
f10 (stage D4).

``frx_acknak_port`` tells the decision when an ack waits (``ack_waiting``)
and when it loads one (``ack_loaded``), both combinational in the cycle. The
decision's register ``ack_served`` notes an ack loaded since the last re-NAK
timeout. The timeout acts only in a cycle with ``nak_request`` low and either
``ack_served`` set or no ack waiting, and the timer holds at the timeout until
then.

Each bit of a half's CRC remainder is one XOR tree over the 512 bits of
``boundary_crc``. Its taps are the columns of ``x^(8(7-L)) mod G`` for lane L,
gathered at elaboration, so every lane is weighted in one step. Half 1's trees
feed ``combined_remainder`` together with half 0's registered remainder times
``x^1024``. That path launches on clk_flit and is captured at the next clk_dec
edge, 2 ns later. Written as a Horner chain of seven multiply-by-x^8 steps,
the path was a 30-level XOR chain and missed clk_dec by 67.5 ps on the placed
top. With the trees, the worst setup slack of the placed top was -9.0 ps.

Release
~~~~~~~

``frx_decision`` drives, from clk_dec registers, ``release_valid``,
``release_slot`` and ``release_correction``. The slot is freed one clk_dec
edge later. Each stack channel holds copies of ``release_valid`` and
``release_slot``, and the flit output region a copy of ``release_valid``,
all loaded at the same edge from the same next values as the originals. With
edge 0 the clk_dec edge at which ``release_valid`` rises, and edges counted
in clk_lane cycles, a release runs as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Region
     - Event
   * - 0
     - decision, stacks, flit output
     - release registers and their copies loaded
   * - 2
     - stacks, flit output
     - read of half 0 loaded into the SRAM controls; ``read_valid`` 1,
       ``read_half`` 0
   * - 3
     - stacks
     - SRAMs read half 0
   * - 4
     - stacks, flit output
     - read of half 1 loaded; ``read_data`` takes half 0; ``transfer_valid``
       1; ``correction_byte`` and ``correction_magnitude`` take
       ``release_correction``; the slot table frees the slot
   * - 5
     - stacks
     - SRAMs read half 1
   * - 6
     - stacks, flit output
     - ``read_data`` takes half 1; ``capture_data_n`` takes half 0 from both
       channels and ``class_byte``, ``class_magnitude`` its corrections;
       ``capture_valid`` 1
   * - 8
     - flit output
     - ``flit_data`` takes the corrected half 0, ``flit_valid`` 1,
       ``flit_half`` 0; ``capture_data_n`` takes half 1
   * - 10
     - flit output
     - ``flit_data`` takes the corrected half 1, ``flit_half`` 1

Half 0 therefore reaches ``flit_data`` at the fourth clk_flit edge after the
release, one clk_flit cycle later than with the former read capture beside
the output. The added cycle is the move from the channel's ``read_data`` to
``capture_data_n``, a plain clk_flit path of up to about 250 um, which keeps
the read capture at the SRAM pins and the correction beside the output
registers. It follows the decision, so the decision latency is unchanged. A
release in every clk_dec cycle still gives ``flit_valid`` high in every
clk_flit cycle.

The correction registers are clk_dec registers loaded at edge 4, but the two
halves now enter ``capture_data_n`` at edges 6 and 8, on either side of a
clk_dec edge. The code of each byte class is therefore selected into the
clk_flit registers ``class_byte`` and ``class_magnitude`` (8 bits for each
of the three classes) at every clk_flit edge, for the half that enters
``capture_data_n`` at the same edge. Byte q of half h belongs to code
(q + 2h) mod 3. At edge 8 they still read the correction loaded at edge 4,
because they sample it before it changes. ``read_half`` is bit 1 of the
flit output region's ``phase`` at each clk_flit edge, and ``read_valid``,
``transfer_valid``, ``capture_valid`` and ``flit_valid`` carry the release
to the output, with the half beside them. Bus byte q of ``capture_data_n``
comes from SRAM q mod 8, slot q div 8, which is in the west channel for
q mod 8 below 4. ``capture_data_n`` and ``flit_data`` have no enable, so
``flit_data`` holds the last captured word between flits.

SRAM control
~~~~~~~~~~~~

Each stack has its own channel module, ``frx_hold_channel``:
``u_hold_buffer.u_west_channel`` with ``g_sram[0]`` to ``g_sram[3]`` and
``u_hold_buffer.u_east_channel`` with ``g_sram[4]`` to ``g_sram[7]``, so the
SRAM instances keep their global index. A channel drives ``addr_in``,
``we_in`` and ``ce_in`` of its four SRAMs from its own clk_lane registers
``sram_enable``, ``sram_write`` and ``sram_address``, on the gate that also
clocks the SRAM pins. Its clk_flit registers ``write_data_n`` (the complement
of its 512 bits of ``boundary_data``, because its flip-flops have QN alone) and ``write_slot`` are loaded at every clk_flit edge from
``boundary_data`` and ``write_slot_copy``. The channel's ``arrive_first``
holds the valid of the half in ``write_data_n``, since it is
``boundary_valid`` one clk_flit edge later.

Edges are numbered from a clk_dec edge, so clk_flit edges are even. At an
even edge, where the channel's ``phase`` before the edge is odd, the
controls are loaded with a pending read, ``ce_in`` from
``release_valid_copy`` and the row ``{release_slot_copy, phase[1]}``,
performed at the next odd edge. At an odd edge they are loaded with a write,
``ce_in`` from ``arrive_first`` and the row ``{write_slot, ~phase[1]}``,
performed at the next even edge. The half bit of a write is the inverse of
the former one because the half reaches ``write_data_n`` one clk_flit cycle
after the boundary. ``ce_in`` is low in cycles without an access and
whenever ``scan_en`` is high. For a flit whose half 0 is in the boundary
register from clk_dec edge f0, in slot S:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0 (f0)
     - boundary takes half 0; ``alloc_slot`` and ``write_slot_copy`` hold S
   * - 2 (f1)
     - ``write_data_n`` takes half 0, ``arrive_first`` its valid,
       ``write_slot`` S;
       boundary takes half 1
   * - 3
     - controls loaded with the write of row ``{S, 0}``
   * - 4 (f2)
     - SRAMs write half 0; ``write_data_n`` takes half 1, ``write_slot`` S
       again, because it samples ``write_slot_copy`` before its update
   * - 5
     - controls loaded with the write of row ``{S, 1}``
   * - 6 (f3)
     - SRAMs write half 1

Each half is written one clk_flit cycle later than before. Writes still use
the even edges and reads the odd ones. A slot released at edge 0 can go to
a flit at the boundary from edge 4 at the earliest, whose half 0 is written
at edge 8, after both reads of the released flit (edges 3 and 5). The write
data still launches on clk_flit at the edge at which the SRAMs sample the
word before it, so the hold race on the write bits stays, now between
registers and SRAM pins of one region.

Scan
----

Every flip-flop (DFFHQNx1) is replaced by the scan flop SDFHx1 before
placement, so that placement sees its size. The chains are stitched by
location after global placement. The flops of each clock are taken in a
serpentine of horizontal bands, and a lockup latch (DLLx1) is inserted at
every change of clock along a chain. No chain ends on the first stage of a
crossing, and no such stage feeds a lockup latch, because the crossing check
fails a first stage that feeds anything but its second stage. A chain that
holds clk_lane flops ends on one, since the scan ports are timed on clk_lane.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan ports
     - Flip-flops per chain
   * - lane
     - 2
     - ``scan_in[1:0]``, ``scan_out[1:0]``
     - 1,119 (2,238 in all, with 2 lockup latches)
   * - top, own chains
     - 8
     - bits 16 to 23
     - 1,281
   * - top, through the lanes
     - 16
     - bits 0 to 15
     - 1,119 in the lane and about 161 at the top

The top has 12,825 flip-flops. In eight chains of its own they would be 1,604
long, over the target of 1,500, so each of the sixteen lane chains also takes
about 161 top flip-flops on its way to ``scan_out[15:0]``. At the top every 40
chain neighbours share a scan-enable buffer, because repair stalls on a
``scan_en`` net with 12,825 loads.
