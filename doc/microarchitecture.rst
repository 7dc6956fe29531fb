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
   * - ``rtl/common/frx_clock_mux.sv``
     - ``frx_clock_mux``
     - any
     - test clock multiplexer wrapper
   * - ``rtl/common/frx_handshake.sv``
     - ``frx_handshake``
     - both
     - four-phase bus crossing with the bus held stable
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
   * - ``rtl/top/frx_clock_divider.sv``
     - ``frx_clock_divider``
     - clk_lane
     - divide-by-2 and divide-by-4 with realignment and test bypass
   * - ``rtl/top/frx_reset_control.sv``
     - ``frx_reset_control``
     - clk_lane, clk_ring
     - reset synchronizers, sequencing and distribution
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
     - clk_dec
     - slot state, sequence numbers, corrections, allocator, number map
   * - ``rtl/top/frx_acknak_port.sv``
     - ``frx_acknak_port``
     - clk_dec
     - message choice and port register
   * - ``rtl/top/frx_hold_buffer.sv``
     - ``frx_hold_buffer``
     - clk_lane, clk_flit, clk_dec
     - SRAM control, read capture, correction on read, flit output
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

``frx_clock_mux``: ports ``clk_functional``, ``clk_test``, ``select_test``,
``clk_out``.

``frx_handshake #(WIDTH, RESET_VALUE)``: source side ``src_clk``, ``src_rst``,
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

``frx_ring_node``: ports ``clk_ring``, ``rst_ring``, ``node_id[3:0]``,
``ring_in_data``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``,
and the local access ``access_address[7:0]``, ``read_data[15:0]``
(combinational from the register block for ``access_address``),
``write_ready`` (combinational, the write at ``access_address`` can be served
now), ``write_valid`` (pulse), ``write_data[15:0]``. The node registers
every word. It decides done at the header and performs the access at the data
word, so ``access_address`` follows the incoming header's address in the
header cycle and holds it in the data cycle. A valid word that does not
directly follow a header starts a new frame.

Lane
----

``frx_lane`` instantiates ``frx_lane_input``, ``frx_deskew_fifo``,
``frx_lane_partials`` and ``frx_lane_registers``. Stage timing at clk_lane:
input register at cycle 1, then at cycle 2 the descrambled word is written
into the FIFO and the SKP flag register (which drives ``lane_skp_seen``) is
set. The FIFO entry is the descrambled-word register because the top can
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
until then the writer treats the FIFO as empty.

Counters ``SKP_COUNT``, ``OS_DROPPED`` and ``FIFO_OVERFLOWS`` count at
clk_lane and are copied to the ring domain by one ``frx_handshake`` of 48
bits; ``LANE_STATUS`` crosses through ``frx_sync``; ``LANE_CONTROL`` crosses
by a ``frx_handshake`` of 1 bit.

The ring side also synchronizes ``rst_lane`` and the ``LANE_CONTROL`` value in
use, together with the status bits. While the synchronized reset is high,
control writes are refused and the counter copy reads as zero until a copy
taken after the reset arrives. A ``LANE_CONTROL`` read returns the written
value until its handshake has completed, and the synchronized lane value
after that.

Top
---

Clocks and resets
~~~~~~~~~~~~~~~~~

``frx_clock_divider`` makes ``clk_flit`` and ``clk_dec`` from a 2-bit counter
and an enable register for each, followed by ``frx_clock_gate`` on clk_lane and
``frx_clock_mux`` (clk_lane in test mode). It also gives ``phase[1:0]``, the
counter value, which is 0 in the clk_lane cycle that starts at a clk_dec
rising edge. Once the divider has sampled its input ``realign`` (from
``frx_reset_control``) high, the counter holds 2 and neither clock rises again
until the second edge after ``realign`` falls, where both rise together.
``frx_reset_control`` holds it for four cycles.
The generated clocks are defined on the output pin ``Y`` of the cells
``u_clock_divider/u_flit_mux/u_mux`` and ``u_clock_divider/u_dec_mux/u_mux``.

``frx_reset_control`` synchronizes both reset ports, sequences the realignment
and gives ``rst_lane``, ``rst_flit``, ``rst_dec`` (all clk_lane registers) and
``rst_ring`` (clk_ring), each with one distribution register for every lane and
one for the top, so all copies change on the same edge. In test mode the
synchronizers are bypassed by the reset ports. After the request falls, the
realignment starts at once and the resets are released 17 cycles later, so
that the clk_flit and clk_dec domains see the common rising edge and two
more clk_dec edges in reset and leave it at the next clk_dec edge. The
distributed resets change only at an edge that starts a cycle with an odd
phase.

``frx_deskew_control`` captures ``lane_skp_seen`` in one boundary register,
collects sticky flags from the first report, and raises ``deskew_start`` from
one register when all lanes have reported or ``DESKEW_TIMEOUT`` has run out.

``frx_top_registers`` holds the top ring node. The clk_dec values (decision
status, occupancy, the clk_dec counters and ``RENAK_TIMEOUT``) and the
clk_lane values (``DESKEW_MISSING``, ``DESKEW_TIMEOUTS`` and
``DESKEW_TIMEOUT``) are copied to the ring by one continuous ``frx_handshake``
each. The ring copy is held at the reset values while its domain is in
reset. A control write crosses by its own ``frx_handshake``. Until a copy
taken after the write arrives, a read of the control returns the written
value.

Clock trees
~~~~~~~~~~~

The trees are built by ``clock_tree_synthesis`` with LVT buffers, and in the
lane nothing more is done. At the top (``flow/cts.tcl``):

- The divider is placed at the clk_lane pin. Its two clock gates are sized
  from ICGx1 to ICGx5: at SS the ICGx1 gates took 160 to 190 ps into their
  test multiplexers, with 300 to 390 ps of slew.
- The divider's clock gates and test multiplexers are taken off the tree and
  fed from the clk_lane root, so that the divided clocks start where the
  clk_lane tree starts. The divider's registers stay on the tree.
- After the tree, one BUFx16f beside the clk_lane port drives the root: the
  port's driver in the constraints (BUFx2) took 90 ps into 30 fF.
- Each SRAM clock pin is taken off the tree before it is built, and clocked
  by a buffer of its own fed from the net that feeds the leaf buffer of the
  nearest clk_lane register. Left to itself, the tree builder gives the
  macros a tree of their own, which clocked them well ahead of the registers
  that launch their write data.
- clk_lane, clk_flit and clk_dec are balanced at SS by buffers inserted
  ahead of the earlier trees, until the mean register arrival of each is
  within 20 ps of the latest. A clock's registers are those whose clock pin
  carries that clock alone: ``all_registers -clock clk_lane`` also returns
  the registers behind the dividers.

With the ICGx1 gates, RVT buffers and no port buffer, the divided clocks'
mean arrival at SS was about 790 ps on the first trial placement with scan,
and clk_lane was padded to match, over the specification's 600 ps limit. On
the trial placement of this pass the divided clocks arrived at 573 ps
(clk_dec) and clk_lane was padded from 320 to 561 ps.

Slot allocation
~~~~~~~~~~~~~~~

``frx_slot_table`` gives ``alloc_slot[6:0]``, a clk_dec register that always
names a free slot. A flit whose half 0 is captured at the boundary at clk_dec
edge f0 is written to the slot that ``alloc_slot`` holds just after f0.
``frx_flit_assembly`` gives ``arrive``, high when a half was taken in either
clk_flit cycle of the current clk_dec period, so ``frx_slot_table`` sees at
edge f2 that a flit took the slot, marks it undecided and loads the next free
slot. A misframed flit also takes a slot, so every arrival has exactly one
result. ``frx_hold_buffer`` takes the slot
at clk_lane edge f0 + 1.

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
edge later. ``frx_hold_buffer`` loads the read address of half 0 at the
clk_flit edge after the release edge and half 1 one clk_flit edge later,
reads at the odd clk_lane edges, captures each half at the following clk_flit
edge and registers the corrected half into ``flit_data``. It holds the
released correction in a clk_dec register for both halves. ``flit_data`` has
no enable, so it holds the last captured word between flits.

SRAM control
~~~~~~~~~~~~

The SRAM ``addr_in``, ``we_in`` and ``ce_in`` come from clk_lane registers.
At an odd clk_lane edge they are loaded with the write of the half now in the
boundary register (performed at the next even edge). At an even edge they
are loaded with a pending read (performed at the next odd edge). ``ce_in`` is
low in cycles without an access and whenever ``scan_en`` is high.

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
