Kokanee-TXC interface
=====================

Kokanee-TXC is the texel cache of one texture unit. It takes pixel quads of
sixteen bilinear taps from the address unit, finds the BC1 or BC3 blocks that
the taps fall in, fetches missing blocks from the L2 in order, and returns
sixteen decoded RGBA8 texels a quad to the filter unit. Every port is
synchronous to ``clk``. This note states what is seen at the ports, fully
enough to verify the block from it.

Ports
-----

============  ====  =====  ===========================================================
Port          Dir   Width  Description
============  ====  =====  ===========================================================
clk           in    1      core clock, 1.067 GHz (period 0.937 ns), shared with the L2
rst_n         in    1      synchronous reset, active low
req_valid     in    1      request offered
req_ready     out   1      request taken at this edge when both are high
req_data      in    512    quad or configuration packet
tex_valid     out   1      texel beat offered
tex_ready     in    1      beat taken at this edge when both are high
tex_data      out   512    sixteen RGBA8 texels
tex_quad      out   8      quad ID of the beat
miss_valid    out   1      one miss this cycle; there is no ready, the L2 takes every miss
miss_addr     out   32     byte address of the missing block
fill_valid    in    1      one fill this cycle; there is no ready
fill_data     in    128    the block of the oldest outstanding miss
scan_en       in    1      scan shift enable; held at 0 in functional operation
scan_in       in    16     scan chain inputs
scan_out      out   16     scan chain outputs
============  ====  =====  ===========================================================

Both valid/ready channels follow the usual rules. A transfer happens at a
rising edge of ``clk`` where valid and ready are both high. The sender keeps
valid and data stable until the transfer. The block never waits for
``req_valid`` before raising ``req_ready``, and ``tex_valid`` does not wait for
``tex_ready``.

Request packets
---------------

Bit 507 selects the kind of packet. Bits [511:508] are reserved and ignored.

Quad packet (bit 507 = 0):

==============  ===========================================================
Bits            Field
==============  ===========================================================
[31t+30:31t+4]  tap t (0 to 15): 27-bit block index
[31t+3:31t+2]   tap t: texel row in the block
[31t+1:31t]     tap t: texel column in the block
[503:496]       quad ID, returned on ``tex_quad``
[506:504]       texture slot
==============  ===========================================================

The address unit lays blocks out in 2x2 tiles, so block index bits [1:0] are
the block-coordinate parity {y, x} and select the bank. Bits [8:2] select the
set. The slot's two upper index bits extend the 27-bit index of every tap to
29 bits, and the tag is those upper bits followed by index bits [26:9].

Configuration packet (bit 507 = 1):

=========  ================================================================
Bits       Field
=========  ================================================================
[1:0]      operation: 0 sets the format of the slot, 1 invalidates the cache,
           2 sets the upper index bits of the slot
[2]        format for operation 0: 0 is BC1, 1 is BC3
[3]        BC1 alpha mode for operation 0 (release 1.2): 0 is BC1 RGBA,
           1 is BC1 RGB
[3:2]      upper index bits for operation 2
[506:504]  texture slot for operations 0 and 2
=========  ================================================================

Operation 3 is taken and ignored. A configuration packet gives no texel beat.
After reset every slot is BC1 with upper index bits 0 and alpha mode 0 (BC1
RGBA). Bits of a configuration packet that its operation does not name are
ignored.

BC1 alpha mode (release 1.2)
  Operation 0 sets the slot's format from bit 2 and its BC1 alpha mode from
  bit 3, both at once. The mode decides one texel only: code 3 of a BC1
  block with color0 <= color1 (see Texel output). It has no effect on a BC3
  slot, where it is stored all the same, and it is not part of the cache key,
  because a block's bytes do not depend on it: slots of either mode share the
  lines of their blocks. Like the format, the mode applies to every quad
  behind the packet and to none ahead of it. It returns to 0 with the reset
  and is kept over an invalidate. Operation 2 never changes it: bit 3 of an
  upper-bits packet is upper index bit 1 alone.

  Interface change: release 1.1 ignores bit 3 of operation 0 and did not ask
  for 0 there. From release 1.2 the address unit must drive it, 0 for BC1
  RGBA and for BC3, and 1 only for BC1 RGB.

Blocks, misses and fills
------------------------

A BC1 block is 8 bytes and a BC3 block 16 bytes. The miss address is the
29-bit block index {upper, index} times 8 for BC1 and times 16 for BC3, as a
32-bit byte address: ``miss_addr = {upper, index, 3'b0}`` or
``{upper[0], index, 4'b0}``. A BC1 texture can therefore lie anywhere in the
4 GiB space and a BC3 texture anywhere in it too, but no texture may cross a
boundary of 2^27 blocks, because the upper bits are set per slot. For a BC3
slot upper bit 1 lies above the address and is ignored, also in the tag, so
the two settings of it name the same lines.

A block is cached under its 29-bit index and its format together, so one
index read as BC1 and as BC3 occupies two lines. Upper bits changed in a
slot apply to every quad behind the packet and to none ahead of it, and need
no invalidate.

Each fill carries the block of the oldest miss that has not been filled yet.
A miss counts as outstanding from the edge at which ``miss_valid`` shows it,
so a fill at that edge answers it.
A BC1 block stands in ``fill_data[63:0]`` (the upper half is ignored), a BC3
block in ``fill_data[127:0]``, both little-endian:

=================  ===========================================================
Bits of a block    Field
=================  ===========================================================
BC1 [15:0]         color0, RGB565 (R in [15:11], G in [10:5], B in [4:0])
BC1 [31:16]        color1
BC1 [63:32]        2-bit color index of texel i = 4 row + column at [32+2i +: 2]
BC3 [7:0]          alpha0
BC3 [15:8]         alpha1
BC3 [63:16]        3-bit alpha index of texel i at [16+3i +: 3]
BC3 [127:64]       a color block laid out as BC1
=================  ===========================================================

The L2 may answer a miss any number of cycles later, at least one, and at most
one fill a cycle. Up to 32 misses are outstanding at once, because every miss
is issued only when a fill-buffer entry is free for it.

Texel output
------------

Texel t of the quad stands in ``tex_data[32t+31:32t]`` with R in the low
byte, then G, B and A. Colors are expanded from RGB565 by bit replication
(R8 = {R5, R5[4:2]}, G8 = {G6, G6[5:4]}, B8 = {B5, B5[4:2]}). All division
below is integer division rounded down.

The color of code k, per channel:

- BC1 with color0 > color1 as unsigned 16-bit numbers, and every BC3 block:
  code 0 is c0, 1 is c1, 2 is (2 c0 + c1) / 3, 3 is (c0 + 2 c1) / 3.
  The alpha of a BC1 texel is 255.
- BC1 with color0 <= color1: code 0 is c0, 1 is c1, 2 is (c0 + c1) / 2, all
  with alpha 255, and code 3 is black: transparent black (R = G = B = A = 0)
  in a slot of alpha mode 0 (BC1 RGBA), and opaque black (R = G = B = 0,
  A = 255) in a slot of alpha mode 1 (BC1 RGB, release 1.2).

The alpha of code k in a BC3 block:

- alpha0 > alpha1: code 0 is a0, 1 is a1, 2 to 7 are
  ((8 - k) a0 + (k - 1) a1) / 7.
- alpha0 <= alpha1: code 0 is a0, 1 is a1, 2 to 5 are
  ((6 - k) a0 + (k - 1) a1) / 5, 6 is 0 and 7 is 255.

Every quad gives exactly one beat, and beats leave in request order.

Throughput and latency
----------------------

With sixteen decoders, quads whose blocks all hit and whose taps need at most
one block per bank go through at one quad a cycle while ``tex_ready`` stays
high. The hit latency is the number of rising edges from the edge that takes
the request to the edge that takes its beat, with ``tex_ready`` high. It is
10 cycles by design and may not exceed 13.

With sixteen decoders this holds for every quad that hits in one pass and is
taken while no quad ahead of it waits for a fill and no quad ahead of it that
needs more than one pass is still in flight (taken, with its beat not yet
taken), whether the block was idle or under steady traffic. A quad waits for
a fill from the edge that takes it through the edge after the one that takes
the fill of its last miss. That extra edge is there because ``req_ready``
comes from a register and can fall only one edge after the fill is seen.
After ``tex_ready`` falls, the rule holds again for a quad taken once every
quad that was in flight at an edge with ``tex_ready`` low has left.

Quads taken behind a missing quad wait for its fill in order. Once no fill is
outstanding, ``req_ready`` stays low until the quads queued behind the miss
have left the latency FIFO, so that the quads taken after that are on the
short path again. Quads behind a replayed quad wait for its extra passes.
With eight decoders a pass takes two cycles and the figure on an idle block is
11 cycles, and the rule above is not claimed for that build.

Replacement and miss order
--------------------------

The cache has four banks of 128 sets with two ways. A quad is served in
passes. Each pass takes at most one block from each bank: for each bank, the
lowest-numbered tap not yet served picks its block, and every unserved tap
with that same block is served in the pass. Passes repeat until every tap is
served, so a quad takes one to sixteen passes.

Within a pass, banks are looked up together. On a miss, the victim is way 0 if
it is invalid, else way 1 if it is invalid, else the way named by the set's
victim bit. The new line goes into the victim and the victim bit then names
the other way. A hit leaves the victim bit alone. Misses leave in pass order,
and within a pass in bank order, bank 0 first.

Outcomes where requests meet
----------------------------

Two taps in one block
  Both are served by the same pass from one read of the block, and the block
  is missed at most once.

Two blocks in one bank
  The quad takes one pass per block in that bank. Its beat still carries all
  sixteen texels, and later quads stay behind it.

A hit to a line whose fill is pending
  A later pass that names a block whose miss is outstanding finds the tag,
  issues no second miss, and waits in order for the fill. It returns the
  filled block.

A victim still needed by an older pass
  A pass that was looked up before the miss that evicts its line returns the
  old block. The new block is written only when the missing pass reaches the
  head of the latency FIFO, after every older pass has read its blocks.

Several passes of one quad in one set
  Each pass allocates as above, so a third block in one set can evict the
  first pass's line. The first pass still returns its own block, by the rule
  above.

Format change against quads in flight
  A format packet applies to every quad behind it and to none ahead of it,
  with its alpha mode. So does a packet that sets a slot's upper index bits.

Two slots that name the same block
  Blocks are cached by index, upper bits and format, never by slot. Two
  slots with the same format and upper bits share the lines of their blocks,
  and so do two BC3 slots whose upper bits differ only in bit 1.

Invalidate against quads in flight
  Quads ahead of the packet return their blocks, including blocks whose fills
  are still pending. The tags are then cleared, which takes 128 cycles during
  which no new quad is looked up. Every block named by a quad behind the packet
  misses again on its first use. On an otherwise idle block, a quad taken in
  the cycle after the packet sends its first miss no later than 135 cycles
  after the packet was taken (263 in release 1.4).

A fill with no miss outstanding
  It is dropped.

Bank order of misses against fills
  Fills answer misses strictly in order, whatever their banks.

Reset
-----

While ``rst_n`` is low, ``req_ready``, ``tex_valid`` and ``miss_valid`` are
low, from the first cycle of reset on, and fills are dropped. Quads in flight
are dropped and the block forgets its outstanding misses, so the L2 must
discard this block's outstanding misses on the same reset. Tags, the slot
formats and the victim bits are cleared. Data bank contents are not cleared
and are never read without a tag.

After ``rst_n`` rises, the tags are cleared set by set for 128 cycles with
``req_ready`` low. A request offered in the first cycle after reset is
therefore held by the address unit and taken when ``req_ready`` first rises,
no later than the 132nd rising edge at which ``rst_n`` is high (the 260th in
release 1.4). It then misses
like any request to an empty cache.

Scan
----

``scan_en`` high shifts the sixteen chains at up to 100 MHz, from
``scan_in[i]`` to ``scan_out[i]``. The chains are made of flip-flops that
store the inverted value, so a chain may invert: the chain file written by the
layout says so for each chain. In functional operation ``scan_en`` is held at
0 and ``scan_in`` is ignored.

Release 1.3: the 1.2 GHz speed grade
------------------------------------

Release 1.3 runs ``clk`` at 1.2 GHz (period 0.833 ns). At its ports it
behaves exactly as release 1.2, BC1 alpha mode included, by every rule of
this note. The hit latency is the same 10 cycles (8.33 ns), with the same
limit of 13 cycles, and scan still shifts at up to 100 MHz.

In functional operation each port has a budget, counted from the mean
arrival of the ``clk`` edge at the block's registers. An input must be
stable at its pin no later than its budget after that arrival, and must not
change before it. An output is stable at its pin no later than the period
less 30 ps of uncertainty less its budget after that arrival, so the logic
that takes it has its budget.

=============================================  ===  ======
Ports                                          Dir  Budget
=============================================  ===  ======
``req_valid``, ``req_data``                    in   292 ps
``req_ready``                                  out  292 ps
``tex_ready``                                  in   334 ps
``tex_valid``, ``tex_data``, ``tex_quad``      out  334 ps
``fill_valid``, ``fill_data``                  in   417 ps
``miss_valid``, ``miss_addr``                  out  459 ps
``rst_n``                                      in   281 ps
``scan_en``, ``scan_in``                       in   292 ps
``scan_out``                                   out  292 ps
=============================================  ===  ======

``rst_n`` must arrive earlier than the other inputs, by 281 ps after the
clock edge as the block's registers see it, because it reaches
``miss_valid``, ``req_ready`` and ``tex_valid`` without a register (section
Reset). It comes from the parent's reset synchronizer for this block. In
scan shift every budget is 3 ns.

Release 1.4: the 32 KB derivative
---------------------------------

Release 1.4 holds 32 KB: four banks of 256 sets of two ways. At its ports it
behaves as release 1.2, BC1 alpha mode included, by every rule of this note
and with the same port budgets, clock, hit latency and throughput, except for
the length of the tag walk and for which blocks share a set.

The set is block index bits [9:2] and the tag the slot's upper bits with bits
[26:10]. Blocks whose indices differ only in bit 9 no longer share a set, so
a working set of up to 2,048 blocks spread evenly over banks and sets stays
in the cache, where release 1.2 holds 1,024. Replacement and miss order
follow the same rules per set.

After ``rst_n`` rises, the tags are cleared set by set for 256 cycles with
``req_ready`` low, so a request offered in the first cycle after reset is
taken later (section Reset). An invalidate
likewise holds the front end for the 256 cycles of its walk.
