Kokanee-TXC integration notes
=============================

These notes are for the chip team that places Kokanee-TXC beside the address
unit, the filter unit and the L2. The ports and their behaviour are in the
interface note (Kokanee-TXC interface).

Hand-off views
--------------

``make handoff`` writes the views of the routed block into
``build/handoff/``. ``make`` rebuilds them from a clean checkout.

=========================  =================================================
File                       Contents
=========================  =================================================
``kokanee_txc.v``          final netlist, scan stitched, without fill cells
``kokanee_txc.lef``        abstract with the L outline; the notch is free
``kokanee_txc_ss.lib``     timing view at the slow corner
``kokanee_txc_ff.lib``     timing view at the fast corner
``kokanee_txc_ss.spef``    parasitics of the final layout
``kokanee_txc_ff.spef``    the same extraction (the kit has one RC set)
``kokanee_txc_func.sdc``   constraints of the ``func`` mode as timed
``kokanee_txc_shift.sdc``  constraints of the ``shift`` mode as timed
``7_eco.gds``              the GDS, in ``build/pnr/``
=========================  =================================================

Each timing view is written in a session of its own, from the functional SDC
without its driving cell, so that the fast view has the fast clock-to-output
and the port driver is not counted twice.

Placement beside the address unit
---------------------------------

The block is an L of 262.224 x 174.960 um with a notch of 104.976 x
77.760 um at the north-east corner, which the address unit takes. The notch
holds no rows, cells, pins, wires or straps. Requests enter on the notch's
west and south edges, texels leave on the south edge in tap order, and misses
and fills face the L2 on the lower west edge.

Requests and misses
-------------------

- The address unit sends a 27-bit block index a tap. A texture above the first
  1 GiB (BC1) or 2 GiB (BC3) needs its slot's two upper index bits, set by a
  configuration packet with operation 2 before its first quad. A texture may
  not cross a boundary of 2^27 blocks, because the upper bits belong to the
  slot.
- After a miss, once its last fill has arrived, ``req_ready`` stays low while
  the quads that queued behind it drain, for about one cycle per queued pass
  (at most 128 passes). Quads taken after that come back in 10 cycles. The shader
  core's return queue sees the 13-cycle latency only for such quads; quads
  taken behind a miss wait for its fill.

Supplies and clock
------------------

- VDD and VSS are the M9 straps of the block's mesh, 1.6 um wide at a 13.5
  um pitch. The parent's grid lands on them. Signals use M2 to M7 only.
- ``clk`` enters at the notch's inner corner. The tree's latency is about
  0.27 ns at the slow corner and 0.17 ns at the fast one. The port budgets
  count from the mean clock arrival at the registers, so the parent's tree
  should balance to that latency.

Reset
-----

The reset is synchronous and shared with the L2. The L2 must discard every
outstanding miss of this block on the same reset. A fill that the L2 sends
for a miss from before the reset is taken as the answer to the next miss, and
the block cannot tell it from a new one. A fill already on its way when reset
rises must arrive within the 128 cycles of the tag clear, where it is
dropped.

``rst_n`` reaches ``miss_valid`` through one NAND gate and one inverter in
63 ps of budget. The parent must deliver ``rst_n`` within the specification's
input delay (328 ps after the mean clock arrival), because the feed-through
has only a few picoseconds to spare.

Scan
----

Sixteen chains of 816 or 817 flops run from ``scan_in[i]`` to
``scan_out[i]`` at up to 100 MHz with ``scan_en`` high. The flops store the
inverted value, so a chain inverts when it holds an odd number of them; the
chain file ``build/pnr/chains.txt`` lists the order and the inversion of each
chain. ``scan_en`` is also the test enable of every clock gate.
