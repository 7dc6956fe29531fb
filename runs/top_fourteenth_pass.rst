Top, fourteenth pass
====================

The fourteenth pass builds both levels again for the deskew mends of the
specification's Deskew section. A leading lane that misses a SKP reports the
next one within the skew window of the lost SKP's round, and a round that
waited past the next SKP gave its start to lanes emptied at that SKP. The
deskew control now keeps each lane's arrival offset from the last complete
round and ends a round at a report 6 or more cycles after its offset, and
the lane's FIFO keeps the marker pair at which a stopped reader waits when
an overflow flush comes (design review rows F1 and F5). The lane's tenth
build carries the FIFO change and is signed off (``runs/lane_signoff.rst``).

The scan stitch now takes each lane chain's scan input into a top flop of
the chain's own share, the plain clk_lane flop nearest the port, which then
drives the lane's ``scan_in`` pin. On the thirteenth pass the ``scan_in[14]``
port drove lane 7's pin across the core and missed func setup at SS by
17.6 ps. Chain 0, whose share is the ring registers, has no plain clk_lane
flop to spare and keeps its port wired to lane 0, which stands at the west
edge beside the port.

Synthesis and placement
-----------------------

The first placement read setup -509.7 ps at SS into the deskew control's
late mask, which was loaded from the next cycle's elapsed count and base,
behind the round's ready logic, a serial minimum over eight offsets, an
adder and a comparator. The base and the mask now settle over a round's
first cycles from registers (commit ``96dbbd8``), and the mask is used from
the round's third cycle on. The second placement read -13.9 ps, and its
clock stage read lane 0's start copy at -41.8 ps at SS on placement
parasitics, on a path from the elapsed count through the timeout comparator
and the round's ready logic to a 181 ps AND at the lane's site, whose clock
comes 80 ps before the control's. The comparison is now registered a cycle
ahead (commit ``16d9dff``). That placement read -10.8 ps (-7.3 ps at lane
0's copy), and its clock stage -17.5 ps at lane 0's copy, now through the
flag that marks a round's third cycle, which gates the late mask and the
timeout. The flag is now a register too (commit ``4cbde8c``), and the
pass was started again from synthesis:

.. list-table::
   :header-rows: 1

   * - Stage (``build/top/*.log``, SS)
     - Thirteenth pass
     - Fourteenth pass
   * - Synthesis
     - 47,916 cells, 8,266.5 um2
     - 48,628 cells, 8,360.7 um2; the deskew control 947 cells (267
       before)
   * - Placement
     - 54,146 um2; setup -5.0 ps on ideal clocks; hold +49.2 ps
     - 54,237 um2; setup -1.6 ps on ideal clocks, at scan enables
       (``u_acknak_port.naks_sent[9]``, a boundary register); hold +38.8 ps

The clock stage moved 197 leaf buffers to the middle of their sinks and
read setup 0.0 ps at SS (a scan lockup latch, which borrows) and hold
-56.3 ps at SS. The hold session read -75.7 ps at FF and placed 7,466 hold
buffers (6,631 on the thirteenth pass) for +10.0 ps, with 55,591 um2. A timing probe
on the clock stage's database (SS, placement parasitics, the route stage's
constraints) reads the eight deskew start copies at +0.6 ps (lane 0) to
+241.8 ps, where the first try of this pass read -41.8 ps.

Global routing left 17 overflowed edges after its extra iterations (23 on
the thirteenth pass; 11 of them on M6, at most one track over on an edge),
and the route stage's slew and capacitance repair took 425, 35 and 18 pins
in three rounds and left 11, with setup -7.2 ps and hold -7.8 ps on
global-route parasitics (-8.8 and -9.2 ps on the thirteenth pass).

Chains 1 to 15 enter their lanes from a top flop 75 to 397 um from their
ports (lane 7's two chains 280 and 310 um from theirs). Chain 0 ends on the
ring node register ``ring_out_data[12]``, and the crossing listing names it.

Stopped
-------

Detailed routing ran for 12 minutes after the global route was saved, and
was stopped in its first iteration when the deskew mend changed again: the
lane now flags a lost SKP on a port of its own (``lane_skp_lost``), and the
deskew control no longer keeps offsets. Both levels are built again
(``runs/top_fifteenth_pass.rst``). The ECO, fill, GDS, the whole sign-off
run and the own checks of this pass were not run.
