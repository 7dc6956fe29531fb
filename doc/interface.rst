Interface
=========

This page lists every port and register of Chasm-FRX and what you see at
them. The rules behind the values are in :doc:`specification`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_lane``
     - in
     - 1
     -
     - south, beside the keep-out
     - 1.0 GHz from the PHY's PLL
   * - ``rst_lane_n``
     - in
     - 1
     - asynchronous
     - south, beside the keep-out
     - reset of clk_lane, clk_flit and clk_dec logic, low for at least 16
       clk_lane cycles
   * - ``pipe_rx_data``
     - in
     - 512
     - clk_lane
     - south, in lane order
     - lane L in bits ``64L+63`` to ``64L``
   * - ``pipe_rx_valid``
     - in
     - 8
     - clk_lane
     - south
     - one bit a lane
   * - ``pipe_rx_start_block``
     - in
     - 8
     - clk_lane
     - south
     - first word of a flit or ordered set
   * - ``pipe_rx_ordered_set``
     - in
     - 8
     - clk_lane
     - south
     - word belongs to an ordered set
   * - ``flit_data``
     - out
     - 1024
     - clk_flit
     - north
     - corrected half flit; byte ``q`` of the bus is flit byte ``128h + q``
   * - ``flit_valid``
     - out
     - 1
     - clk_flit
     - north
     - a half is presented; no backpressure
   * - ``flit_half``
     - out
     - 1
     - clk_flit
     - north
     - 0 for bytes 0 to 127, 1 for bytes 128 to 255
   * - ``clk_flit_out``
     - out
     - 1
     -
     - north
     - forwarded clk_flit
   * - ``acknak_data``
     - out
     - 16
     - clk_dec
     - east
     - ack/NAK message
   * - ``acknak_valid``
     - out
     - 1
     - clk_dec
     - east
     - message valid
   * - ``acknak_ready``
     - in
     - 1
     - clk_dec
     - east
     - message taken at a clk_dec edge with valid and ready high
   * - ``clk_dec_out``
     - out
     - 1
     -
     - east
     - forwarded clk_dec
   * - ``clk_ring``
     - in
     - 1
     -
     - west
     - 100 MHz, asynchronous
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - west
     - reset of the ring, low for at least 8 clk_ring cycles, with
       ``ring_in_valid`` low for at least one of them
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 16, 1
     - clk_ring
     - west
     - ring input
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 16, 1
     - clk_ring
     - west
     - ring output
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - makes every clock gate pass clk_lane, bypasses the reset
       synchronizers, disables the SRAMs
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - clk_lane in scan shift
     - west
     - chains 2L and 2L+1 run through lane L, chains 16 to 23 through the top

Flit output
~~~~~~~~~~~

A released flit appears as two consecutive clk_flit cycles with
``flit_valid`` high, ``flit_half`` 0 then 1. Half 0 is
registered at the fourth clk_flit edge after the clk_dec edge at which the
flit is released. Flits appear in sequence order,
each exactly once, with every correctable byte corrected. Between flits
``flit_valid`` is low, and ``flit_data`` is then not defined.

Ack/NAK port
~~~~~~~~~~~~

Messages are described in :doc:`specification`. When an ack and a NAK are
both waiting, the NAK goes first. When several NAKs are due, the oldest goes
first. The order of a NAK relative to an ack that was already presented is
fixed, because a presented message is held until taken.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
   * - ``pipe_rx_data``, ``pipe_rx_valid``, ``pipe_rx_start_block``, ``pipe_rx_ordered_set``
     - in
     - 64, 1, 1, 1
     - clk_lane
     - south
   * - ``lane_index``
     - in
     - 3
     - static strap
     - south
   * - ``lane_data``, ``lane_syndrome``, ``lane_crc``
     - out
     - 128, 48, 64
     - clk_flit
     - east (inner)
   * - ``lane_valid``, ``lane_half``
     - out
     - 1, 1
     - clk_flit
     - east
   * - ``lane_skp_seen``, ``lane_skp_lost``
     - out
     - 1, 1
     - clk_lane
     - east
   * - ``deskew_start``
     - in
     - 1
     - clk_lane
     - east
   * - ``clk_lane``, ``clk_flit``, ``clk_ring``
     - in
     - 1 each
     -
     - east
   * - ``rst_lane``, ``rst_flit``, ``rst_ring``
     - in
     - 1 each
     - clk_lane, clk_flit, clk_ring
     - east
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_valid``
     - in, out
     - 16 and 1 each
     - clk_ring
     - north
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - clk_lane in scan shift
     - north
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - north

``rst_lane`` and ``rst_flit`` of lane k are driven by registers at the
lane's site on the same gates as the lane's ``clk_lane`` and ``clk_flit``
pins, so ``rst_flit`` is a clk_flit register output and changes only in a
cycle that begins at a clk_flit rising edge. Both fall at the same edge,
and ``deskew_start`` comes from a clk_lane register at the same site. Lane outputs are
registered; ``lane_skp_seen`` and ``lane_skp_lost`` are one-cycle pulses.

Registers
---------

Lane node registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Bits
   * - 0x00
     - ``LANE_ID``
     - read
     - strap
     - lane index
     - 2 to 0 lane index
   * - 0x01
     - ``LANE_STATUS``
     - read
     - clk_lane
     - 0
     - 0 aligned (a SKP seen since reset), 1 overflow (sticky until the next
       SKP after an overflow)
   * - 0x02
     - ``LANE_CONTROL``
     - read and write
     - clk_lane
     - 0
     - 0 descrambler disable
   * - 0x03
     - ``SKP_COUNT``
     - read
     - clk_lane
     - 0
     - 15 to 0 SKP ordered sets recognized, wrapping
   * - 0x04
     - ``OS_DROPPED``
     - read
     - clk_lane
     - 0
     - 15 to 0 other ordered sets dropped, wrapping
   * - 0x05
     - ``FIFO_OVERFLOWS``
     - read
     - clk_lane
     - 0
     - 15 to 0 words dropped at a full FIFO, wrapping

Top node registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Bits
   * - 0x00
     - ``TOP_ID``
     - read
     - constant
     - 0xF6C0
     - identification
   * - 0x01
     - ``RENAK_TIMEOUT``
     - read and write
     - clk_dec
     - 0x0100
     - 15 to 0 clk_dec cycles before missing numbers are NAKed again, at
       the earliest once the NAKs due before have been sent; 0 acts as 1
   * - 0x02
     - ``DESKEW_TIMEOUT``
     - read and write
     - clk_lane
     - 0x000A
     - 7 to 0 clk_lane cycles from the first SKP report to a forced start;
       values below 4 act as 4. It must exceed the 8 ns skew limit; a larger
       value lets the earliest lane's FIFO overflow at a forced start.
   * - 0x03
     - ``DECISION_STATUS``
     - read
     - clk_dec
     - 0x0400 (0 from the start of ``rst_lane_n`` until 4 clk_ring cycles
       after the block takes PIPE data again)
     - 9 to 0 E, 10 known, 11 missing set not empty
   * - 0x04
     - ``DESKEW_MISSING``
     - read
     - clk_lane
     - 0
     - 7 to 0 lanes silent at the last forced start
   * - 0x05
     - ``OCCUPANCY``
     - read
     - clk_dec
     - 0
     - 7 to 0 accepted flits in slots
   * - 0x10
     - ``FLITS_ACCEPTED``
     - read
     - clk_dec
     - 0
     - 15 to 0, wrapping
   * - 0x11
     - ``FLITS_CORRECTED``
     - read
     - clk_dec
     - 0
     - flits with at least one corrected byte, also when another code is
       uncorrectable
   * - 0x12
     - ``FEC_FAILS``
     - read
     - clk_dec
     - 0
     - flits with an uncorrectable code
   * - 0x13
     - ``CRC_FAILS``
     - read
     - clk_dec
     - 0
     - flits that pass FEC and fail the CRC
   * - 0x14
     - ``DUPLICATES``
     - read
     - clk_dec
     - 0
     - good flits discarded as old or already held
   * - 0x15
     - ``CAP_DISCARDS``
     - read
     - clk_dec
     - 0
     - good flits discarded beyond the window or at the cap
   * - 0x16
     - ``NAKS_SENT``
     - read
     - clk_dec
     - 0
     - NAK messages taken by the transmit side (``acknak_valid`` and
       ``acknak_ready`` high)
   * - 0x17
     - ``DESKEW_TIMEOUTS``
     - read
     - clk_lane
     - 0
     - forced deskew starts
   * - 0x18
     - ``FRAMING_ERRORS``
     - read
     - clk_dec
     - 0
     - flits failed for disagreeing lanes or phase
   * - 0x19
     - ``UNNUMBERED``
     - read
     - clk_dec
     - 0
     - good flits discarded while the implied number was not known

Writes to a lane's or the top's datapath controls are refused (done clear)
from the start of ``rst_lane_n`` until 4 clk_ring cycles after the block
takes PIPE data again, because the reset state crosses to the ring through a
synchronizer.

Every counter wraps at 16 bits. A read of an address that is not listed
returns 0 with done set, and a write to one is ignored and comes back with
done set. All counters of a node are copied together, so two
counters read from one snapshot are consistent with each other.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - ack/NAK port
     - a NAK due and an ack due in one cycle
     - the NAK is presented first, the ack in a later cycle
   * - ack/NAK port
     - a re-NAK timeout while a NAK is due or an ack waits
     - the timeout waits until the due NAKs have been loaded and the waiting
       ack has been loaded once, then makes every missing number due
   * - deskew control
     - a lane's report of its next SKP while a round is still collecting
     - the round ends with a start for the lanes that had reported, and the
       report opens the next round
   * - missing set
     - a NAK sent for n in the cycle where n is accepted
     - the NAK is still taken, and the replay is discarded as a duplicate
   * - slot table entry
     - a release and an allocation when no other slot is free
     - the allocation takes the slot released one clk_dec edge earlier,
       whose halves have been read by then, or else the slot of a flit
       discarded at this edge
   * - hold buffer SRAM
     - a write and a read in one clk_flit cycle
     - never on one clk_lane edge: writes use the even edge, reads the odd
   * - ring node control
     - a ring write while an earlier write to that node is crossing
     - the later write is refused, done clear. Outside a reset, a write
       whose header comes at least 10 clk_ring cycles after the header of
       the node's previous write is served.
   * - ring node control
     - a ring write while its datapath domain is in reset
     - refused, done clear
   * - ring node control
     - ``rst_lane_n`` falling while a taken ``LANE_CONTROL``,
       ``RENAK_TIMEOUT`` or ``DESKEW_TIMEOUT`` write is crossing, or within
       6 clk_ring cycles after the crossing completes
     - applied once the datapath leaves reset, and reads return the written
       value meanwhile; within the 6 cycles the write may instead be
       cleared, and reads then return the reset value. When ``rst_ring_n``
       falls too, the write may be dropped, and reads then return the reset
       value, which the datapath uses.
   * - counter
     - an event in the cycle where the counter is copied
     - the event is in this copy or the next, never lost
