Protocol models
===============

Two Murphi models check the replay and decision rules of the specification
(sections Flit format, Decision, Re-NAK, Ack/NAK port and Hold buffer) at the
smallest size at which requests collide. ``formal/frx_messages.m`` is the
message model: this receiver, a link partner with its replay buffer, a link
that corrupts flits and an ack/NAK port that stalls. ``formal/frx_pipeline.m``
is the pipeline model: the decision pipeline and the slot table, one clk_dec
edge per step. Both are checked by rumur, and an error in either, or a run
that does not finish within five minutes, fails the check.

Running the checks
------------------

``formal/run.sh`` generates each verifier with ``rumur --threads 4``, compiles
it with ``cc -O2 -mcx16`` and runs it, printing its progress every two million
states. Its output goes to ``build/formal/``, with the error trace in the
model's ``.log`` file. ``formal/run.sh --broken`` checks copies in which one
rule of each model is broken on purpose, and must fail: a failed flit leaves N
trusted in the message model, and the allocator takes no freed slot in the
pipeline model.

.. list-table:: Results of ``formal/run.sh`` on 4 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``frx_messages``
     - 18,220,847
     - 75,270,062
     - 180
     - no error
   * - ``frx_pipeline``
     - 19,170
     - 232,434
     - 2
     - no error
   * - ``frx_messages``, ``--broken``
     - 2,275
     - 6,244
     - 0
     - flit accepted under another number
   * - ``frx_pipeline``, ``--broken``
     - 5,706
     - 32,643
     - 0
     - allocator finds no free slot

The times are those of a run of ``formal/run.sh`` with its four threads
pinned to three cores, which took about 190 s in all.

Sizes
-----

The numbers are those of the design divided down. The window stays equal to
the slot count, LIMIT is ``SLOTS - UNDECIDED`` as in the specification, and
the old boundary stays at half the sequence space.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Models
   * - slots
     - 128
     - 4
   * - undecided flits (decision delay in clk_dec cycles)
     - 4
     - 2
   * - LIMIT
     - 124
     - 2
   * - window
     - 128
     - 4
   * - sequence space, old from
     - 1024, 512
     - 16, 8
   * - flits unacknowledged at the partner
     - partner's choice
     - 5 (message model)
   * - flits on the link
     -
     - 2 (message model)

The partner may have one flit more outstanding than the window, so that a
flit beyond the window is reached, while no flit can be mistaken for one sent
16 numbers earlier. In the message model every number is counted from the
next flit to release, and the whole state is renumbered at each release.
The rules compare numbers only modulo the sequence space, so this removes
copies of the state that differ only by an offset and hides no wrap.

Message model
-------------

The link partner sends new flits while it has room in its replay buffer, and
replays on a selective NAK the flit named, oldest request first, interleaved
freely with new flits. It puts an explicit number on the first flit after
reset, on every replayed flit that does not follow the replay of the number
just before it, and on every flit whose number is not one more than the
previous one. Otherwise it uses an implied number. A replay that follows the
replay of the number before it is tried both ways. An ack or NAK of a number
that the partner does not hold is ignored. Its replay timer resends every
unacknowledged flit.

The link delivers flits in order. A corrupted flit arrives as failed, and
carries no usable field. At most two failures, corrupted flits or port
messages lost on the way to the partner, happen between two points at which
all traffic is acknowledged. The receiver applies the decision table of the
specification, keeps up to two arrivals undecided with a slot each, releases
in order, and presents the oldest due NAK or a coalesced ack in a port
register that stays until taken.

The model checks:

* Ownership. Every arrival finds a free slot, and an accepted number owns
  exactly one slot. Occupancy never exceeds LIMIT and equals the number of
  accepted slots at every release.
* Data. A flit is accepted only under the number that it was sent with, and
  the flit released as n carries the data sent as n.
* Order. Flits are released in number order, each exactly once.
* Status. Status is set only inside the window, and a NAK is presented only
  for a number that is missing.
* Progress. At any point the link can stop corrupting and the source can run
  dry. From then on every path ends, because each timer may expire only three
  more times. Deadlock detection then reports every state from which the
  traffic cannot end with every flit released and acknowledged.

Pipeline model
--------------

One rule is one clk_dec edge, with the flit captured at that edge as its
input: no flit (idle or SKP), a failed flit, a good flit with an implied
number, or a good explicit flit numbered from E - 1 to E + 4. The stage
timing is that of the microarchitecture with the decision two edges after
the capture instead of four.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - t
     - half 0 captured, flit written to the slot that ``alloc_slot`` names
       after t
   * - t + 1
     - slot marked undecided, ``alloc_slot`` loaded with a free slot
   * - t + 2
     - decision, slot table written, freed at once on a discard
   * - r
     - release of the next flit before E, occupancy counted down
   * - r + 1
     - released slot freed

Every register of an edge is computed from the values before it, so a
release and an allocation in one cycle see the free list as it stood at the
start. The model holds the slot table (state and number of each slot), the
number lookup for release, the status table, E, N, known and occupancy. It
also keeps the data in each slot and reports an arrival that would overwrite
data that is still undecided or not yet read. It checks the properties of the
message model, that occupancy never exceeds LIMIT, that the allocator never
fails and that ``alloc_slot`` always names a slot that is free. Its liveness
property says that from every state some input leads to an empty buffer.

Left out
--------

.. list-table::
   :header-rows: 1

   * - Model
     - Not covered
     - Reason
   * - both
     - FEC, CRC, framing, corrections, resets and the register ring
     - only pass or fail of a flit reaches the decision
   * - message
     - ``RENAK_TIMEOUT`` shorter than a round trip, and a partner replay
       timer shorter than a round trip
     - either timer expires only when no flit, NAK or replay is on its way,
       to keep the state count within the time limit (with the re-NAK
       timeout free to act whenever no NAK is due, the check did not finish
       in five minutes); the re-NAK timeout also waits for a waiting ack's
       turn, as in the design, and the testbench's replay run checks
       ``RENAK_TIMEOUT`` 0, 1 and 3
   * - message
     - more than two failures between idle points
     - state count
   * - message
     - a partner more than one flit beyond the window
     - state count; the beyond-window row is reached with one
   * - message
     - release timing
     - releases wait arbitrarily, except while draining, where they go ahead
       of decisions as the release in the design never waits
   * - pipeline
     - ack/NAK port, due flags and re-NAK timer
     - no decision reads them; the message model checks them
   * - pipeline
     - clk_lane and clk_flit timing of the SRAM accesses
     - a released slot is taken as read by the edge that frees it (see below)
   * - pipeline
     - the decision delay of four edges
     - state count; a run with a delay of four and 6 slots without the
       freed-slot rule fails in the same way

What the models found
---------------------

No slot for an arrival at the limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With LIMIT = 128 - 4 and the free list taken as it stood at the start of the
cycle, the allocator can find no free slot. The pipeline model shows it
with four flits in a row. Flit 0 is accepted at edge 3 and released at
edge 4. At edge 5 ``alloc_slot`` must be loaded for the flit captured at edge
4, but slot A (flit 0) is freed only by this edge, slot B holds flit 1
awaiting release, slot C holds flit 2 being decided, and slot D is the one
``alloc_slot`` names now. At full size the same count is reached when
occupancy is at LIMIT: 124 accepted or 123 accepted and one released slot
not yet freed, three undecided flits marked in the table, and the slot that
``alloc_slot`` names for the fourth leave no slot for the next.

The fix adopted keeps LIMIT = 124. When no slot is free, ``alloc_slot`` loads
the slot that this edge frees: the slot released at the previous edge, or
else the slot of the flit that this edge discards. The pipeline model passes
with it and fails with either choice alone. At that point the decided flit is
always discarded, because occupancy is at LIMIT. A released slot can be taken
at the edge that frees it because the next flit writes its half 0 row 6 ns
and its half 1 row 8 ns after the release edge, each at least one clk_lane
cycle after the hold buffer has read that row. The other fix, LIMIT = 128 - 5
without taking freed slots, also passes at 5 and 6 slots.

Bench case (run ``replay``): flit 0 fails its CRC. Flits 1 to 123 follow back
to back, flit 1 explicit and the rest implied, with ``acknak_ready`` high. The
link partner then sends the replay of flit 0 and, with no gap or SKP for at
least eight clk_dec cycles, flit 124 explicit and 125 onward implied. All
123 flits are held, the replay takes occupancy to 124, and the next two
allocations take the slot of the discarded flit 124 and then the slot of the
released flit 0. Flits 0 and up must be released in order, each once, with
``OCCUPANCY`` never above 124.

Good flits after a failed one, with nothing after them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the partner's replay timer the message model deadlocks. Flit 0
fails while N is known, so 0 becomes missing and is NAKed. Flits 1 and 2
follow with implied numbers and are discarded as unnumbered. The source then
has nothing more to send. The replay of 0 is accepted and acknowledged, but
nothing marks 1 and 2 as missing, so they are never NAKed, and the partner
waits for their ack forever. A lost ack gives the same deadlock with a single
flit. Only the partner's replay timer recovers both, and with it every check
passes. The receiver cannot NAK the discarded flits, because it never
learns their numbers.

Bench case (run ``errors``): flits 0 to 9 are good, flit 10 fails its CRC,
flits 11 and 12 are good with implied numbers, and then no flit follows.
``acknak_ready`` stays high. The port must send the NAK of 10 and, after the
replay, the ack of 10, but no NAK of 11 or 12. After the link partner's replay
timer expires, 11 (explicit) and 12 (implied) are replayed, acknowledged with
the ack of 12 and released in order. This run expects the timer to fire.

Bench case (run ``errors``): flits 0 to 4 are good, the link partner drops
the ack of 4, and no flit follows. After its replay timer the partner replays
0 to 4. Each is discarded as old, the ack of 4 is sent again, and no flit is
released twice.

Decisions
---------

The specification leaves the following open, and the models take them as
stated here.

.. list-table::
   :header-rows: 1

   * - Question
     - Taken as
   * - Does the link partner time out?
     - Yes. Its replay timer resends every unacknowledged flit, the first with
       an explicit number, and expires only when nothing is on its way.
   * - When must a replayed flit carry an explicit number?
     - Whenever it does not follow the replay of the number just before it.
       When it does, either command is allowed.
   * - Which NAKed flit does the partner replay first?
     - The oldest requested, interleaved freely with new flits.
   * - What does the partner do with an ack or NAK of a number it does not
       hold?
     - It ignores it.
   * - Can a port message be lost?
     - Yes, after the port took it, on its way to the partner.
   * - What is "E has moved since the last ack"?
     - A flag set when E advances or a good flit is discarded as old (after
       the first acceptance), cleared when an ack is loaded.
   * - Is N kept while it is not known?
     - No. It is not used until a good explicit flit sets it again.
   * - When does occupancy count down?
     - At the release, one edge before the slot is freed.
   * - Which free slot does an arrival take?
     - Any. The lowest-numbered one is one of the choices checked.
   * - When is a released slot read?
     - Completely before the edge that frees it, as far as a write of the
       next flit is concerned.
