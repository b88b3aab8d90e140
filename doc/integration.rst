Kokanee-TXC integration notes
=============================

Kokanee-TXC is the texel cache of one texture unit, built flat as
``kokanee_txc`` on ASAP7 at 1.067 GHz (0.937 ns) with one clock, ten SRAMs
and about 49,000 cells. It is an L of 262.224 x 174.960 um whose north-east
notch of 104.976 x 77.760 um is taken by the address unit. Requests come from
the address unit, texels go to the filter unit, and misses and fills go to
and from the L2. The ports and their behaviour are in the interface note
(Kokanee-TXC interface). These notes are for the chip team that places the
block and state what the level above must keep to.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``handoff/`` of
the build folder. It stops when any view is missing or empty, so a folder
that it finished holds all of them. ``make eco_handoff`` writes the same
views of release 1.2, the ECO'd block, into ``bc1_rgb/handoff/``, with the
ECO's chain file.

===============================  =============================================
File                             Contents
===============================  =============================================
``kokanee_txc.v``                final netlist, scan stitched, without fill,
                                 decap and tap cells
``kokanee_txc.lef``              abstract, whose SIZE is the bounding
                                 rectangle and whose pins and obstructions
                                 cover the L only
``kokanee_txc_ss.lib``           timing view at SS (0.63 V, 100 C)
``kokanee_txc_ff.lib``           timing view at FF (0.77 V, 0 C)
``kokanee_txc_ss.spef``          parasitics of the final layout
``kokanee_txc_ff.spef``          the same extraction (the kit has one RC set)
``kokanee_txc_func.sdc``         constraints of the ``func`` mode as timed
``kokanee_txc_shift.sdc``        constraints of the ``shift`` mode as timed
``kokanee_txc.gds``              layout, with the SRAMs as empty cells
``kokanee_txc_chains.txt``       scan chains in shift order
``kokanee_txc_manifest.txt``     size and SHA-256 of each view above, and the
                                 commit they were written at, flagged when the
                                 work tree had changes
``kokanee_txc_port_timing.rst``  port timing read from the two timing views
                                 (section Port timing)
===============================  =============================================

Each timing view is written in a session of its own, from the functional SDC
without its driving cell, so that the fast view has the fast clock-to-output
and the port driver is not counted twice. The SRAMs have a typical view only,
which serves both corners, so every figure that passes through an SRAM is an
estimate.

The SDCs give each port delay against the clock pin of one register near the
mean clock arrival (``-reference_pin``). They are meant for flat timing of the
block with its netlist and SPEF. The level above times the block from the
timing views.

Outline and pins
----------------

The die is drawn as a polygon, with the notch from (157.248, 97.200) to the
north-east corner. The notch holds no rows, cells, pins, wires or straps.
Requests enter on the notch's west and south edges, texels leave on the
south edge in tap order, and misses and fills face the L2 on the lower west
edge. Every pin is 0.5 um deep and one track wide (0.024 um), on M4 on the
west and east edges and M5 on the south and north edges. Neighbouring pins
stand 0.336 to 0.384 um apart on the notch and the lower west edge, and 0.480
to 0.528 um apart on the south edge.

=======================  =====  ================================================  ===================
Edge                     Layer  Ports, in order                                   Centres (um)
=======================  =====  ================================================  ===================
notch west, x = 157.248  M4     ``req_data[511]`` down to ``req_data[293]``,      y = 172.764 to
                                north to south                                    97.260
notch south, y = 97.2    M5     ``req_data[292]`` down to ``req_data[256]``,      x = 157.500 to
                                ``req_valid``, ``req_ready``, ``clk``,            260.028
                                ``scan_en``, ``req_data[255]`` down to
                                ``req_data[0]``, west to east
south, y = 0             M5     ``tex_valid``, ``tex_ready``, ``tex_quad[0]``     x = 2.268 to
                                to ``[7]``, ``tex_data[0]`` to ``[511]``,         259.980
                                west to east
west, lower              M4     ``rst_n``, ``miss_valid``, ``miss_addr[0]`` to    y = 63.708 to
                                ``[31]``, ``fill_valid``, ``fill_data[0]`` to     2.172
                                ``[127]``, north to south
west, upper              M4     ``scan_in[0]``, ``scan_out[0]`` to                y = 71.388 to
                                ``scan_in[4]``, ``scan_out[4]``, south to north   170.844
north, y = 174.96        M5     ``scan_in[5]``, ``scan_out[5]`` to                x = 10.908 to
                                ``scan_in[11]``, ``scan_out[11]``, west to east   154.524
east, x = 262.224        M4     ``scan_in[12]``, ``scan_out[12]`` to              y = 84.876 to
                                ``scan_in[15]``, ``scan_out[15]``, north to       7.500
                                south
=======================  =====  ================================================  ===================

The pins of the notch lie inside the block, against its edges. Their M4
shapes run from x = 156.748 to 157.248 um and their M5 shapes from y = 96.7 to
97.2 um. The address unit's wires reach them from inside the notch. The two
edges meet between ``req_data[293]`` and ``req_data[292]``, and ``clk`` stands
13.8 um east of that corner, next to ``scan_en``.

The router that lays out the block fills the notch with an obstruction on
every routing layer. It therefore reports two markers at each of the 516
notch pins, a short and an end-of-line spacing against the notch, 1,032 in
all. These are not faults of the layout. The same pin shape on the outer
edges is not marked, the router's own check with fixed shapes paired off
finds nothing, and sign-off's routing, DRC and LVS checks report nothing at
these pins. Run 09 shows it on a small case: the same pins on a rectangle's
edge leave no marker and on an L's notch two each. A chip-level router that
models the notch in the same way will mark them too. Pins set 0.072 um back
from the edge clear the markers, but they would no longer lie on the edge
that the address unit abuts, so the pins stay on the edge.

Clock
-----

``clk`` drives one tree inside the block, to the registers and, through a
buffer each, to the SRAMs. The hand-off sessions of release 1.7 (run 30)
measured it on the extracted layout described under Port timing:

======  ==========================  ======================================
Corner  Mean arrival at registers   Earliest to latest arrival, rising
======  ==========================  ======================================
SS      215.6 ps                    200.4 to 247.0 ps
FF      135.0 ps                    122.8 to 158.5 ps
======  ==========================  ======================================

The earliest and
latest figures carry the SDC's early and late derates, so their spread is
wider than the skew of the tree. The port budgets count from the mean arrival
at the registers. The parent's tree must therefore take the block's ``clk``
pin as a sink with an insertion delay of 215.6 ps at SS and 135.0 ps at FF.
The timing views hold the tree as minimum and maximum clock tree paths, which
the clock latency rows of the port timing table read at 20 ps of transition
on ``clk``.

Release 1.2's ECO leaves the tree as it is and adds 19 flops to its leaves.
Its hand-off sessions (run 30) measured a mean arrival of 215.7 ps at SS and
135.1 ps at FF, with the latest arrival at SS 253.2 ps instead of 247.0 ps.
Every input and output figure of its port timing table is within 0.1 ps of
the base's, so a parent balanced to the base needs no change.

Port timing
-----------

Every port meets a register within one or two gates, and ``rst_n`` also
reaches three outputs without a register (section Reset). The budgets of the
``func`` SDC are what the level above must keep to:

- an input must arrive at its pin no later than its budget after the mean
  clock arrival at the block's registers, and change no earlier than that
  arrival (the minimum input delay is 0),
- an output leaves the block no later than the period less 30 ps of
  uncertainty less its budget after the mean arrival, and the logic after it
  must take it within its budget,
- the budgets assume a BUFx4 driver on every input and 5 fF on every output,
  the SDC's driving cell and load. A slower driver or a heavier load comes
  out of the block's slack.

Seen from the ``clk`` pin at SS, a request input with its 328 ps budget must
therefore arrive by 215.6 + 328 = 543.6 ps after the clock edge at the pin.

The table below was written by ``make handoff`` from the timing views of
release 1.7 (run 30, commit the commit that adds this record), the layout that sign-off passed.

Each figure is the worst over the interface's ports, read at 20 ps of
transition on ``clk`` and on the inputs and at 5 fF on the outputs. Setup and
hold are the constraints of an input against the ``clk`` edge at the pin.
Max and Min are the latest and earliest delay from the ``clk`` pin to an
output, and for the feed-throughs from ``rst_n``. The gap of a feed-through
is the period less the setup uncertainty less the two budgets. ``scan_en``
is a constant in the ``func`` mode, so it has no arcs.

.. Generated by flow/port_timing.py from the hand-off timing views of commit 5d946fe
   (work tree with changes), at 20 ps of transition on clk and the inputs and 5 fF
   on the outputs. Times in ps, budgets from the hand-off func SDC.

==============================  =====  =====
Clock latency                   SS     FF
==============================  =====  =====
clk to the registers, earliest  200.4  122.8
clk to the registers, latest    247.0  158.5
==============================  =====  =====

===========  ======  ========  ========  ========  ========
Inputs       Budget  Setup SS  Setup FF  Hold SS   Hold FF
===========  ======  ========  ========  ========  ========
request      328     159.7     41.8      177.8     111.4
texel ready  375     88.8      48.1      165.8     102.5
fill         469     -38.0     -35.8     158.3     108.3
reset        328     183.4     98.1      102.5     67.6
scan enable  328     constant  constant  constant  constant
scan in      328     63.0      -1.0      178.2     111.7
===========  ======  ========  ========  ========  ========

===================  =========  ======  ======  ======  ======
Outputs              Budget     Max SS  Max FF  Min SS  Min FF
===================  =========  ======  ======  ======  ======
request ready        328        421.1   237.6   396.1   224.6
texel                375        573.8   302.8   347.5   196.6
miss                 516        480.6   267.8   336.4   190.8
scan out             328        567.9   306.1   364.6   203.9
rst_n to miss_valid  63 (gap)   40.8    24.7    33.0    20.6
rst_n to req_ready   251 (gap)  165.9   101.1   155.6   93.3
rst_n to tex_valid   204 (gap)  139.4   76.5    129.7   71.5
===================  =========  ======  ======  ======  ======

The flat sign-off of run 30 timed the same SDC on the whole block, with the
driving cells, and gave these figures (run record 30). They are estimates,
since they rest on the SRAMs' typical views.

=================================  ===========================================
Figure                             Run 30
=================================  ===========================================
Setup WNS at SS, all paths         +4.2 ps, ``rst_n`` to ``miss_valid``
Setup WNS at SS, register paths    +39.3 ps, within a texel decoder
Hold WNS at FF                     +6.3 ps (a scan shift path)
Hold WNS at SS                     +27.4 ps
Hold at FF, ``rst_n`` to           +16.9 ps
``miss_valid``
Port skew                          13.1 ps
=================================  ===========================================

The feed-through from ``rst_n`` to ``miss_valid`` is the block's worst path.
The view gives it 40.8 ps of its 63 ps gap at SS, and flat sign-off, which
also counts the BUFx4 driver, leaves 4.2 ps. Sign-off records only the worst
path of each check, so there is no flat slack per interface.

Supplies and IR drop
--------------------

VDD and VSS are the block's M9 straps, 1.6 um wide and running north to south.
From the block's origin, VSS straps stand at x = 6.28 + 13.5 k um and VDD
straps at x = 13.03 + 13.5 k um, 19 of each. West of x = 154 um they run from
y = 1.071 to 173.889 um, and east of it they stop at y = 96.2 um, below the
notch. An M8 mesh of the same width and pitch runs east to west under them,
and the M7, M6 and M5 straps and the M1 and M2 rails carry the supply down
to the cells and SRAMs.

The parent's grid lands on the M9 straps, either from straps on the Pad layer
through V9 where they cross, or with M9 straps of its own on the same x
positions. A parent mesh of the same 13.5 um pitch and offsets lines up with
them when the block's origin is placed on that pitch. Nothing of the block's
grid lies in the notch.

The specification limits static IR drop to 3% per rail. Run 30 measured the
drop inside the block at the sustained workload's activity, with the
specification's SRAM powers, so its figures are estimates:

====  ===========  =====================  ===============================
Rail  Block drop   Share of the 3% limit  Left for the levels above
====  ===========  =====================  ===============================
VDD   0.77%        26%                    2.23%
VSS   0.79%        26%                    2.21%
====  ===========  =====================  ===============================

If the chip holds the same 3% per rail from the bumps to the cells, the
parent's grid and the package share what is left.

Power
-----

Sign-off reports 83.44 mW at TT on the sustained workload (run 30, an
estimate). It forms that figure as its per-instance table, which holds the
SRAMs' Liberty power, plus the specification's SRAM estimates, so it counts
each SRAM twice. A chip budget should take the block as 53.3 mW with the
SRAMs counted once, by the estimates:

===============================  =======  ==========================================
Part                             mW       Note
===============================  =======  ==========================================
SRAMs, specification estimates   22.00    4 x 3.0 data, 4 x 1.5 tag, 2 x 2.0 FIFO
Flops                            13.85    7.49 of it at the clock pins
Clock tree and clock gates       4.54     600 buffers, 113 gates
Combinational logic              7.58     with remapped gates and slew repair
Setup repair buffers             3.79
Port buffers                     0.87
Hold buffers                     0.36
Nets that the SRAMs drive        0.40
Block, SRAMs counted once        53.39
SRAMs' Liberty power             30.05    28.7 of it clock energy, counted by
                                          sign-off on top of the estimates
Sign-off's figure                83.44
===============================  =======  ==========================================

By unit, the sixteen texel decoders take 8.8 mW, the crossbar 3.4 mW, the
merge 2.5 mW, the output 1.5 mW and the input buffer 1.4 mW; the rest of the
logic is under 1.3 mW a unit. Internal power is 45.4 mW, switching 14.7 mW
and leakage 1.3 mW, nearly all of it the SRAMs'. At SS leakage is about seven
times that at TT. 10,648 of the 13,062 flops sit behind clock gates. The
whole breakdown, by kind, unit, threshold voltage and register activity, is
``runs/30_power_breakdown.txt``.

Blockages and routing over the block
------------------------------------

Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry power
only. The abstract blocks every layer of the kit, from the wells and M1 up to
Pad, over the whole L, and leaves the pins as the only shapes that the
parent can reach. The notch is free on every layer and belongs to the
address unit. The parent routes around the L.

Requests and misses
-------------------

- The address unit sends a 27-bit block index a tap. A texture above the first
  1 GiB (BC1) or 2 GiB (BC3) needs its slot's two upper index bits, set by a
  configuration packet with operation 2 before its first quad. A texture may
  not cross a boundary of 2^27 blocks, because the upper bits belong to the
  slot.
- After a miss, once its last fill has arrived, ``req_ready`` stays low while
  the quads that queued behind it drain, for one cycle per queued pass, at
  most 138 cycles after the last fill. Quads taken after that come back in
  10 cycles, the first of them in 10 or 11. The
  shader core's return queue sees the 13-cycle latency only for such quads.
  Quads taken behind a miss wait for its fill.
- Release 1.2 changes the interface. Bit 3 of a set-format packet (operation
  0) is the slot's BC1 alpha mode: 0 for BC1 RGBA, where code 3 of a
  three-colour block is transparent black, and 1 for BC1 RGB, where it is
  opaque black (Kokanee-TXC interface, BC1 alpha mode). Release 1.1 ignored
  the bit and did not ask for 0 there, so an address unit that fills unused
  bits at random must now drive it: 0 for BC1 RGBA and for BC3, 1 only for
  BC1 RGB. Ports, timing views, latency and throughput are release 1.1's.

Reset
-----

The reset is synchronous and active low, and it is shared with the L2.
``rst_n`` is taken at a rising edge of ``clk``, so it must stay low across at
least one edge. While it is low, ``req_ready``, ``tex_valid`` and
``miss_valid`` are low from the first cycle on, and fills are dropped.

- The L2 must discard every outstanding miss of this block on the same reset.
  A fill that the L2 sends for a miss from before the reset is taken as the
  answer to the next miss, and the block cannot tell it from a new one.
- A fill already on its way when reset rises must arrive within the 128
  cycles of the tag clear, where it is dropped.
- ``req_ready`` first rises as the interface's section Reset states.

``rst_n`` gates the three control outputs after their registers, so it
reaches them combinationally. To ``miss_valid`` it passes its own buffer, one
NAND gate and the output inverter, in 40.4 ps at SS against a gap of 63 ps
between the two budgets. The parent must deliver ``rst_n`` within its input
budget (328 ps after the mean clock arrival) with a driver no weaker than
BUFx4, because the feed-through has only a few picoseconds to spare in flat
sign-off. The paths to ``req_ready`` and ``tex_valid`` have 251 ps and
204 ps.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en``
high, at up to 100 MHz (the ``shift`` mode's 10 ns clock). ``scan_en`` is
also the test enable of every clock gate, so the gates are open while it is
high. In functional operation ``scan_en`` is held at 0 and ``scan_in`` is
ignored.

The flops are ASAP7 SDFH cells, which have only a QN output, and each flop
passes QN to the scan input of the next. A bit is therefore inverted once per
flop that it passes. A chain of even length gives at ``scan_out`` the bits as
they were shifted in, and a chain of odd length inverts them. The k-th flop
from ``scan_in`` holds the shifted bit inverted k - 1 times.

===============================  =====  ===========================
Chains                           Flops  ``scan_out`` to ``scan_in``
===============================  =====  ===========================
0 to 3, 6 to 9, 12 and 13        816    same polarity
4, 5, 10, 11, 14 and 15          817    inverted
===============================  =====  ===========================

The 13,062 flops of the layout above are listed in ``kokanee_txc_chains.txt``,
chain by chain in shift order from ``scan_in`` to ``scan_out``, each chain
headed by a line with its number, its two ports and its length.

Release 1.3: the 1.2 GHz speed grade
------------------------------------

Release 1.3 is release 1.2 closed at 1.2 GHz (0.833 ns), for a parent whose
core clock and L2 run at that rate. Its function, ports, SRAMs, modes, scan
and clock gating are release 1.2's, and the interface change of release 1.2
(bit 3 of a set-format packet) applies to it as well.

- The outline, pin shapes and pin order are release 1.2's, and sign-off
  checks them against release 1.2's routed layout. The block therefore goes
  where release 1.2 stands in the parent's floorplan, and section Outline
  and pins holds for it unchanged.
- Placement, clock tree and scan chains are the grade's own. The clock,
  port timing, IR drop and power figures given above for releases 1.1 and
  1.2 do not carry over, and neither does the table of chains under Scan.
  The grade's own come with its hand-off views.
- ``make grade_handoff`` writes the grade's views, with the same file names
  as in Hand-off views, into ``1200/handoff/`` of the build folder, with its
  own chain file and port timing.

The parent keeps to the grade's budgets in ``func``, by the rules of Port
timing above: requests, ``req_ready`` and the scan ports 292 ps, ``tex_ready``
and texels 334 ps, fills 417 ps and misses 459 ps. In ``shift`` every budget
stays 3 ns. The interface note lists them by port (Kokanee-TXC interface,
Release 1.3: the 1.2 GHz speed grade).

``rst_n`` has a budget of its own, 281 ps. The parent drives it from its
reset synchronizer for this block, which must be placed and buffered so that
``rst_n`` reaches the pin no later than 281 ps after the mean clock arrival
at the block's registers, with a driver no weaker than BUFx4. This keeps the
feed-through to ``miss_valid`` the same 63 ps gap between budgets that it has
at 1.067 GHz. At the 292 ps of the other inputs it would have 52 ps, less
than its cells take. The rest of section Reset holds as it stands.

The grade's tree is its own, and the hand-off sessions of its signing run
(run 30) measured it on its extracted layout:

======  ==========================  ======================================
Corner  Mean arrival at registers   Earliest to latest arrival, rising
======  ==========================  ======================================
SS      234.1 ps                    220.2 to 268.2 ps
FF      146.1 ps                    134.6 to 169.3 ps
======  ==========================  ======================================

The parent's tree must take the grade's ``clk`` pin as a sink with an
insertion delay of 234.1 ps at SS and 146.1 ps at FF, 18.4 and 11.0 ps more
than release 1.2's. Seen from the ``clk`` pin at SS, ``rst_n`` must then
arrive by 234.1 + 281 = 515.1 ps after the clock edge at the pin, and a
request input by 234.1 + 292 = 526.1 ps.

The table below was written by ``make grade_handoff`` from the grade's timing
views (run 30, commit the commit that adds this record), by the rules given under Port timing.

.. Generated by flow/port_timing.py from the hand-off timing views of commit 5d946fe
   (work tree with changes), at 20 ps of transition on clk and the inputs and 5 fF
   on the outputs. Times in ps, budgets from the hand-off func SDC.

==============================  =====  =====
Clock latency                   SS     FF
==============================  =====  =====
clk to the registers, earliest  220.2  134.6
clk to the registers, latest    268.2  169.3
==============================  =====  =====

===========  ======  ========  ========  ========  ========
Inputs       Budget  Setup SS  Setup FF  Hold SS   Hold FF
===========  ======  ========  ========  ========  ========
request      292     139.1     38.8      205.8     127.0
texel ready  334     56.5      29.3      181.7     119.8
fill         417     -62.3     -47.4     173.4     117.2
reset        281     136.8     78.6      139.2     86.8
scan enable  292     constant  constant  constant  constant
scan in      292     -2.9      -23.9     186.6     121.0
===========  ======  ========  ========  ========  ========

===================  =========  ======  ======  ======  ======
Outputs              Budget     Max SS  Max FF  Min SS  Min FF
===================  =========  ======  ======  ======  ======
request ready        292        418.6   241.8   395.8   228.3
texel                334        552.2   311.2   365.7   205.4
miss                 459        502.1   282.4   391.5   218.3
scan out             292        563.8   322.1   395.4   219.6
rst_n to miss_valid  63 (gap)   41.7    25.1    33.0    20.6
rst_n to req_ready   230 (gap)  149.9   96.1    137.4   88.4
rst_n to tex_valid   188 (gap)  106.1   63.0    98.6    58.2
===================  =========  ======  ======  ======  ======

The grade's supply straps are release 1.2's, and run 30 measured a static
drop of 0.89% (6.2 mV, the worse rail) at the workload's activity at
0.833 ns, 30% of the 3% limit, which leaves 2.11% to the levels above
(estimate, with the specification's SRAM powers scaled to the clock). Its
power at TT on the workload is 93.94 mW, or 78.3 pJ a cycle (estimate).
The grade's own chain file lists its 13,081 flops in the same sixteen chains:
chains 1, 2, 4, 5, 8, 9, 11, 14 and 15 hold 818 flops and keep a bit's
polarity from ``scan_in`` to ``scan_out``, and the others hold 817 and invert
it.

Flat sign-off of the grade (run 30) gave setup +3.0 ps at SS on ``rst_n`` to
``miss_valid``, which the view gives 41.7 ps of its 63 ps gap, hold +5.6 ps
at FF and a port skew of 10.0 ps. These are estimates, since they rest on the
SRAMs' typical views.


Release 1.4: the 32 KB derivative
---------------------------------

Release 1.4 is release 1.2 with twice the cache (Kokanee-TXC specification,
section Release 1.4: the 32 KB derivative). Its ports, port budgets, clock,
modes and scan ports are release 1.2's, and its interface differs only in
the length of the tag walk (Kokanee-TXC interface, Release 1.4: the 32 KB
derivative). Its views are those of release 1.7's signing run, run 30 at
commit the commit that adds this record (routed DEF md5 9395c5b2). A clock gate stands in front of
each data way's SRAM.

- ``make derivative_handoff`` writes the derivative's views, with the same
  file names as in Hand-off views, into ``32k/handoff/`` of the build
  folder, with its own chain file, manifest and port timing.
- The derivative has its own outline, placement, clock tree and scan chains.
  The clock, port timing, IR drop, power and chain figures given above for
  releases 1.1 and 1.2 do not carry over; the derivative's follow.
- Every timing, power and IR figure below rests on the SRAMs' typical views
  and the specification's SRAM powers, so it is an estimate.

The walk. After ``rst_n`` rises, and after an invalidate, the tags are
cleared set by set for 256 cycles with ``req_ready`` low, where release 1.2
takes 128, so a request offered in the first cycle after reset is taken
later (Kokanee-TXC interface, Reset). A parent that waits for ``req_ready``
needs no change; one that counts cycles after reset must count the
derivative's figure. A fill already on its way when reset rises must arrive within the 256
cycles of the walk, where it is dropped; the rest of section Reset holds as
it stands.

Outline. The die is an L of 311.040 x 207.360 um, frozen with the RTL, with
the notch of 124.416 x 92.880 um from (186.624, 114.480) to the north-east
corner: 64,497.3 um2 of bounding rectangle, 52,941.5 um2 of L. The notch
again holds no rows, cells, pins, wires or straps and is meant for the
address unit. The abstract blocks every layer over the L only, as in
section Blockages and routing over the block.

Pins. Layers, shapes, edges and order are release 1.2's, with the same
number of pins on each edge piece as release 1.2; sign-off's frozen check
holds edge and order against release 1.2's routed layout. Centres in um, from
the routed DEF of run 30:

=======================  =====  ================================================  ===================
Edge                     Layer  Ports, in order                                   Centres (um)
=======================  =====  ================================================  ===================
notch west, x = 186.624  M4     ``req_data[511]`` down to ``req_data[293]``,      y = 205.164 to
                                north to south                                    114.684
notch south, y = 114.48  M5     ``req_data[292]`` down to ``req_data[256]``,      x = 186.828 to
                                ``req_valid``, ``req_ready``, ``clk``,            308.844
                                ``scan_en``, ``req_data[255]`` down to
                                ``req_data[0]``, west to east
south, y = 0             M5     ``tex_valid``, ``tex_ready``, ``tex_quad[0]``     x = 2.316 to
                                to ``[7]``, ``tex_data[0]`` to ``[511]``,         308.748
                                west to east
west, lower              M4     ``rst_n``, ``miss_valid``, ``miss_addr[0]`` to    y = 118.380 to
                                ``[31]``, ``fill_valid``, ``fill_data[0]`` to     2.364
                                ``[127]``, north to south
west, upper              M4     ``scan_in[0]``, ``scan_out[0]`` to                y = 124.956 to
                                ``scan_in[4]``, ``scan_out[4]``, south to north   201.132
north, y = 207.36        M5     ``scan_in[5]``, ``scan_out[5]`` to                x = 8.508 to
                                ``scan_in[11]``, ``scan_out[11]``, west to east   178.092
east, x = 311.04         M4     ``scan_in[12]``, ``scan_out[12]`` to              y = 105.564 to
                                ``scan_in[15]``, ``scan_out[15]``, north to       8.892
                                south
=======================  =====  ================================================  ===================

The pins of the notch's south edge are spread over two parts: the 78 from
``req_data[292]`` to ``req_data[219]`` west of x = 217.910 um, at a pitch of
about 0.40 um, and the 219 from ``req_data[218]`` to ``req_data[0]`` east of
it, at about 0.41 um. Sign-off's frozen check gives each pin the side of the
die's bounding rectangle that its centre lies nearest, and in release 1.2 the
side changes between those two pins; spread evenly over the wider notch,
the change fell one pin further west and the check failed (run 22). ``clk``
stands 15.9 um east of the notch's inner corner, next to ``scan_en``.

SRAMs. Fourteen, each with its pins on its west edge (lower-left corners of
the placed macros, orientation as in the DEF):

==========================  =================  ============================  ======
Instance                    Macro              Origin (um)                   Orient
==========================  =================  ============================  ======
``u_data_bank_N.u_way0``    fakeram_256x128    x = 21.168, 57.888, 131.760,  FS
                                               168.480 for N = 0 to 3;
                                               y = 120.744
``u_data_bank_N.u_way1``    fakeram_256x128    the same x; y = 36.720        N
``u_tag_bank_N.u_ram``      fakeram_256x64     x = 94.608; y = 164.160 (3),  N
                                               120.960 (0), 77.760 (1),
                                               34.560 (2)
``u_fifo.u_ram_0.u_ram``    fakeram7_64x256    (216.000, 43.200)             FN
``u_fifo.u_ram_1.u_ram``    fakeram7_64x256    (276.480, 43.200)             N
==========================  =================  ============================  ======

Clock. The hand-off sessions of the signing run measured the derivative's
tree on its extracted layout, one corner a session:

======  ==========================  ======================================
Corner  Mean arrival at registers   Earliest to latest arrival, rising
======  ==========================  ======================================
SS      272.9 ps                    259.7 to 311.6 ps
FF      172.9 ps                    163.6 to 201.9 ps
======  ==========================  ======================================

The parent's tree must take the derivative's ``clk`` pin as a sink with an
insertion delay of 272.9 ps at SS and 172.9 ps at FF, 57.2 ps and
37.8 ps more than release 1.2's 215.7 ps and 135.1 ps, since the tree spans
a die 19% wider and taller. Seen from the ``clk`` pin at SS, a request input
with its 328 ps budget must arrive by 272.9 + 328 = 600.9 ps after the clock
edge at the pin, and ``rst_n`` likewise by 600.9 ps.

Port timing. The budgets are release 1.2's: requests, ``req_ready``, reset
and the scan ports 328 ps, ``tex_ready`` and texels 375 ps, fills 469 ps and
misses 516 ps, read by the rules of section Port timing. The table below was
written by ``make derivative_handoff`` from the derivative's timing views in
the signing run.

.. Generated by flow/port_timing.py from the hand-off timing views of commit 3379eb6
   (work tree with changes), at 20 ps of transition on clk and the inputs and 5 fF
   on the outputs. Times in ps, budgets from the hand-off func SDC.

==============================  =====  =====
Clock latency                   SS     FF
==============================  =====  =====
clk to the registers, earliest  259.7  163.6
clk to the registers, latest    311.6  201.9
==============================  =====  =====

===========  ======  ========  ========  ========  ========
Inputs       Budget  Setup SS  Setup FF  Hold SS   Hold FF
===========  ======  ========  ========  ========  ========
request      328     113.6     25.8      249.5     153.6
texel ready  375     76.7      26.4      204.6     131.9
fill         469     -26.5     -43.0     233.4     150.2
reset        328     212.8     103.0     184.5     113.4
scan enable  328     constant  constant  constant  constant
scan in      328     47.0      4.2       214.4     146.0
===========  ======  ========  ========  ========  ========

===================  =========  ======  ======  ======  ======
Outputs              Budget     Max SS  Max FF  Min SS  Min FF
===================  =========  ======  ======  ======  ======
request ready        328        492.3   283.4   448.1   262.8
texel                375        612.4   347.1   397.2   228.6
miss                 516        522.7   297.0   416.3   242.1
scan out             328        659.1   385.4   448.8   253.5
rst_n to miss_valid  63 (gap)   40.7    24.6    32.9    20.5
rst_n to req_ready   251 (gap)  158.7   102.0   137.4   91.6
rst_n to tex_valid   204 (gap)  151.1   85.2    129.2   76.4
===================  =========  ======  ======  ======  ======

Flat sign-off of the signing run timed the same SDC on the whole block, with
the driving cells: setup +4.6 ps at SS on ``rst_n`` to ``miss_valid``,
which the view gives 40.4 ps of its 63 ps gap, hold +3.8 ps at FF,
and a port skew of 12.3 ps.

Supplies and IR drop. VDD and VSS are M9 straps 1.6 um wide running north to
south, on release 1.2's pitch and offsets from the block's origin: VSS at
x = 6.28 + 13.5 k um (23 straps) and VDD at x = 13.03 + 13.5 k um (22).
West of the notch (x < 186.6 um) they run from y = 1.071 to 206.289 um, and
east of it they stop at y = 113.48 um, below the notch. The M8 mesh and the
straps below are built as in release 1.2. The signing run measured a static
drop of 0.42% on VDD and 0.36% on VSS at the workload's activity, with
the supply on the M9 straps' pin shapes: 14% of the 3% limit, which
leaves 2.58% to the levels above.

Power. Sign-off reports 84.99 mW at TT on the workload (79.6 pJ a
cycle), counting each SRAM twice as for the base (section Power). A chip
budget should take the derivative as 58.54 mW with the SRAMs counted once,
by the specification's estimates:

===============================  =======  ==========================================
Part                             mW       Note
===============================  =======  ==========================================
SRAMs, specification estimates   24.00    8 x 1.5 data ways, 4 x 2.0 tag,
                                          2 x 2.0 FIFO
Flops                            13.71    7.50 of it at the clock pins
Clock tree and clock gates       4.97     707 buffers, 121 gates
Combinational logic              8.68     with remapped gates and slew repair
Setup repair buffers             4.80
Long-wire buffers                0.17     146, on wires over 100 um
Port buffers                     0.93
Hold buffers                     0.44
Nets that the SRAMs drive        0.85
Block, SRAMs counted once        58.54
SRAMs' Liberty power             26.45    24.58 of it clock energy, counted by
                                          sign-off on top of the estimates
Sign-off's figure                84.99
===============================  =======  ==========================================

By unit, the sixteen texel decoders take 8.8 mW, the crossbar 3.8 mW, the
merge 2.6 mW, the output 1.5 mW and the input buffer 1.4 mW; the rest of the
logic is under 1.3 mW a unit. Internal power is 42.5 mW, switching 16.5 mW
and leakage 1.9 mW, nearly all of the leakage the SRAMs'. 10,680 of the
13,114 flops sit behind clock gates.

The eight data ways' SRAMs are clocked only in cycles where their way is
enabled, so their Liberty clock energy, which sign-off counts on top of the
estimates, is 15.6 mW lower than it would be without the way gates (run
23); the chip budget above does not depend on it. The whole breakdown, by
kind, unit, threshold voltage and register activity, is
``runs/28_power_breakdown_32k.txt``.

Scan. Sixteen chains hold the 13,114 flops of the layout, in the
derivative's own chain file: chains 3 to 7, 9, 11 and 13 to 15 hold 820
flops and keep a bit's polarity from ``scan_in`` to ``scan_out``, and chains
0 to 2, 8, 10 and 12 hold 819 and invert it. The 80 flops of the spare groups
(``spare_*``) are out of the chains, with their clocks tied low. Each data
way's clock gate takes ``scan_en`` as its test enable, as every other clock
gate does, so the way SRAMs are clocked while ``scan_en`` is high.
