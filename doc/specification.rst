Chasm-FRX specification
=======================

Chasm-FRX is the receive link layer of one PCIe 6.0 x8 port in flit mode at
64 GT/s. It takes 64 bits a lane every clk_lane cycle from the PHY, recovers
one 256-byte flit every 4 ns, corrects up to one byte in each of its three
interleaved codes, checks the CRC-64, decides whether to accept, discard or
selectively NAK the flit, and releases good flits in sequence order to the
transaction layer. The block is built in ASAP7 for 1.0 GHz at the slow corner.

This document is the specification that the RTL, the reference model
(``model/``), the Murphi models (``formal/``) and the testbench (``tb/``) are
written from. The ports and registers are listed in :doc:`interface`, the
internal unit boundaries in :doc:`microarchitecture`, and the floorplan and
its derived sizes in :doc:`floorplan`.

Levels
------

The block has two levels. The lane partition ``frx_lane`` is hardened once and
placed eight times. The top ``chasm_frx`` holds the clock entry and region
gates, reset sequencing, deskew control, flit assembly, FEC decode, CRC check, the
decision logic, the hold buffer with its eight SRAMs and slot table, the
output register, the ack/NAK port and a register ring node.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - partition
     - ``frx_lane``
     - 8 (``u_lane0`` to ``u_lane7``)
     - input register, descrambler, ordered-set detect, deskew FIFO,
       64-to-128-bit conversion, partial syndromes, partial CRC-64, ring node
   * - top
     - ``chasm_frx``
     - 1
     - everything else

The lane is instantiated without parameter overrides. Its only per-instance
input is the static strap ``lane_index[2:0]``, tied at the top. The sizing
parameter ``DESKEW_DEPTH`` lives in the package ``frx_lane_pkg``.

The planned sizes are the cell counts of the first synthesis at a
``DESKEW_DEPTH`` of 24 (``runs/cells.csv``), which replace the requirements'
estimates:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells at synthesis
     - Requirements' estimate
     - ``cells`` in the locked limits
   * - ``frx_lane``
     - 11,245 each
     - 24,000 each
     - 48,000
   * - ``chasm_frx``
     - 48,510 (50,900 with the clock regions, mapped flat)
     - 17,000
     - 34,000

The lane is about half its estimate even at the largest valid depth,
because its function needs no more. The top is larger, mostly in the slot
table (14,346 cells) and the flit assembly (10,399). Neither level is padded
or cut to reach an estimate. The ``cells`` entry of a locked limits file is
the ceiling of the sign-off size check, which allows at most 1.5 times it at
synthesis, and is set at twice the level's estimate. It is not a size target.

The clock regions added 5,292 cells to the top, nearly all in the hold
buffer (5,635 to 9,919), whose SRAM stacks now stage their write data and
capture their read data in their own channels (2,048 registers and their
drivers). Mapped with its units kept, that put the top at 52,465 cells,
buffers and ties aside, over the size check's ceiling of 51,000. The top is
now mapped flat, so that the inverter that every register needs on its
output (the kit's flops have QN alone) folds into the logic of the next
unit, and it comes to 50,900 cells, 50,881 of them logic. Its per-unit
counts in ``runs/cells.csv`` then give each logic cell to the unit whose
register or output its cone drives, so logic that reads one unit's
registers for another (the slot table's read logic for the decision) counts
in the reader.

Flit format
-----------

A flit holds bytes 0 to 255.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 235
     - TLP content, passed to the transaction layer
   * - 236 to 241
     - DLP. Byte 236 holds the replay command in bits 7 and 6 and sequence
       number bits 9 and 8 in bits 1 and 0. Byte 237 holds sequence number
       bits 7 to 0. Bytes 238 to 241 and bits 5 to 2 of byte 236 are not
       interpreted by this block.
   * - 242 to 249
     - CRC-64 of bytes 0 to 241, bit 63 in bit 7 of byte 242, bit 0 in bit 0
       of byte 249
   * - 250 to 255
     - FEC check bytes, two for each code

Every flit carries a 10-bit sequence number, either stated or implied.

.. list-table::
   :header-rows: 1

   * - Replay command
     - Meaning of the sequence field
     - Number of this flit
   * - 00 (explicit)
     - the flit's own number
     - the sequence field
   * - 01 (ack), 10 (NAK), 11 (selective NAK)
     - acknowledge information for the opposite direction
     - implied, one more than the previous flit's number

The acknowledge information of the opposite direction is not acted on here.
It reaches the transmit side inside the released flit (bytes 236 and 237 of
``flit_data``).

The block relies on three rules of the link partner's transmitter. It sends
an explicit number on the first flit of every replay and whenever a flit's
number is not one more than the previous flit's. It keeps at most 128 flits
unacknowledged, so no new flit is ever beyond the window. It replays from its
oldest unacknowledged flit when its own replay timer expires, which recovers
flits that failed while the implied number was not known.

Lane striping
~~~~~~~~~~~~~

Byte ``p`` of a flit travels on lane ``L = p mod 8``. Lane L therefore carries
32 bytes of each flit, four 64-bit words, and byte ``p = 128h + 8i + L`` is slot
``i`` (0 to 15) of half ``h`` (0 or 1) on lane L. Within a lane's 64-bit word,
byte ``j`` of the word occupies bits ``8j+7`` to ``8j``, and the earlier byte of
the lane stream is the lower byte. The first two words of a flit on a lane are
half 0 and the last two are half 1. At the lane output, slot ``i`` is bits
``8i+7`` to ``8i`` of ``lane_data[127:0]``, so the half's first word is in bits
63 to 0.

FEC
---

Codes and locators
~~~~~~~~~~~~~~~~~~

The flit carries three interleaved single-symbol-correcting codes over
GF(2^8), built with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
and alpha = 0x02. Byte ``p`` belongs to code ``c = p mod 3``. Code 0 covers 86
bytes, codes 1 and 2 cover 85 each. The locator exponent of byte p is

   ``e(p) = (L + 9 (16h + i)) mod 255``  with ``p = 128h + 8i + L``

and is distinct among the bytes of each code. The check bytes are

.. list-table::
   :header-rows: 1

   * - Code
     - Check bytes
   * - 0
     - 252, 255
   * - 1
     - 250, 253
   * - 2
     - 251, 254

The transmitter chooses the two check bytes of each code so that both
syndromes of the code are zero:

   ``S0(c) = sum of b(p)`` and ``S1(c) = sum of b(p) * alpha^e(p)``, over all p
   with ``p mod 3 = c``

Sums are XOR and products are in GF(2^8).

Lane partials
~~~~~~~~~~~~~

Because the code of a byte changes with the lane and the half, a lane cannot
compute per-code syndromes. Instead, for each half, it computes two partial
syndromes for each slot class ``k = i mod 3``:

   ``P0(k) = sum of b(i)`` and ``P1(k) = sum of b(i) * alpha^(9i)``, over the
   slots i of the half with ``i mod 3 = k``

The weights depend only on the slot, so all eight lanes are identical. The
lane sends the six bytes as ``lane_syndrome[47:0]`` with class k's P0 in bits
``16k+7`` to ``16k`` and P1 in bits ``16k+15`` to ``16k+8``.

The top maps class k of lane L in half h to code ``(L + 2k + 2h) mod 3`` and
adds

   ``S0(c) += P0(k)`` and ``S1(c) += alpha^(L + 144h) * P1(k)``

over all lanes and both halves. The lane factor alpha^L and the half factor
alpha^144h are fixed multiplications.

Decoding
~~~~~~~~

Each code is decoded alone.

.. list-table::
   :header-rows: 1

   * - S0
     - S1
     - Result
   * - 0
     - 0
     - no error
   * - not 0
     - not 0
     - the exponent ``e = (log S1 - log S0) mod 255`` is looked up among the
       code's bytes; if a byte p of code c has ``e(p) = e``, byte p is
       corrected by XOR with S0, else the code is uncorrectable
   * - one of them 0
     -
     - uncorrectable

A correction is recorded as a 7-bit position ``j = p div 3`` (so
``p = 3j + c``) and an 8-bit magnitude. A magnitude of zero means no
correction. The flit fails FEC when any code is uncorrectable. A corrected
flit is counted in ``FLITS_CORRECTED`` even when its CRC then fails.

CRC-64
------

The CRC uses the generator polynomial of ECMA-182,
G = x^64 + 0x42F0E1EBA9EA3693, with an initial value of zero, no reflection
and no final inversion. A byte enters most significant bit first, so byte b
is the polynomial ``b(x) = sum of b[k] x^k``. The transmitted value is

   ``C = (sum over p = 0..241 of b(p)(x) x^(8(241-p))) x^64 mod G``

stored in bytes 242 to 249. The receiver checks the remainder of bytes 0 to
249 instead, which is zero exactly when the flit is intact:

   ``R' = sum over p = 0..249 of b(p)(x) x^(8(249-p)) mod G``

Lane partial
~~~~~~~~~~~~

Each lane computes, for each half,

   ``Q(L,h) = sum over i = 0..15 of m(p) b(p)(x) x^(64(15-i)) mod G``

where ``m(p)`` is 1 for ``p <= 249`` and 0 for the six check bytes (half 1,
slot 15, lanes 2 to 7). The lane sends Q as ``lane_crc[63:0]``, with the
coefficient of x^63 in bit 63.

Combination at the top
~~~~~~~~~~~~~~~~~~~~~~

The top weights each lane's partial by its distance from lane 7 and adds the
eight products:

   ``R(h) = sum over L of Q(L,h) x^(8(7-L)) mod G``

This is the Horner chain ``acc = acc x^8 + Q(L,h)`` over L from 0 to 7, written
as one sum. The top then forms ``R = R(0) x^1024 + R(1) mod G``. R equals
``R' x^48 mod G``, so R is zero exactly when R' is.

Correction and check
~~~~~~~~~~~~~~~~~~~~

The CRC of the corrected flit is the remainder of the received flit plus the
remainder of the correction pattern:

   ``Rc = R + sum over corrected codes of m(x) x^(8(255-p)) mod G``, for
   corrected bytes ``p <= 249``

The flit passes the CRC when Rc is zero. Each code has its own correction
engine at clk_dec: a table indexed by the position j that holds the weight
``x^(8(255-p)) mod G`` for each byte ``p <= 249`` of the code and zero for its
two check bytes, a carry-less multiply by the 8-bit magnitude, and a
reduction modulo G.

Lane receive path
-----------------

PIPE words
~~~~~~~~~~

Each clk_lane cycle a lane receives ``pipe_rx_data`` (64 bits),
``pipe_rx_valid``, ``pipe_rx_start_block`` and ``pipe_rx_ordered_set``. A word
with valid low is dropped. Every ordered set is four words long, with
``pipe_rx_ordered_set`` high on all four and ``pipe_rx_start_block`` high on the
first. While the link is up, the only ordered set between flits is SKP; any
other ordered set means the link is leaving L0, and alignment is restored by
the next SKP. The skew between lanes changes only while the link is out of
L0, with the first word of the next SKP on any lane at least 48 clk_lane
cycles after the last flit word on any lane. Data words have ``pipe_rx_ordered_set`` low; ``pipe_rx_start_block``
marks the first word of each flit and is not checked on data words. The PHY
presents a valid word in every cycle while the link is up, and ordered sets
appear only between flits. There is no idle flit, so in L0 every word between
two SKP ordered sets belongs to a flit.

SKP ordered set
~~~~~~~~~~~~~~~

A SKP ordered set is four words. Words 0 to 2 are all 0x99 bytes
(0x9999_9999_9999_9999) and word 3 is seven 0x99 bytes followed by 0xE1 in
byte 7 (0xE199_9999_9999_9999). Ordered sets are not scrambled. An ordered set
is recognized as SKP only when all 32 bytes match. Any other ordered set is
dropped and counted in ``OS_DROPPED``. The first words of two consecutive SKP
ordered sets on a lane are at least 12 clk_lane cycles apart.

Descrambler
~~~~~~~~~~~

Data words are descrambled with the 23-bit Galois LFSR of
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. For each bit, the output is state
bit 22, the state shifts left by one, and when the output was 1 the state is
XORed with 0x210125. Bit j of a data word (j = 0 first) is XORed with the j-th
output bit. The LFSR advances 64 bits per data word, not during ordered sets,
and is loaded with the lane's seed after every recognized SKP, so that the
first data word after a SKP uses the seed state.

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Seed
     - 0x1DBFBC
     - 0x0607BB
     - 0x1EC760
     - 0x18C0DB
     - 0x010F12
     - 0x19CFC9
     - 0x0277CE
     - 0x1BB807

``LANE_CONTROL`` bit 0 disables descrambling, for PHY loopback tests.

Deskew
~~~~~~

The lanes arrive with up to 8 ns (eight clk_lane cycles) of skew between any
two lanes. Each lane writes its descrambled data words into a FIFO of
``DESKEW_DEPTH`` 64-bit entries at clk_lane and reads two entries per clk_flit
cycle as one 128-bit half. Words received before the lane's first SKP after
reset are dropped. The first data word after each SKP is written with a
marker. The lane pulses ``lane_skp_seen`` for one clk_lane cycle, from a
register, when it recognizes a SKP. Under the rules above, an ordered set
other than SKP whose next valid word is a data word can only be a SKP whose
bytes were corrupted. The lane then pulses ``lane_skp_lost`` for one
clk_lane cycle, from a register, one cycle later than ``lane_skp_seen`` would
have come. The ordered set is still dropped, writes no marker and does not
load the seed.

The reader stops when the entry at its read pointer carries a marker, and
resumes only when it samples ``deskew_start`` high at a clk_flit edge. It then
restarts its half count at 0. A reader that samples ``deskew_start`` high
while the entry at its read pointer carries no marker, but a later entry in
the FIFO does, moves to that marker and restarts there, and the words before
the marker are dropped. This realigns a lane that holds more words than the
others because it waited through a timed-out round.

The top's deskew control collects the ``lane_skp_seen`` and
``lane_skp_lost`` pulses of a round, which begins with the first of them.
When all eight lanes have reported, it drives ``deskew_start`` high, from a
register, for the two clk_lane cycles that end at the next clk_dec rising edge, so that half 0 of the first flit
after a SKP enters the top in the first clk_flit cycle of a clk_dec period.
When the reports are complete only in the last of those cycles,
``deskew_start`` is high for that cycle alone, which is the one the readers
sample. Only the lanes that reported in the round receive the start, and a
round that is ready while the previous round's start is still on its way
waits for it.

If some lanes have not reported within ``DESKEW_TIMEOUT`` clk_lane cycles of
the first report, the top drives ``deskew_start`` anyway, counts the event in
``DESKEW_TIMEOUTS`` and records the silent lanes in ``DESKEW_MISSING``. A
lane that reports a second time in a round has seen the next SKP, so the
round ends in the same way at once, without the new reports, which begin the
next round. A ``lane_skp_lost`` pulse takes part in the round as the lane's
report of its lost SKP, but the lane receives no start and counts as silent.
The lane's next report is therefore a second report, also when the lane leads
the others and that report comes within the skew limit of the round's first
report. A lane that did not see the SKP keeps streaming without restarting,
its data fails FEC or CRC, and the next good SKP realigns it. No lane waits
for another forever.

The deskew loop (``lane_skp_seen`` out, ``deskew_start`` back) runs at
clk_lane with one register each way and takes at most six clk_lane cycles
from a lane's recognition to the restart of its reader, including the wait
for the clk_dec phase. A depth is valid only when it holds the specified skew
plus this loop plus two entries:

   ``DESKEW_DEPTH >= 8 + 6 + 2 = 16``

The depth is even, between 16 and 24. ``DESKEW_DEPTH`` is 24, the valid depth
that brings the lane nearest the requirements' estimate of 24,000 cells,
although every valid depth gives far fewer (see Levels). A write to a full FIFO is dropped,
counted in ``FIFO_OVERFLOWS`` and sets the sticky status bit ``overflow``. A
lane with ``overflow`` set empties its FIFO at its next SKP, before writing the
marker. If its reader is then stopped at a marker, the pair that carries that
marker stays, because the round of that SKP still owes the lane a start. The
start restarts the reader at the old marker, and the new marker follows
directly, so the lane then waits for the next round as a lane without overflow
would. Skew beyond 8 ns can overflow the earliest lane's FIFO; the flits
concerned then fail FEC or CRC and are NAKed.

Lane outputs
~~~~~~~~~~~~

Each clk_flit cycle in which the reader delivers a half, the lane presents,
from registers, ``lane_data[127:0]``, ``lane_syndrome[47:0]``,
``lane_crc[63:0]``, ``lane_valid`` and ``lane_half``. Partials are computed on
the descrambled data.

Top receive path
----------------

Assembly
~~~~~~~~

The top registers all 1,936 lane output bits and the eight ``lane_skp_seen``
and eight ``lane_skp_lost`` bits at its boundary. A half is taken when ``lane_valid`` of lane 0 is high. If
the eight lanes disagree in ``lane_valid`` or ``lane_half``, or half 0 does not
fall in the first clk_flit cycle of a clk_dec period, the flit is marked as
failed (framing) and counted in ``FRAMING_ERRORS``. A flit is the half-0 half
followed by the half-1 half in the next clk_flit cycle.

Decode and check
~~~~~~~~~~~~~~~~

The syndromes and CRC remainder of both halves are combined, the three codes
are decoded, the correction CRC is added and the flit's DLP bytes are read
after correction. A flit passes when no code is uncorrectable, framing was
good and Rc is zero. Otherwise it fails, and none of its DLP fields is used.

Decision
~~~~~~~~

The decision logic keeps this state at clk_dec:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - E
     - next expected sequence number; every number before E has been
       accepted in order
   * - N
     - implied number of the next flit
   * - known
     - N is trustworthy; cleared by a failed flit, set by a good explicit flit
   * - status(n)
     - for the 128 numbers ``E`` to ``E+127``: none, missing or held
   * - due(n)
     - a NAK of missing number n is waiting for the port
   * - occupancy
     - accepted flits still in a slot (held beyond E, or in order and not yet
       released)

For a flit with number n, ``d = (n - E) mod 1024``. A value of d below 128 is
in the window, 128 to 511 is beyond it, and 512 or more is old. The limit on
occupancy is ``LIMIT = 128 - 4``, because at most four flits are written and
undecided at any time. Occupancy counts down when a flit is released, one
clk_dec edge before its slot is freed, and the allocator's fallback in Hold
buffer lets every arriving flit find a slot. A decision does not see a
release made at the same clk_dec edge.

Each flit is decided by the first matching row.

.. list-table::
   :header-rows: 1

   * - FEC and CRC
     - Command
     - Condition
     - Outcome
     - Missing set
   * - fail
     - any
     - known, and ``d(N) < 128``
     - discard
     - numbers E to N with status none become missing and due
   * - fail
     - any
     - otherwise
     - discard
     - unchanged
   * - pass
     - not explicit
     - not known
     - discard (unnumbered)
     - unchanged
   * - pass
     - any
     - d old
     - discard (duplicate)
     - unchanged
   * - pass
     - any
     - d beyond the window
     - discard (beyond window)
     - unchanged
   * - pass
     - any
     - status(n) held
     - discard (duplicate)
     - unchanged
   * - pass
     - any
     - occupancy at ``LIMIT - 1`` or more and ``d > 0``, or at ``LIMIT`` and ``d = 0``
     - discard (cap)
     - numbers E to n-1 with status none become missing and due; n becomes
       missing but not due
   * - pass
     - any
     - otherwise
     - accept, status(n) held
     - numbers E to n-1 with status none become missing and due

A good flit's number n is its sequence field with the explicit command, and
N with any other command. After every decision ``N = n + 1`` for a numbered
flit (N + 1 after a failed flit while known), and ``known`` is cleared by a
failed flit and set by a good explicit one. A failed flit while N is known therefore gets its
selective NAK at its own decision, without waiting for a later good flit.
When the failed flit was in fact a replay, its implied number may not have
been sent yet. That number is NAKed, and NAKed again at every re-NAK timeout,
until the flit arrives. The partner ignores a NAK of a number that it has not
sent, so this costs port bandwidth only.

When a flit with d = 0 is accepted, E advances past it and past every held
number that follows without a gap. Numbers that E passes leave the window.
A missing number that is accepted is no longer missing or due.

Re-NAK
~~~~~~

A re-NAK timer counts clk_dec cycles while the missing set is not empty. It
restarts when the set becomes empty and whenever a missing number is
accepted. Once it has reached ``RENAK_TIMEOUT``, the timeout takes effect in
the first clk_dec cycle in which no NAK is due and no ack is waiting that has
not been loaded since the previous timeout. Every missing number then becomes
due again and the timer restarts. Until then the timer holds. So a timeout
never starves the ack, and every missing number is NAKed again in each round,
however short ``RENAK_TIMEOUT`` is. A number discarded at the cap in the cycle
of a timeout is missing, so it becomes due with the others.

A good flit with an implied number that follows a failed flit is discarded as
unnumbered and is not NAKed, because its number is not known. It becomes
missing when a later good flit arrives with a number beyond it. If no flit
follows, only the link partner's replay timer recovers it, by a replay of
every unacknowledged flit whose duplicates are discarded. The same timer
recovers a lost ack.

Ack/NAK port
~~~~~~~~~~~~

The port sends one 16-bit message per clk_dec cycle with a valid/ready
handshake. A message is held stable while ``acknak_valid`` is high and
``acknak_ready`` is low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15 and 14
     - type: 00 ack, 01 selective NAK, 10 and 11 not used
   * - 13 to 10
     - zero
   * - 9 to 0
     - sequence number

A selective NAK of n asks the link partner to replay flit n. A number that
the partner has not sent yet is ignored there. An ack of n acknowledges every
number up to and including n. A due flag clears when its NAK is loaded into the port register, because
a presented message is never withdrawn. The port sends the oldest due NAK first (the
one with the smallest d), and otherwise an ack of ``E - 1`` when E has moved
since the last ack was sent. Acks are coalesced, so one ack covers every flit
accepted since the last one. While NAKs keep coming due, a waiting ack goes
out once the NAKs due at the last re-NAK timeout and those found since have
been loaded. No request is ever dropped: while the port is
stalled, dues and the ack point simply wait. A due NAK whose number is
accepted before it is sent is not sent. No ack is sent before the first flit
has been accepted after reset. A good flit discarded as old makes the ack of
``E - 1`` due again, because the partner replays old flits only when it has
lost an ack, and without a new ack it would replay them forever.

Hold buffer
-----------

Every flit is written into the hold buffer before it is decided. The buffer
is eight single-port 256 x 128 SRAMs, one 1,024-bit row per half, so 128 flit
slots of two rows. SRAM k holds the 128 bits that lane k delivers, so data
never crosses between the west and east halves. The row address is
``{slot, half}``.

The SRAMs run at clk_lane. The write slot is the clk_lane edge that coincides
with a clk_flit rising edge, and the read slot is the clk_lane edge between.
The half captured at the boundary in one clk_flit cycle launches as write
data on clk_flit and is written at the next clk_flit edge. Read data is valid
for one clk_lane cycle only and is captured at the next clk_flit edge.

Each arriving flit takes the lowest-numbered free slot when its half 0 is
captured. A discarded flit frees its slot at its decision. An accepted flit
keeps its slot until it is released, and the slot is free from the clk_dec
edge after the release. When no other slot is free, an arrival takes the slot
released one edge earlier, or else the slot of a flit discarded at that edge;
both are safe because their data has been read or is not needed. The slot table, in flip-flops written
through per-entry clock gates, holds each slot's state, the low 8 bits of its sequence number and its
correction (three 7-bit positions and 8-bit magnitudes). Eight bits are
needed because the numbers held at one time span up to 253: flit n + 128 can
be accepted before flit n is released. A release finds the accepted slot
whose number matches.

Release
~~~~~~~

Accepted flits before E are released in number order, one flit per clk_dec
cycle, half 0 then half 1 in consecutive clk_flit cycles. Each SRAM stack
captures its read data beside the SRAMs, and the halves of both stacks meet
one clk_flit cycle later in the capture register beside the output. The
correction is applied on the way from that register to the output register
``flit_data[1023:0]`` with ``flit_valid`` and ``flit_half``. The output has no backpressure. Releasing frees the slot.

SRAM model
~~~~~~~~~~

The kit's simulation model of ``fakeram_256x128`` ORs each write into the old
word, and memory starts unknown. The project's own model
(``models/fakeram_256x128.v``) has the macro's pins and does a plain write,
returns the old word on ``rd_out`` during a write, and drives X when
``ce_in`` is low. It is named as the macro's model in both sign-off
configurations. The design never reads a row that has not been written since
reset. In scan shift, ``ce_in`` is held low.

Register ring
-------------

Control and counters sit on a 16-bit ring at clk_ring through nine nodes: the
west pins, lanes 0 to 7, the top's node, and back to the west pins. Each node
passes every word on with one register. A frame is two consecutive valid
words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header
     - 15
     - 1 write, 0 read
   * - header
     - 14
     - done, set by the node that served the access
   * - header
     - 13 to 10
     - node: 0 to 7 the lane of that ``lane_index``, 8 the top
   * - header
     - 9 and 8
     - zero
   * - header
     - 7 to 0
     - register address
   * - data
     - 15 to 0
     - write data, or the read data inserted by the node

A read returns the node's copy of the register. Controls live in their
datapath domain and are written through a four-phase request and acknowledge
handshake with the data bus held stable, so a multi-bit control is never seen
torn. Counters count in their own datapath domain and are copied to the ring
domain through the same kind of handshake, continuously, so a read returns a
consistent value, copied at most 16 clk_ring cycles before the node inserts
it into the frame. Single status bits cross through two-flop synchronizers.

A write to a control while its datapath domain is in reset, or while an
earlier write to the same node is still crossing, is not served and comes
back with done clear. Outside a reset, a second write to a node is served
when its header comes at least 10 clk_ring cycles after the header of the
node's previous write. A write to a read-only address is ignored and comes
back with done set.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - clk_lane
     - port, south edge beside the keep-out
     - 1.0 ns
     - lane input, descrambler, deskew FIFO write, deskew loop, SRAMs and
       their control
   * - clk_flit
     - divide-by-2 of clk_lane at the top
     - 2.0 ns
     - deskew FIFO read, lane outputs, assembly, hold-buffer data, flit output
   * - clk_dec
     - divide-by-4 of clk_lane at the top
     - 4.0 ns
     - FEC decode, CRC check, decision, ack/NAK port
   * - clk_ring
     - port, west edge
     - 10.0 ns
     - register ring, asynchronous to the others

Both divided clocks come from one 2-bit counter at clk_lane beside the
clock entry. Registered copies of its clk_flit and clk_dec enables travel to
fourteen clock regions, each two register stages from the counter, and in
each region clock gates on clk_lane pass one clk_lane high phase when their
enable is set. The rising edges of both divided clocks therefore always
coincide with one clk_lane edge in every region. clk_flit rises on every
second clk_lane edge and clk_dec on every fourth, and each stays high for
the high phase of clk_lane (0.5 ns). A divided clock taken from a register
output would rise one simulation step after clk_lane, so its flip-flops
would see the new values of clk_lane flip-flops in simulation and the old
ones in silicon. The gated clocks behave the same in both. Every clk_lane
register also sits behind a gate, whose enable is a register held high.
The generated clocks are defined on the outputs of the gates. Every path
among clk_lane, clk_flit and clk_dec is timed as synchronous. The top forwards clk_flit on ``clk_flit_out`` and clk_dec on
``clk_dec_out``, and the output budgets are also checked against those
forwarded clocks.

The lanes receive clk_lane, clk_flit and clk_ring as ports.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC name
     - Clocks
     - Settings
   * - functional
     - ``func``
     - as above
     - ``test_mode`` 0, ``scan_en`` 0
   * - scan shift
     - ``scan_shift``
     - clk_lane and clk_ring at 10 ns; clk_flit and clk_dec are clk_lane
     - ``test_mode`` 1, ``scan_en`` 1

In test mode every clock gate passes clk_lane, the reset synchronizers are
bypassed by the reset ports, and the SRAMs are disabled.

Resets
------

There are two asynchronous active-low reset ports. Each is synchronized once
at the top by two flip-flops and distributed as a registered, active-high
synchronous reset with the same number of stages to every lane and to the
top's own logic, so every lane leaves reset on the same edge. No flip-flop has
an asynchronous reset. clk_lane and clk_ring may start in either order; each
reset is held low for its minimum length once its clock runs.

A control crosses from the ring side, which the ring's reset clears, to its
datapath domain. Until that reset has acted, the ring side can offer a value
from its power-up state for up to three clk_ring cycles. The datapath side
therefore takes a control only once it has seen the ring side run out of
reset for four clk_ring cycles since the datapath's own reset, and controls
change only by ring writes that are served.

rst_lane_n
~~~~~~~~~~

``rst_lane_n`` resets the three related domains. The divided clocks keep
running while it is asserted, so that every synchronous-reset flip-flop on
clk_flit and clk_dec is reset. When it is released, both divided clocks are
realigned: they are held low for four clk_lane cycles and then rise
together. A realignment that has started always runs its four cycles, even
when ``rst_lane_n`` falls again, so no rise-to-rise interval is ever shorter
than nominal. The resets are held for four more clk_dec rising edges after
the common rising edge and are released together at the fourth, each by a
register of its own clock near its loads. The clk_lane, clk_flit and
clk_dec logic is therefore first clocked out of reset at the next clk_lane,
clk_flit and clk_dec edge after it.

It must be held low for at least 16 clk_lane cycles. This covers the two
synchronizer stages, the realignment, the two copy stages and the launch
registers of every clock, and the handshakes to the ring. PIPE words sampled
from the 29th rising clk_lane edge after ``rst_lane_n`` rises are taken, and
each lane then waits for its first SKP. The link partner's transmitter is
reset with ``rst_lane_n`` and starts again from number 0.

A reset of the clk_lane domains alone (``rst_lane_n`` with the ring running)
empties the FIFOs, clears deskew, the decision state (E = 0, N = 0, known set,
missing set empty, no ack sent yet), the slot table, the counters and the
controls to their defaults, and drops ``flit_valid`` and ``acknak_valid``.
While it is asserted no port takes a transfer: PIPE words are dropped,
``acknak_valid`` and ``flit_valid`` are low, and ring writes to datapath
controls are not served. Frames on the ring are still passed on, and reads
return the values as reset, with one exception: a control write
(``LANE_CONTROL``, ``RENAK_TIMEOUT`` or ``DESKEW_TIMEOUT``) that was taken
before ``rst_lane_n`` fell and whose crossing had not completed is applied
once the datapath leaves reset (see ``rst_ring_n``), and reads of that
register return the written value from when it is taken, during the reset
too. The crossing has completed once the node would take a second write to
the register. A reset that falls within 6 clk_ring cycles after that may
still keep the write, since the datapath reset takes that long to reach the
ring side, and reads then return the written value too. A reset that falls
later clears the control, and reads return its reset value once the reset
has reached the ring side.

rst_ring_n
~~~~~~~~~~

``rst_ring_n`` resets the ring domain alone: ring registers, frames in flight
and the ring side of every handshake. Datapath controls and counters keep
their values. It must be held low for at least 8 clk_ring cycles. A frame whose
header arrives within 4 clk_ring cycles after ``rst_ring_n`` rises may be
dropped whole; from the 5th cycle every frame is served. ``ring_in_valid``
must be low for at least one clk_ring cycle while ``rst_ring_n`` is low.
Each node keeps track of the framing while it is in reset, and any idle cycle
sets it, so a frame cut by the release never misframes the frames after it. The counters are copied to the ring
side while ``rst_ring_n`` is asserted too, so the first read after it
returns a recent value. A handshake that was crossing when either side was
reset completes correctly afterwards: a write that was taken before a reset
of the datapath side is applied once that side leaves reset, unless
``rst_ring_n`` falls as well, which may drop it.

Latency
-------

Decision latency runs from the latest lane's last byte of a flit at the lane
pins to the ack or NAK that concerns the flit at the ack/NAK port, with the
port ready and no NAK queued ahead. Skew held in the deskew FIFO by earlier
lanes is excluded. The limit is 36 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Budget (ns)
   * - input register
     - clk_lane
     - 1
   * - descramble, SKP detect and FIFO write
     - clk_lane
     - 1
   * - FIFO residence of the latest lane, up to the clk_flit read edge
     - clk_lane, clk_flit
     - 4
   * - read register
     - clk_flit
     - 2
   * - partials and lane output register
     - clk_flit
     - 2
   * - boundary capture
     - clk_flit
     - 2
   * - half combine
     - clk_flit
     - 2
   * - wait for clk_dec edge
     - clk_dec
     - 2
   * - FEC decode
     - clk_dec
     - 4
   * - correction CRC, CRC check, DLP parse
     - clk_dec
     - 4
   * - decision
     - clk_dec
     - 4
   * - ack/NAK port register
     - clk_dec
     - 4
   * - total
     -
     - 32

The lane's share is 10 ns and the top's 22 ns, 4 ns under the limit. The
plan's split of 10 and 26 ns is kept as the limit for each level. The
testbench measures the total on every flit and prints the worst.

Throughput
----------

The block accepts and releases one flit per clk_dec cycle, 256 bytes every
4 ns or 64 GB/s, with correctable errors in all three codes of every flit.
A SKP ordered set takes four words, one clk_dec cycle, in which no flit
arrives.

Power
-----

The lane has M1 and M2 followpins and M5 straps, which are its power pins.
The top adds M5 over its own area and M6 and M7 over the whole die, joins
the lanes on their M5 pins, and crosses each SRAM's M4 rails with M5.

The static drop limit of 3% of the supply is shared between the levels,
because their drops add: 1.5% within the lane, from ideal M5 pins, and 1.5%
in the top's grid. Each SRAM draws 4 mW. In the top's analysis each lane's
power, measured with the sustained workload, is drawn at its M5 pins, and
the run fails if any lane carries no load, so that the lanes' current is
counted in the top grid's drop.
