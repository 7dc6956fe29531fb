Integration notes
=================

This page is for you if you place Chasm-FRX in a controller. The ports are
listed in :doc:`interface` and the floorplan in :doc:`floorplan`.

Clocks
------

Drive ``clk_lane`` from the PHY's PLL at 1.0 GHz, beside the keep-out on the
south edge. The block makes clk_flit and clk_dec itself by gating clk_lane,
so both are high for 0.5 ns and their rising edges coincide with clk_lane
edges. Logic outside the block that exchanges data with the flit output or
the ack/NAK port must be clocked by ``clk_flit_out`` and ``clk_dec_out``,
which the SDC defines as generated clocks on those ports. The output budgets
(1.0 ns for ``flit_*``, 2.2 ns for ``acknak_*``) count from those clocks.
``clk_ring`` is asynchronous to everything else.

Resets
------

Hold ``rst_lane_n`` low for at least 16 clk_lane cycles and ``rst_ring_n`` for
at least 8 clk_ring cycles. Both are synchronized inside. After
``rst_lane_n`` rises, the divided clocks pause low for four clk_lane cycles and
restart together; no period is shorter than nominal. The block takes PIPE data
from the 24th clk_lane cycle after release. Ring frames are served from the
5th clk_ring cycle after ``rst_ring_n`` rises.

Link partner
------------

The transmitter at the far end must follow the rules in the specification,
section Flit format: an explicit sequence number on the first flit of every
replay and after every jump, at most 128 unacknowledged flits, and a replay
timer. The ack/NAK port never drops a message. A NAK of a number that the
transmit side has not sent yet must be ignored there.

Test
----

In scan shift, set ``test_mode`` and ``scan_en`` to 1 and clock ``clk_lane``
and ``clk_ring`` at 100 MHz. The dividers are bypassed and the SRAMs are
disabled. Chains 2L and 2L+1 start in lane L and continue through about 161
top flip-flops to ``scan_out[2L]`` and ``scan_out[2L+1]``. Chains 16 to 23 hold
top flip-flops only. Every chain holds at most 1,281 flip-flops. Each scan flop
(SDFHx1) has only an inverting output, so a bit that enters a chain leaves it
inverted once for each flip-flop it passes. The stitch writes each chain's
length, ends and clock changes to ``scan_chains.txt`` beside the placed
database. A lockup latch (DLLx1) sits at every change
of clock along a chain.

Views
-----

``make lane-views`` writes the routed lane's LEF abstract, netlist, SDC and
one Liberty view for each corner (SS, TT, FF), each from a session with that
corner alone, with the extracted parasitics, and from an SDC without a
driving cell on the clock ports. ``make lane-final`` and ``make top-final``
write each level's GDS, DEF, final netlist and SPEF in ``build/lane`` and
``build/top``. The SRAMs have a
typical timing view only, so every timing figure that involves them is an
estimate.
