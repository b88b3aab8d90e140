Kokanee-TXC specification
=========================

Kokanee-TXC is the compressed-block texel cache of one texture unit in our
mobile GPU. It sits between the address unit, which sends pixel quads of
sixteen bilinear taps, and the filter unit, which takes sixteen RGBA8 texels a
quad. Missing BC1 and BC3 blocks come from the L2 in order. The block is built
flat as one level, ``kokanee_txc``, on ASAP7 at 1.067 GHz with one clock. The
ports, packet layouts and the outcome of every case where requests meet are in
the interface note (Kokanee-TXC interface). This document covers how the block
is built.

Design figures
--------------

=================================  ==========================================
Item                               Value
=================================  ==========================================
Clock                              ``clk``, 0.937 ns, one domain
Reset                              ``rst_n``, synchronous, active low
Cache                              4 banks x 128 sets x 2 ways x 16 B = 16 KB
Tag banks                          4 x fakeram7_128x64
Data banks                         4 x fakeram_256x128
Latency FIFO                       2 x fakeram7_64x256, 128 passes
Fill buffer                        32 entries of 128 bits, in flip-flops
Decoders                           ``DECODERS`` = 16 (8 also builds)
Hit latency                        10 cycles (limit 13)
Hit throughput                     1 quad a cycle with 16 decoders
=================================  ==========================================

Pipeline
--------

A quad moves through these stages. The cycle numbers are those of a hit quad
on the bypass, counted from the edge that takes it from ``req_data`` (edge 0).

=====  ======================  =================================================
Edge   Register written        Work in the cycle before
=====  ======================  =================================================
0      input buffer            request taken
1      quad register           120 pairwise compares of the block indices
2      pass register           pass formation, slot format and upper bits
3      tag SRAM read           set index from the pass register
4      data SRAM read          tag compare, way select, data-bank address
5      crossbar register       bank select and field extraction per tap
6      decoder stage 1         endpoint expansion, weights
7      decoder stage 2         weighted sums
8      decoder stage 3         division and code select
9      output skid buffer      gather of the quad's texels
10     beat taken              ``tex_valid`` high, ``tex_ready`` high
=====  ======================  =================================================

This gives the hit latency of 10 cycles against the limit of 13. Any stage
that timing closure adds comes out of the three spare cycles, and must be
added to this table. With 8 decoders the back end takes two cycles a pass, so
a one-pass quad takes 11 cycles.

Units
-----

Each unit is one module in its own file. SRAMs and clock gates sit behind
wrappers (``txc_tag_bank``, ``txc_data_bank``, ``txc_fifo_ram``,
``txc_clock_gate``).

Input buffer
  A two-entry skid buffer on the request channel. ``req_ready`` comes from a
  register, so the merge compare never drives it. It takes nothing while the
  tags are cleared after reset or while the FIFO path drains. The spare
  entry loads only in a cycle in which the head is held, behind its own
  clock gate, so its 508 data bits stay still while requests flow.

Merge
  The quad register holds the packet and the 120 equalities of its sixteen
  block indices. One pass a cycle then leaves it. For each bank, the lowest
  unserved tap in that bank picks the bank's block, and every unserved tap
  with the same block is served. A quad whose taps need more than one block in
  a bank is replayed, up to sixteen passes. Configuration packets act here in
  request order: a format packet or an upper-index packet updates the slot
  table as it leaves the quad register, and an invalidate packet leaves as a
  token that the tag control acts on. With 8 decoders the merge issues at most
  one pass every two cycles.

Tag banks
  One fakeram7_128x64 per bank. A word holds one set: way 0 in bits [21:0]
  and way 1 in [43:22], each as {valid, format, tag[19:0]} from the top bit
  down, and the victim bit in bit 44. The tag is the slot's two upper index
  bits (bit 1 taken as 0 for BC3) followed by block index bits [26:9]. A miss
  writes the whole word.

Tag control
  The pass register (with a spare entry, so that the merge sees a registered
  ready) drives the tag SRAM addresses. The tag stage holds the pass whose
  tags are on the SRAM outputs, compares both ways of every bank, picks the
  victims, writes the tag words of a missing pass in the next cycle, sends its
  misses to the miss queue, and clears the tags for 128 cycles after reset and
  on an invalidate token. The spare entry loads only in the cycle in which it
  becomes valid, behind its own clock gate.

Miss queue
  Two entries of one pass each. It sends a pass's misses one a cycle in bank
  order, each only while a fill-buffer credit is free, from a register to
  ``miss_valid`` and ``miss_addr``. The address is the 29-bit block index
  (tag, set and bank) shifted left by 3 for BC1 or 4 for BC3, cut to 32 bits.

Fill buffer
  32 entries of 128 bits, written in arrival order from a registered copy of
  ``fill_data``, and read in the same order by head control. Each entry has
  its own clock gate. The copy loads only with ``fill_valid``, behind a clock
  gate, so on an idle fill bus the copy and the 4,096 entry inputs behind it
  stay still.

Latency FIFO
  128 passes in two fakeram7_64x256 at 64 addresses. A pair register gathers
  two passes and writes them to both SRAMs at one address in one cycle; reads
  take both SRAMs at one address in another cycle. Writes and reads alternate
  cycle by cycle. A lone pass is written at its next write cycle with the other
  slot marked empty, so a single missing quad never waits for a partner. The
  read data is registered into a head queue of two pairs before it drives any
  data-bank address.

Head control
  For the oldest pass, writes its fills from the fill buffer into its banks,
  one a cycle in bank order, and then reads all its banks in one cycle. It
  drives each data bank's address from the fill write, the FIFO head or the
  bypass. It stops while the back end cannot take a pass.

Data banks
  One fakeram_256x128 per bank, addressed by {set, way}. A 128-bit holding
  register after each bank keeps a read that completes while the back end is
  stalled.

Crossbar
  For each tap, selects the block of its bank and extracts only what its
  decoder needs: the two color endpoints and the texel's 2-bit color index,
  and for BC3 the two alpha endpoints and the 3-bit alpha index.

Texel decoders
  ``DECODERS`` instances of three pipeline stages, BC1 with the three-colour
  mode and its transparent texel, BC3 with eight- and six-level alpha. With 8
  decoders, decoder d serves tap d in the first cycle of a pass and tap d + 8
  in the second.

Output
  A gather register keeps the texels of a quad's earlier passes. The last pass
  writes the whole beat into a two-entry skid buffer, so ``tex_ready`` drives
  only registers. The back end advances as one pipeline while the skid buffer
  has room.

Tags at the front, data at the back
-----------------------------------

Tags are read and written at the front of the pipeline, and data banks are
written and read at the back, in pass order. A fill waits in the fill buffer
until its pass reaches the head of the latency FIFO and is written then. A
pass that was looked up earlier and hit the victim line has therefore already
read the old block. This is the main hazard of the design, and it is settled by
order, not by locks.

Tag stage rules
~~~~~~~~~~~~~~~

The tag SRAM port does one of four things each cycle, chosen from registers:
clear (during the tag walk), write (the cycle after a missing pass), read the
tag stage's own sets again, or read the pass register's sets. The tag stage's
compare is valid only in a cycle whose SRAM output belongs to its pass and
was read after the last tag write.

- A pass in the tag stage whose compare is valid leaves in one of three ways.
  It takes the bypass if every bank hits, the FIFO path is empty and the back
  end will be free in the next cycle. It enters the latency FIFO if it missed
  in some bank, or if it hit everywhere while the FIFO path is not empty and
  a fill is still owed. It stays otherwise (the back end is busy, the FIFO
  path is draining, or the FIFO or miss queue is full).
- A fill is owed while the miss queue holds a miss or an issued miss has no
  fill yet. A fill in its write cycle no longer counts. The FIFO path is
  draining when it is not empty and no fill is owed. Every queued pass then
  has its blocks, so the head empties the path while the tag stage holds its
  hit pass and the input buffer holds ``req_ready`` low. When the path is
  empty, the held pass takes the bypass as soon as the back end is free. A
  missing pass in the tag stage still enters the FIFO while the path drains,
  and the drain then ends, because a fill is owed again.
- The FIFO path is empty when no pass is anywhere from the tag stage's exit to
  the end of head control: pair register, FIFO SRAMs, a read in flight, head
  queue and head. This flag is registered, so a pass that enters the FIFO in
  one cycle keeps the next pass out of the bypass.
- A pass that stays is read again from its own sets, because the SRAM output
  is valid only in the cycle after a read. This costs one cycle after each
  stall.
- A missing pass writes its tags and hands its misses to the miss queue only
  in the cycle it enters the FIFO. A missing pass that stays (FIFO or miss
  queue full) writes nothing and compares again after its re-read, with the
  same result. Otherwise it would hit its own new tag, send no miss and read
  a line that was never filled.
- The tag write takes the cycle after the missing pass leaves. The pass
  behind it read its tags before the write, so it is squashed and read again
  after the write cycle. A compare counts as valid only if its word was read
  after the last tag write and no write is scheduled. A miss therefore costs
  two cycles at the front.
- The tag port gives priority to the pending write, then the clear, then a
  re-read of the tag stage's own sets, then a read of the pass register's
  sets. A pass moves from the pass register into the tag stage only in a
  cycle that reads its sets.
- The data-bank read of the bypass is issued from the compare of each bank
  alone (address {set, hit way}), so the all-bank hit decision is not on the
  path to the SRAM address. A read whose pass turns out to miss is discarded.
- An invalidate token waits in the tag stage until no tag write is pending,
  then clears all 512 tag words over 128 cycles. Passes already past the tag
  stage still read their blocks. The front end waits during the walk.

This keeps hits on the bypass. A hit pass that finds the back end busy while
nothing is queued waits at the tag stage and the front end stalls. It does not
enter the FIFO, because a FIFO that fills and drains at one pass a cycle never
empties again, and every later hit would pay its latency. For the same reason
the FIFO path is drained once the last owed fill has arrived. Under steady
traffic the passes that queued behind a miss would otherwise keep the path
full for good, and a hit long after the miss would still take the miss
latency.

The drain has a price when misses come one at a time under steady traffic.
Without it, the passes queued behind the first miss hide every later one,
because a later missing pass finds its fill waiting when it reaches the head.
With it, the path is empty when the next miss comes, so the back end waits
for that miss's whole L2 round trip and then drains the quads that queued
behind it while the front end waits. Each isolated miss therefore costs about
its round trip in throughput. The bench's drain run measures 653 quads per
thousand cycles with one quad in 200 missing and 902 with one in 1,000, at an
L2 latency of 100 cycles (the missing quad's sixteen taps in one new block,
the others one-pass hits, a request offered every cycle with ``tex_ready``
high). This follows from the latency limit and from
returning quads in order: a hit can come back within 13 cycles only if at
most a few passes are queued ahead of it. Two smaller costs add to it. A
missing quad that is still in the input buffer or the merge when the drain
starts sends its miss only after the drain, and the head takes one cycle
more per fill for a missing pass. The all-hit workload never drains and keeps
its rate.

Misses, fills and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

A miss is issued only when a fill-buffer entry is free for its fill, because
the fill port has no ready. The credit returns when head control writes the
entry into its bank. Misses are issued in pass order and credits return in
pass order, so the oldest pass always gets its credit and the credit loop
cannot deadlock. A fill that arrives with no miss outstanding is dropped.

32 entries let the L2 run 32 misses deep. A stream of quads that each miss
one new block issues one miss every three cycles, since a miss costs two
cycles at the front, and 32 entries then cover an L2 round trip of about 90
cycles without a stall on credits.

FIFO depth
~~~~~~~~~~

The FIFO depth is counted in passes, because the back end takes one pass a
cycle. 128 passes cover 128 cycles of miss latency whether quads replay or
not, and hold 128 quads that need one pass each. A quad with two blocks in one
bank takes two entries. The FIFO path after the head runs at one pass a cycle:
reads take two passes every other cycle, and the head queue holds two pairs so
that a read can be issued while the head still works on the previous pair.

With 8 decoders a pass leaves the merge only every other cycle, so each pass
reaches a write cycle alone and is written with its partner slot empty. The
FIFO then holds 64 passes, which still cover 128 cycles of miss latency at
that rate.

Protocol models
---------------

Two Murphi models in ``formal/`` check the miss and fill protocol and the tag,
FIFO and head pipeline at the smallest size where requests collide. ``make
model`` runs them in about five minutes. Their sizes, results, the six
counterexamples found by taking one rule out at a time, the decisions taken
where this specification was silent, and what the models leave out are in
the note Protocol model findings. The rules above that say "only in the
cycle it enters the FIFO", "no write is scheduled" and "keeps the next pass
out of the bypass" come from those counterexamples, and so does the drain.
Each counterexample is replayed at the ports by a bench case. With the drain
in place the registered-flag rule no longer decides any case in the model,
because a hit enters the FIFO only while the pass that waits for the owed
fill is still in it. We keep the rule, so that order does not rest on a rule
made for latency.

The models leave out timing of the miss and fill ports, reset in the
pipeline model, more than one set, quads and the back end beyond a free or
stalled input. Their depths are far below the design's (one FIFO pair of 64,
two fill-buffer entries of 32).

Reset
-----

There is one synchronous reset. ``req_ready``, ``tex_valid`` and
``miss_valid`` are ANDed with ``rst_n`` after their registers, and the fill
write is gated by it, so nothing passes in the first cycle of reset either.
``rst_n`` carries an input delay, so this path is timed. The enable of every
clock gate in front of a valid bit is forced on while ``rst_n`` is low, so
each such bit is cleared. The gates of the fill port's data register and of
the two spare registers hold data alone and are not forced. After reset the tag walk runs for 128 cycles with ``req_ready`` low.

Size
----

The first estimate at 16 decoders was about 49,000 cells: decoders 21,000,
fill buffer 8,000, crossbar 6,000, merge 6,500 and the rest 7,500. Trial
synthesis at the slow corner counted 49,039 cells with 16 decoders (13,005
flops) and 43,440 with 8 (12,401 flops).

``DECODERS`` is 16. With 8 decoders a pass takes two cycles, so the sustained
hit workload gives about 500 quads per thousand cycles, and the sign-off goal
is at least 990. Only 16 can sign off, so the cell count does not choose the
value. It sizes the outline, and the sign-off limit of cells still bounds it.
The 8-decoder build is kept working by the project's own test, which also
shows its throughput.

The drain and the upper index bits (review rows R8 and R9) came after the
outline was frozen. The synthesis of run 08 counts 48,955 cells (13,062
flops), which fills the frozen outline to 46.84%:

=================  ========  ========================================
Unit               Cells     Note
=================  ========  ========================================
back end           24,295    crossbar, 16 decoders, output
merge              7,655     120 compares, pass formation, slot table
fill buffer        4,567     32 x 128 bits in flip-flops
top level glue     4,730     port logic and shared nets
input buffer       2,634     two 512-bit entries
FIFO control       1,466     pair register, head queue
tag control        1,423
head control       1,022     stage 4 and holding registers
miss queue         758
SRAM wrappers      405
=================  ========  ========================================

Clocking, modes and scan
------------------------

- ``func``: ``clk`` at 0.937 ns, 30 ps setup and 8 ps hold uncertainty,
  ``scan_en`` held at 0 by case analysis.
- ``shift``: ``clk`` at 10 ns, ``scan_en`` held at 1.
- Full scan with synchronous reset, because no ASAP7 scan flop has an
  asynchronous reset. The SDFH flops have only QN, so chains invert. Sixteen
  chains are stitched by location after global placement. ``scan_en`` gets a
  buffer tree.
- Clock gates (ICGx1) sit on the fill-buffer entries and its port data
  register, the spare registers of the input buffer and tag control, the FIFO
  pair register, the crossbar
  and decoder stages and the output registers, with the test enable on
  ``scan_en``.
- Port budgets in ``func``, from the mean clock arrival: requests 328 ps in,
  ``req_ready`` 328 ps out, ``tex_ready`` 375 ps in, texels 375 ps out, fills
  469 ps in, misses 516 ps out, and 328 ps for every other port. Every port
  meets a register within one or two gates.

Floorplan
---------

The outline is an L. The bounding rectangle is 1.5:1, and the address unit
takes its north-east corner, 40% of the width by 45% of the height. The
outline is computed from the synthesized cell area and the SRAMs' LEF area at
47% utilization over the L's core (cells and macros over the core, without
the notch), snapped to eight sites in x and eight rows in y. From the first
synthesis (6,945.8 um2 of cells, 10,174.7 um2 of SRAMs) it is:

=======================  ============================================
Item                     Value
=======================  ============================================
Bounding rectangle       262.224 x 174.960 um
Notch                    104.976 x 77.760 um, from (157.248, 97.200)
West leg                 157.248 um wide, full height
East part under notch    104.976 x 97.200 um
Core of the L            36,577.6 um2, 1.08 um inside the die
Utilization              46.81% at the floorplan
=======================  ============================================

The outline is pinned at RTL freeze (``OUTLINE`` in the layout's make
include). The notch holds no rows, cells, pins, wires or straps, and the die
is drawn as a polygon, so the hand-off LEF shows the L.

- Each bank is a slice: its tag bank (16.72 x 21.6 um) above its data bank
  (16.72 x 84.0 um), both in R0 with their M4 pins west, facing a channel of
  their own. A slice is too tall for the band above the south logic, so the
  four slices stand as columns of the west leg from about y = 73 um to the
  north edge. The data bank's address pins sit right under the tag bank's
  read pins, so the one-cycle tag-to-data path stays inside its slice.
- The two FIFO SRAMs (33.25 x 46.8 um) sit in the east part below the
  merge, in MY and R0, with their pins facing a 27 um channel where head
  control sits. 21.6 um above them is kept for the merge and input buffer.
- Requests enter on the notch's west and south edges, next to the merge.
  Texels leave on the south edge in tap order, west to east, with their
  handshake at the west end. Misses and fills face the L2 on the lower west
  edge, beside the fill buffer and miss queue. ``rst_n`` sits beside
  ``miss_valid``, because that feed-through has 63 ps. ``clk`` and
  ``scan_en`` sit at the notch's inner corner, nearest the middle of the
  registers, so their trees start short. The scan ports take the edges that
  no interface uses.
- Every SRAM has a halo of 3.24 um at its sides and 1.08 um above and below,
  and at least 10 um free in front of its pins. Taps stand every 25 um, inside
  the 30 um that the kit allows.

Power grid
----------

=======  ====================================================================
Layer    Use
=======  ====================================================================
M1, M2   rails along the rows
M5       straps 0.12 um wide at a 2.16 um pitch, over cells and SRAMs alike
M6       straps 0.288 um wide at a 4.32 um pitch
M7       straps 0.544 um wide at a 10.8 um pitch
M8, M9   mesh of 1.6 um straps at a 13.5 um pitch; the M9 straps are the
         block's supply pins
=======  ====================================================================

The SRAMs' M4 supply pins are joined to the M5 straps that cross them. The
via arrays between M6 and M7 and between M8 and M9 are given a wider cut
pitch, since the default arrays break the kit's cut spacing. The M7 pitch is
denser than first planned: at 21.6 um the drop of a trial netlist was 5.2%.
Signals route on M2 to M7 (M1 carries the cells' pins and rails), and M8 and
M9 carry power only. Nets are not held to layers by length: such a plan
lengthened the wire by 6.4% and the detailed route 29 times, and did not
bring the worst-sink-delay estimate closer to extraction (run 11).

The IR-drop limit is 3% per rail, at the activity of the bench's sustained
workload, with 3 mW per data bank, 1.5 mW per tag bank and 2 mW per FIFO SRAM
added as the SRAMs' own power. These SRAM figures are estimates.

Power at TT on the sustained workload, as sign-off reports it, is held to
83.8 mW, 5% below release 1.0's 88.2 mW. Sign-off adds the SRAM estimates to
the SRAMs' Liberty power, so its figure counts each SRAM twice, and the
block's own budget counts them once, by the estimates. A register whose
value is read only after a stall or a fill loads behind a clock gate, and
the flow gives setup slack beyond each stage's margin back for power.

Stage margins
-------------

Every stage closes setup to a margin beyond the SDC, which already holds the
30 ps of uncertainty and the derates. The margin covers what the later stages
are expected to lose, so it shrinks as estimates turn into wires. On the
signing run, the WNS that each path group (register to register, input to
register, register to output, input to output) loses from each stage to the
next must stay within the margin that stage carried.

=================  ======  ================================================
Stage              Margin  Covers
=================  ======  ================================================
synthesis          80 ps   wires by fan-out and a modelled clock tree
placement          50 ps   clock skew, global-route detours and layers
clock tree         40 ps   port budgets moving with the tree, wire estimates
global route       25 ps   vias, jogs and coupling of detailed routing
detailed route     10 ps   the router's extraction against sign-off's
sign-off           0 ps    sign-off judges the SDC alone
=================  ======  ================================================

Hold is repaired at the fast corner to 10.1 ps beyond the SDC's 8 ps of hold
uncertainty at the clock tree and the global route, and the ECO stage repairs
only ends that miss on extracted wires. The margin is the 99.9th percentile
of how far the global route's hold reading runs ahead of sign-off's on the
finished layout (run 16). The worst hold paths are scan inputs next to their
chain neighbours.

Release 1.2: BC1 alpha mode
---------------------------

Release 1.2 adds the BC1 alpha mode of a slot (Kokanee-TXC interface, BC1
alpha mode). It is made as a functional ECO on release 1.1's routed layout:
release 1.1's RTL, bench, model, constraints and flow stay as they are, and
the change is a set of patches in ``eco/bc1_rgb/`` that make applies to a copy
of the sources under the build folder.

- Operation 0 writes the slot's mode from request bit 3 together with its
  format from bit 2. Operations 1, 2 and 3 leave it alone. Each slot's mode
  resets to 0 (BC1 RGBA) with its format and is not touched by an
  invalidate.
- The mode travels with the pass as the format does: the slot table of the
  merge, the pass record, the pass register and spare entry of tag control,
  the tag stage, the bypass, one spare bit of the latency-FIFO word beside the
  format, the head queue, the back end's pass record and its crossbar stage,
  and stage 1 of every decoder.
- It is not part of the cache key: it is neither stored in the tag words nor
  compared, and it does not change a miss address. A line filled for a slot of
  one mode serves a slot of the other.
- In stage 1 of a decoder, a BC1 block with color0 <= color1 gives code 3 the
  alpha 255 when the pass's mode is 1, and 0 as before when it is 0. Red,
  green and blue of code 3 stay 0. BC3 ignores the mode.
- No port, SRAM, pipeline stage or latency changes, and both decoder counts
  (16 and 8) carry the mode. Every new register sits on the same clock gate as
  the format register beside it.

Release 1.3: the 1.2 GHz speed grade
------------------------------------

SoCs that pair the GPU with LPDDR5X-9600 run the core clock and the L2 at
1.2 GHz. Release 1.3 is release 1.2 closed at that clock (0.833 ns) for
those SoCs, as configuration ``kokanee_txc_1200``. Its function, with the BC1
alpha mode, its ten SRAMs, modes, scan and clock gating are release 1.2's,
and so are its outline, pins and pin order, so that it drops into the
parent's floorplan where release 1.2 stands. Placement, clock tree and macro
placement are the grade's own, inside that outline. Releases 1.1 and 1.2 stay
as they are and sign at 1.067 GHz.

The grade's sources are release 1.2's patched copy with the grade's own
patches of ``grade/1200/`` on top, which make applies to a copy in
``build/1200/src``. Today the grade patches only the design description,
for its period and functional SDC. The whole flow runs on that copy in the
grade's own build folder with the released flow's scripts. What the grade
sets differently enters as a parameter whose default is the base's: the
functional and shift SDCs (``SDC_FUNC``, ``SDC_SHIFT``) and a settings and a
margins file (``GRADE_SETTINGS``, ``GRADE_MARGINS``), which the flow reads
after its own settings and margins when they are named. The grade names its
own functional SDC and, so far, no shift SDC, settings or margins of its own.

Clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~

In ``func``, ``clk`` runs at 0.833 ns with 30 ps of setup and 8 ps of hold
uncertainty. These are jitter and skew in picoseconds and do not scale with
the clock, so they and the derates stay as in release 1.2. In ``shift``,
``clk`` stays at 10 ns and every port budget at 3 ns.

The address unit, the L2 and the filter unit move to the same clock, so each
port budget in ``func`` keeps its share of the period. Each share is rounded
up to the next picosecond, which leaves the block the smaller part. Budgets
count from the mean clock arrival at the registers, as before.

=============================================  ===  =====  =========  =========
Ports                                          Dir  Share  0.937 ns   0.833 ns
=============================================  ===  =====  =========  =========
``req_valid``, ``req_data``                    in   35%    328 ps     292 ps
``req_ready``                                  out  35%    328 ps     292 ps
``tex_ready``                                  in   40%    375 ps     334 ps
``tex_valid``, ``tex_data``, ``tex_quad``      out  40%    375 ps     334 ps
``fill_valid``, ``fill_data``                  in   50%    469 ps     417 ps
``miss_valid``, ``miss_addr``                  out  55%    516 ps     459 ps
``rst_n``                                      in   own    328 ps     281 ps
``scan_en``, ``scan_in``                       in   35%    328 ps     292 ps
``scan_out``                                   out  35%    328 ps     292 ps
=============================================  ===  =====  =========  =========

``rst_n`` is the one exception to the rule. It reaches ``miss_valid``
without a register (section Reset), and at its share of 292 ps that
feed-through would have 833 - 292 - 459 - 30 = 52 ps. The path is four SLVT
stages (the SDC's BUFx4 driver, the port's own buffer, the NAND and the output
inverter) and takes 57 ps before derates, with its three cells within 1.5 um
of the pins (run 12). The pins are frozen, and sign-off's rule of one buffer
at each input port keeps the buffer. A change to the reset rule would fail
the locked bench, which checks that nothing is transferred while ``rst_n`` is
low. ``rst_n`` therefore arrives at 281 ps, from the parent's reset
synchronizer for this block, and the feed-through keeps the
833 - 281 - 459 - 30 = 63 ps that it has at 1.067 GHz. The feed-throughs to
``req_ready`` and ``tex_valid`` have 230 and 188 ps.

Targets
~~~~~~~

==============================  ==============================================
Target                          Limit
==============================  ==============================================
Setup, ``func``                 WNS >= 0 at SS (0.63 V, 100 C), at 0.833 ns
Setup, ``shift``                WNS >= 0 at SS, at 10 ns
Hold, both modes                WNS >= 0 at every corner
SLVT share                      at most 25% of cells
Static IR drop                  within 3% per rail
Hit throughput                  at least 990 quads per 1000 cycles
Hit latency                     at most 13 cycles
Die area                        at most 45,878.8 um2, release 1.2's outline
Signal layers                   M7 and below
RC correlation                  the same bars as release 1.2
Stage margins                   as in section Stage margins
Power at TT on the workload     at most 98.9 mW (section Energy aim)
==============================  ==============================================

Every run and every own check that simulates runs at the grade's period, and
the bench, model and run list are release 1.2's. The grade's first signing
run writes its own row of the sign-off record.

SRAM power
~~~~~~~~~~

The SRAM power estimates scale with the clock, by 0.937 / 0.833 = 1.125, and
are rounded up to the next 0.01 mW. They are estimates, as before.

====================================  =========  =========  =====
SRAM                                  0.937 ns   0.833 ns   Count
====================================  =========  =========  =====
data bank, fakeram_256x128            3.0 mW     3.38 mW    4
tag bank, fakeram7_128x64             1.5 mW     1.69 mW    4
FIFO SRAM, fakeram7_64x256            2.0 mW     2.25 mW    2
all ten                               22.0 mW    24.78 mW
====================================  =========  =========  =====

Energy aim
~~~~~~~~~~

We hold the grade to energy per cycle rather than to power, since power
rises with the clock for the same work. On the sustained workload one quad
takes one cycle, so energy per cycle is also energy per quad. The 1.067 GHz
aim of 83.8 mW at 0.937 ns is 78.5 pJ a cycle. The grade may take 5% more,
for the upsizing and lower-Vt cells that the faster clock needs, which gives
82.4 pJ after rounding down. At 0.833 ns that is 98.9 mW, against sign-off's
power at TT.

======================================  ==========  ===============
Figure                                  0.937 ns    0.833 ns
======================================  ==========  ===============
Energy per cycle on the workload        78.5 pJ     at most 82.4 pJ
Sign-off's power at TT on the workload  83.8 mW     at most 98.9 mW
======================================  ==========  ===============

The workload runs at the grade's period, so sign-off's activity is that of a
0.833 ns cycle. The aim is derived from the 83.8 mW aim and not from
release 1.2's measured 83.99 mW, which misses it. A miss is listed under the
grade's own key, as for the two earlier releases.

Timing closure and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's register paths had 67.9 ps to spare at SS at 0.937 ns
(run 17), so the same logic would be about 36 ps short at 0.833 ns. The
worst of them runs from tag bank 0's read data through the compare and the
all-bank hit into the wide load enable of the tag stage, and about 240 ps of
it is the tag SRAM's access with its derate. Where such a path is short, it
is closed with cells and structure. Registering the all-bank hit would change
the stay, leave and bypass rule of the tag stage, and such a change goes
through the pipeline model and the throughput and latency runs before any
RTL. The way select of the hit bypass gets a register, at one cycle more hit
latency, only if a report of the grade shows the bypass address short.

The grade's trial placement at 0.833 ns met setup at SS with the released
flow and release 1.2's RTL (run 19): the tag path placed with +71.6 ps, the
decoders' register paths with +16.0 ps, and the worst path of the block was
the reset feed-through at +3.7 ps. The grade adds no RTL change. A later RTL
change must be made for a path that a report of the grade shows and must name
that path. The locked bench and model stay unchanged. The pipeline keeps
release 1.2's stages:

=====  ======================  =========
Edge   Register written        Time (ns)
=====  ======================  =========
0      input buffer            0
1      quad register           0.833
2      pass register           1.666
3      tag SRAM read           2.499
4      data SRAM read          3.332
5      crossbar register       4.165
6      decoder stage 1         4.998
7      decoder stage 2         5.831
8      decoder stage 3         6.664
9      output skid buffer      7.497
10     beat taken              8.330
=====  ======================  =========

The hit latency stays 10 cycles, now 8.33 ns, against the limit of 13 cycles
(10.83 ns). With 8 decoders a one-pass quad takes 11 cycles (9.16 ns).

Known misses carried
~~~~~~~~~~~~~~~~~~~~

The worst-sink-delay half of RC correlation misses on releases 1.1 and 1.2,
and no lever in this flow reaches it. It stays listed for the grade under
``kokanee_txc_1200.rc_sink_delay``, with its figures renewed on the grade's
run, unless that run meets it. While it is listed, the grade does not count
as signed off, like the two earlier releases, even where the sign-off command
passes.

Release 1.4: the 32 KB derivative
---------------------------------

GPU configurations for larger displays sample larger textures, and their
tiles' working sets overflow 16 KB, so every extra miss costs L2 bandwidth
that the shader cores share. Release 1.4 is a derivative with twice the
cache, 32 KB, as configuration ``kokanee_txc_32k``. Its function (the BC1
alpha mode included), interface, port budgets, clock (1.067 GHz, 0.937 ns),
modes ``func`` and ``shift``, scan and clock gating are release 1.2's; its
memories, outline and floorplan are its own. The top stays ``kokanee_txc``
and ``DECODERS`` stays 16. Releases 1.1, 1.2 and 1.3 stay as they are.

The derivative's sources are release 1.2's patched copy with the patches of
``derivative/32k/`` on top, which make applies to a copy in
``build/32k/src``: the RTL patch, the bench and model patches, and the
design description, which names the new SRAM and passes ``+sets=256`` to
every bench run. The whole flow runs on that copy in the derivative's own
build folder. What the derivative sets differently (SRAM list, macro
arrangement, allowed orientations, outline, spare cells) enters as a file
or parameter of its own whose default is the base's, so that releases 1.1,
1.2 and 1.3 rebuild byte for byte.

Cache organization
~~~~~~~~~~~~~~~~~~

=================================  ==========================================
Item                               Value
=================================  ==========================================
Cache                              4 banks x 256 sets x 2 ways x 16 B = 32 KB
Block index split                  bank [1:0], set [9:2], tag = slot's two
                                   upper bits and index [26:10], 19 bits
Tag banks                          4 x fakeram_256x64, one word a set
Data banks                         8 x fakeram_256x128, two a bank, one a way
Latency FIFO                       2 x fakeram7_64x256, 128 passes (unchanged)
SRAM area                          17,157 um2 (release 1.2: 10,175 um2)
Hit latency                        10 cycles (limit 13), unchanged
Hit throughput                     1 quad a cycle with 16 decoders, unchanged
=================================  ==========================================

A tag word holds the two ways' {valid, format, tag} and the victim bit in
release 1.2's order, with the tag one bit wider: 2 x 21 + 1 = 43 of 64 bits,
the rest written zero. A latency FIFO word grows by the four banks' extra set
bit, from 163 to 167 of 256 bits. The miss address stays the slot's upper
bits and the 27-bit block index, 29 bits. Nothing else changes: pipeline,
bypass rule, FIFO depth, fill buffer, miss order, decoders.

Data bank. Each bank's two SRAMs take the set as address. The tag compare
drives a chip enable where it drove release 1.2's address bit: a read or a
fill enables only the SRAM of its way, and the way is registered with the
read. In the cycle after, that register selects between the two SRAMs' read
data, ahead of head control's holding register. The SRAMs of bank N are
``u_data_bank_N.u_way0`` and ``u_data_bank_N.u_way1``, and the block of the
line in set S and way W stands in word S of way W's SRAM. An SRAM is enabled
only in a cycle in which its bank's wrapper is enabled with that way, so that
an idle way draws no read power. The one-cycle path from tag
read to data enable keeps its length in logic; its wire is longer (section
Floorplan).

Way clocks. Each way's SRAM takes its clock through a clock gate of its own,
the project's clock-gate wrapper, whose enable is that SRAM's chip enable
and whose test enable is ``scan_en``. An SRAM is therefore clocked only at
the edges at which it is enabled, and at every edge while ``scan_en`` is
high. Every edge at which an SRAM is enabled reaches its clock pin. An idle
way's SRAM keeps its read data from its last read, which the read select
never takes. The SRAMs' views count clock energy at every edge, enabled or
not, and the gates take that energy off the idle way (section SRAM power and
power aim). The data enable now also meets the gate's setup ahead of the
gate's clock, which the tag-to-enable path covers.

Tag walk. After reset and on an invalidate the tag stage clears every set of
every tag bank, one set a cycle, so the walk takes 256 cycles where it took
128. ``req_ready`` stays low for the walk after reset, and an invalidate
holds the front end for 256 cycles.

SRAM models. ``models/fakeram_256x64.sv`` models the new tag SRAM in the
style of the other three: write when enabled and writing, read data valid in
the cycle after a read and X in every other cycle.

Bench, model and capacity case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench and model serve the derivative through patches that only
add. The set count becomes a plusarg, ``+sets``, read as ``+decoders`` is,
whose default is release 1.2's 128. The stimulus's set field, the model's
index split (set bits [SETBITS+1:2], tag above them), the number of cycles
that the bench's monitor allows for the walk, and the sets at the walk's end
that the reset and invalidate runs look at follow it. Every run at the
default keeps its release 1.2 stream, and every same-set, eviction and
refill case still lands in one set at 256 sets. Sign-off passes no parameter
to the bench, so the derivative's design description passes ``+sets=256``
to every bench run, and every own check that simulates the derivative
(8 decoders, changed-code mutants, reset X, capacity) passes it too.

The capacity case shows what the derivative is for. A working set of 1,536
blocks, three quarters of the derivative's 2,048 lines, is spread evenly over
the four banks and all 256 sets (one and a half blocks a set), in one format,
and visited twice. On the derivative the second visit misses nothing. On
release 1.2, whose 1,024 lines hold two thirds of the set, the second visit
misses, and the check must then fail: that is its bad input. The case runs as
an own check (``make derivative_capacity``), since the sign-off bench list is
at its twelve.

SRAM power and power aim
~~~~~~~~~~~~~~~~~~~~~~~~

The specification's 3 mW a data bank is split over the bank's two SRAMs,
1.5 mW each, since a read or a fill enables one of them. A tag bank of twice
the depth is taken at 2.0 mW (longer bit lines, twice the leakage), and a
FIFO SRAM stays at 2.0 mW. These are estimates, as before.

====================================  =========  =====  ========
SRAM                                  Estimate   Count  Total
====================================  =========  =====  ========
data bank way, fakeram_256x128        1.5 mW     8      12.0 mW
tag bank, fakeram_256x64              2.0 mW     4      8.0 mW
FIFO SRAM, fakeram7_64x256            2.0 mW     2      4.0 mW
all fourteen                                     14     24.0 mW
====================================  =========  =====  ========

The aim is release 1.1's 83.8 mW for what the two designs share, plus what
sign-off counts for what the derivative adds: four more SRAMs at about
3.05 mW each of Liberty power (release 1.3's signing run measured 28.55 pJ a
cycle over ten SRAMs, taken at 0.937 ns) and 2.0 mW more of estimates. That
gives 98.0 mW at TT on the workload, 91.8 pJ a cycle, held by the project's
power check. A miss is listed under ``kokanee_txc_32k.power_target``, and
the breakdown by unit and kind is reported against release 1.2's.

Outline
~~~~~~~

The outline is release 1.1's L, sized for the derivative at its first
synthesis by the base's rule: the standard cells' Liberty area and the
SRAMs' LEF area make 47% of the L's core, whose bounding rectangle is 1.5:1
with the notch 40% of its width by 45% of its height in the north-east
corner, snapped to the base's grids (0.432 um in x, 2.16 um in y). With
about 7,100 um2 of cells and 17,157 um2 of SRAMs the plan expects about
310 x 207 um. The outline is frozen at the derivative's RTL freeze and then
held as four numbers in the derivative's settings.

RTL freeze. The derivative's first synthesis (run 21: 7,049.4 um2 of cells,
17,157.0 um2 of SRAMs, 46.92% of a core of 51,590.6 um2) gave, and its RTL
freeze holds, a die of 311.040 x 207.360 um with the notch 124.416 x
92.880 um from (186.624, 114.480) to the north-east corner: a die area of
64,497.3 um2 as sign-off measures it, the bounding rectangle (release 1.2:
45,878.7 um2), of which the L covers 52,941.5 um2. ``DERIVATIVE_OUTLINE`` in the
derivative's make file pins these four numbers, and the first full pass
(run 22) was laid out with them.

Pins stand on the same edges in the same order as release 1.2's: requests on
the notch's two inner edges with the clock and scan enable at its inner
corner, texels on the south edge in tap order, misses and fills on the west
edge, and scan ports on the edges that no interface uses. Sign-off holds the
edge and order of every pin against release 1.2's routed layout; the
positions follow the new outline. Each edge piece takes release 1.2's number
of pins (the derivative's settings), since spread evenly over the longer
edges the scan ports and the notch's pins would turn the corners at other
ports.

Floorplan
~~~~~~~~~

A slice of tag over two data SRAMs is 216 um tall with halos, taller than
the leg, and slices two SRAMs wide need about 240 um of a leg of about
186 um. The west leg therefore stands five columns of SRAMs from the top of
the south band to the north edge: four data columns, each a bank's way 0 over
its way 1, and one column of the four tag SRAMs between banks 1 and 2. Way 0
is mirrored in y (MX), so both ways' address and enable pins meet at the
column's middle, and way 1's read pins face the crossbar below. Each tag SRAM
stands as near as it can to the middle of its bank's column. Every SRAM keeps
its pins west, onto a channel of at least 10 um, with release 1.1's halos.
The FIFO SRAMs sit under the merge in the east part, facing each other across
head control's channel as in release 1.1. The south band, about 32 um under
the leg, holds the crossbar, the decoders in tap order and the output; the
fill buffer and miss queue sit by the west edge.

::

      +----+----+----+----+----+--------------+ north
      | D0 | D1 | T0 | D2 | D3 |    notch     |
      | w0 | w0 | T1 | w0 | w0 |  (address    |
      |----|----| T2 |----|----|   unit)      |
      | D0 | D1 | T3 | D2 | D3 |              |
      | w1 | w1 |    | w1 | w1 +--------------+
      |    |    |    |    |    | merge        |
      |    |    |    |    |    | FIFO  FIFO   |
      +----+----+----+----+----+--------------+
      | fill/miss  crossbar, decoders, output |  south band
      +---------------------------------------+ south

The tag-to-enable path is the known risk: a bank's enable logic sits by its
column while the tag SRAM stands up to two column pitches away, about
110 um of wire. It is met in this order: floorplan (tag and enable logic
placement), then cells, and only then a register on the way select, which
costs a hit cycle (11 of 13) and changes the bypass, so it goes through the
pipeline model and the throughput and latency runs first. A larger outline
is no remedy, since at the same proportions the column pitch stays the same.

Spare cells
~~~~~~~~~~~

From this derivative on, a new layout carries spare cells for metal-only
ECOs. Groups named ``spare_*`` stand on a grid of 36 um over the core, each
group three NAND2, three NOR2, three inverters, three buffers, an AOI22, a
two-input mux, two scan flops and the tie cell that holds their inputs. The
SRAM columns and the notch take a third of the core, so groups of two of each
on a 40 um grid came to about half of the 1% of placed cells that we aim for;
the finer grid and the third gate of each kind bring it near 1%. A grid point
that falls in an SRAM's halo moves to the nearest free spot within a quarter
pitch, so that the channels between the columns get their groups. The kit's
library has no mux cell, so an AO22 serves, with one of the group's
inverters giving the select's complement in the ECO. Inputs are tied through tie cells,
outputs left open, flop clocks tied low, and the flops stay out of the scan
chains. They are placed after detailed placement and before the clock tree,
fixed, and listed in the hand-off. The project's scan checks name
``spare_*`` as their one exception, since those flops have no clock to shift
with, and a check of the derivative counts the groups and their spacing.

Targets
~~~~~~~

==============================  ==============================================
Target                          Limit
==============================  ==============================================
Setup, ``func``                 WNS >= 0 at SS, at 0.937 ns
Setup, ``shift``                WNS >= 0 at SS, at 10 ns
Hold, both modes                WNS >= 0 at every corner
Port budgets and skew           as release 1.2's
SLVT share                      at most 25% of cells
Static IR drop                  within 3% per rail, at the estimates above
Hit throughput                  at least 990 quads per 1000 cycles
Hit latency                     at most 13 cycles
Cells                           about 49,900 expected, limit 100,000
Starting utilization            47% of the L at the first synthesis
Signal layers                   M7 and below
RC correlation                  the same bars as release 1.2
Stage margins                   as in section Stage margins
Power at TT on the workload     at most 98.0 mW (section SRAM power)
==============================  ==============================================

Latency
~~~~~~~

The pipeline keeps release 1.2's stages (section Pipeline). The data bank's
read select by the registered way sits in the cycle that ends at edge 5,
with the SRAM's read data, ahead of head control's holding register and the
crossbar register; the tag compare's
chip enable sits in the cycle that ends at edge 4, where the address bit
was. The hit latency stays 10 cycles (9.37 ns) against 13, and a one-pass
quad takes 11 with 8 decoders. A registered way select would add edge 4a
and make it 11 cycles with 16 decoders.

Known misses carried
~~~~~~~~~~~~~~~~~~~~

The worst-sink-delay half of RC correlation misses on releases 1.1, 1.2 and
1.3, and no lever in this flow reaches it. It is listed for the derivative
under ``kokanee_txc_32k.rc_sink_delay`` unless the derivative's run meets
it, and while it is listed the derivative does not count as signed off.
