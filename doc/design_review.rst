Plan review
===========

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the specification's targets and the plan. Each looked for
one kind of failure across the whole design: ordinary operation, limits and
mode changes, and the budgets. Every finding below came with a failing case.
The plan was fixed before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R1
     - high
     - Back-to-back hit quads with 8 decoders, or with 16 and ``tex_ready``
       low for one cycle. A hit pass that finds the back end busy enters the
       FIFO, which then fills and drains at one pass a cycle and never
       empties, so every later hit pays the FIFO path. At 8 decoders latency
       grows by a cycle a quad until the FIFO is full, against a limit of 13.
     - A hit pass that finds the back end busy while nothing is queued waits
       at the tag stage and the front end stalls. Only a missing pass and the
       passes behind a queued pass use the FIFO. At 8 decoders the merge
       issues at most one pass every two cycles.
     - Bench runs ``test=latency`` and ``test=workload`` (goals on
       ``hit_latency_cycles`` and ``hit_quads_per_kcycle``), the R1 case of
       a one-cycle ``tex_ready`` drop, and the project's 8-decoder test.
   * - R2
     - high
     - ``rst_n`` falls in a cycle where ``req_ready``, ``tex_valid`` or
       ``miss_valid`` is high from its register: a quad, a beat or a miss is
       transferred and then forgotten, and a later fill is taken for the wrong
       miss. Valid bits behind a clock gate that stays shut in reset keep
       stale values.
     - The three outputs are ANDed with ``rst_n`` after their registers, the
       fill write is gated by ``rst_n``, ``rst_n`` has an input delay so the
       path is timed, and clock-gate enables are forced on in reset.
     - Bench reset runs, the four-state simulation after reset, and sign-off
       timing of the ``rst_n`` paths.
   * - R3
     - medium
     - A single quad whose only pass misses, with nothing behind it, waits in
       the FIFO pair register for a partner and hangs. If the pair register is
       not counted as FIFO contents, a hit to the line just allocated takes
       the bypass, reads the old block and overtakes the missing quad.
     - A lone pass is written at the next write cycle with the other slot
       marked empty. The FIFO path counts as empty only when no pass is
       anywhere from the tag stage's exit to the end of head control.
     - Bench cases: one missing quad followed by idle cycles, and a miss
       followed at once by a hit to the same line.
   * - R4
     - medium
     - The kit's SRAM models OR a write into the old word, drive X on a cycle
       without a read, or are empty stubs. A refill over a valid victim reads
       old OR new, the tag clear leaves X tags, and a bank read that completes
       in the cycle the back end stalls is lost.
     - The wrappers carry the project's own models (whole-word writes, read
       data only in the cycle after a read). A holding register after each
       data bank keeps a read that completes during a stall, and head control
       stops while the back end is stalled.
     - Bench refills over valid victims, the backpressure run, and gate-level
       runs with the project's models named for each macro.
   * - R5
     - medium
     - A data bank is 84 um tall and the west leg above the south band is
       82 um, so a tag bank over a data bank (about 110 um with halos) runs
       through the band first given to the FIFO, head control and fill buffer.
     - Slices stand as full-height columns of the west leg. The FIFO SRAMs,
       head control, merge and input buffer sit in the east part under the
       notch, and the fill buffer and miss queue on the west side below the
       slices.
     - The first floorplan and placement run and the floorplan check in CI.
   * - R6
     - medium
     - A quad with two blocks in one bank takes two FIFO entries, so 128
       entries hold 64 such quads, while the FIFO is described as 128 quads.
     - No change. The back end takes one pass a cycle, so 128 pass entries
       cover 128 cycles of miss latency whether quads replay or not. A
       quad-per-entry layout would need head control to form passes again.
       The specification states the depth in passes.
     - Bench case: 128 single-pass quads queued behind one outstanding miss,
       with ``req_ready`` held high until the FIFO is full.
   * - R7
     - medium
     - The first latency count left out the register that carries set
       indices to the tag banks, so only one to three cycles remain for
       stages that timing adds.
     - Estimate corrected. The specification derives the latency stage by
       stage, and any stage added for timing is counted against the 13-cycle
       limit.
     - ``test=latency`` and its goal.

Cases worked through with no fault found: victims still needed by older
passes, three passes of one quad in one set, a second miss to a pending line,
the squashed pass after a miss, an invalidate while fills are pending, fill
credits, format changes, fills with no miss outstanding, a full FIFO under long
backpressure, scan shift, and the packet layout and address arithmetic.
