Bench and model
---------------

The model patch gives every slot a BC1 alpha mode beside its format
(Kokanee-TXC interface, BC1 alpha mode). Operation 0 writes it from request
bit 3, the reset clears it, and an invalidate or an upper-bits packet leaves
it alone. It is not part of any cache key. Code 3 of a three-colour BC1 block
(color0 <= color1) decodes to (0,0,0,255) in mode 1 and to (0,0,0,0) in
mode 0, and BC3 ignores the mode. The model also counts the three-colour
code-3 texels it decodes, by slot and mode.

The stimulus patch clears bit 3 of every operation-0 packet that it fills at
random, and a new format packet sets the bit from an argument. No random draw
is added or moved, so every existing run keeps release 1.1's packet stream
with only that bit forced to 0. Bit 3 of an upper-bits packet is untouched.
On release 1.1's RTL the eleven existing runs print the same log, line for
line, with and without the patches. These runs are our evidence that
set-format packets with random filler and bit 3 clear give release 1.1's
texels.

Both diffs only add lines. The model keeps release 1.1's decoding call and
overwrites its result on the next line with the decoding in the slot's mode,
because passing the mode to the existing function would have changed its
declaration and its callers.

The bench patch adds the run ``+test=bc1_mode``. Its quads read all sixteen
texels of a block whose BC1 reading has color0 <= color1 and code 3 in 2 to
14 texels. The cases are:

- every slot in mode 0 after reset, then in mode 1 on a line filled in mode 0
  and on a new line
- two slots of different modes on one block, where the second quad is a hit
  both behind the pending fill and after it, with one miss in all
- a format packet that flips the mode of a slot between its quads in flight,
  with a missing block and a warm one on both sides, and again between hits
  two cycles apart
- upper-bits packets with bit 3 set and clear on slots of both modes, followed
  by a three-colour quad, the mode unchanged
- invalidate and operation 3 with bit 3 opposite to the slot's mode
- modes kept over an invalidate, with every block missing again
- BC3 slots with bit 3 set and clear, on blocks whose colour part would give a
  three-colour code 3
- modes back to 0 after a second reset
- 240 requests of mixed traffic with format packets of random format and
  mode, invalidates and operation 3, with ``tex_ready`` high 85 % of cycles

Besides the texel compare, each case checks the model's count of code-3
texels by slot and mode against the count the case must give, taken from the
block contents. A mode fault in the model therefore fails the run rather than
passing along with the same fault in the RTL. We tried this on three model
faults (mode written by operation 2, cleared by an invalidate, kept over a
reset), and each failed its case. The run also fails when a slot and mode
decode fewer than 16 such texels.

We built the bench with the simulator as sign-off does, with the clock gate
cell and the SRAM models, on release 1.1's RTL and on an eight-decoder copy
made as the decoders8 check makes it, and ran every bench entry with
``+period_ns=0.937``.

======================================  =============================================================================
Run on release 1.1's RTL                Result
======================================  =============================================================================
eleven existing runs, 16 decoders       BENCH PASS, logs equal to the unpatched bench
latency and workload, 8 decoders        decoders8 passes (500 quads per 1000 cycles, latency 11)
``+test=bc1_mode``, 16 decoders         BENCH FAIL at the error limit
``+test=bc1_mode``, error limit lifted  621 of 621 mode-1 code-3 texels wrong (00000000 for ff000000), no other error
same, ``+decoders=8`` on 8 decoders     645 of 645 mode-1 code-3 texels wrong, no other error
======================================  =============================================================================

The row with the error limit lifted comes from a local copy of the bench
whose limit of eight errors was raised, and that copy is not part of the
patch. The new run is expected to fail until the RTL carries the mode. It has
not yet passed on any RTL, so its cases have been checked against the model
alone. All twelve runs together take about 2 s.

RTL
---

The merge keeps each slot's alpha mode in ``slot_bc1_opaque``, a register
beside ``slot_format`` with the same reset and the same write enable. A
set-format packet writes both at once, the mode from request bit 3. When the
merge forms a pass it copies the slot's mode into the pass record next to the
format, so a quad takes the mode of the last set-format packet ahead of it.
From there the mode rides in the pass records as the format does, and only
stage 1 of the decoders reads it. The tag words, the tag compare and the miss
address are built from the format alone, so the mode is no part of the cache
key.

The records ``pass_t``, ``entry_t`` and ``texel_pass_t`` each gain a field
``bc1_opaque``. It is placed at the top of each record, so every existing bit
keeps its index and every existing register its name.

===========================================  =====  =====================================
Register                                     Width  Loads with
===========================================  =====  =====================================
``u_merge/slot_bc1_opaque``                  8      ``slot_format``
``u_merge/pass[235]``                        1      the merge's pass register
``u_tag_ctrl/spare[235]``                    1      the spare entry (``u_spare_gate``)
``u_tag_ctrl/stage[235]``                    1      the tag stage
``u_fifo/pair_entry0/1[162]``                2      the pair register (``u_pair_gate0/1``)
``u_fifo/g_head[0..1].entry0/1[162]``        4      the head queue (``g_head[*].u_gate``)
``u_head_ctrl/pass_info[122]``               1      the stage 4 pass record
``u_back_end/cross_bc1_opaque``              1      ``cross_format`` (``u_cross_gate``)
===========================================  =====  =====================================

The path of the mode is as follows:

- Tag control copies whole records into its spare entry and tag stage, and
  sets the field of the FIFO entry and of the bypass record from the tag stage.
- The latency FIFO stores ``entry_t`` as it is, and head control copies the
  field into the back end's record.
- The back end registers it as ``cross_bc1_opaque`` and feeds it to a new
  input ``bc1_opaque`` of every decoder. In stage 1 a three-color code 3
  loads ``alpha_low`` with 255 instead of 0 when the mode is 1. Its color
  operands stay zero, and a BC3 block takes the other branch of that select.

No port changes, because the mode arrives in a bit of the request that the
input buffer and the merge already hold (the texel field of tap 0). The tag
SRAM words keep their layout. The latency-FIFO word uses 164 of its 256 bits
instead of 163. The mode takes bit 162 beside the format at 161, and the slot's
valid flag moves from bit 162 to bit 163, while every other field keeps its
place. Write and read go through the same slot record, so the move needs no
other change.

No stage or latency changes either. Every new bit loads in the same cycle and
under the same clock gate and enable as the format bit of its record, and the
decoder change is one more term in a select of stage 1. With eight decoders
the crossbar stage holds ``cross_bc1_opaque`` over both halves of a pass, as it
holds ``cross_format``.
