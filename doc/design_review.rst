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

Second review
-------------

A second review of the plan against the specification's targets worked three
more cases through it. Two were faults of the design as frozen, and the third
was a fault of the plan's sizing rule that the build had escaped.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R8
     - high
     - 16 decoders, warm cache, one hit quad taken every cycle. One pass
       misses and its fill takes 100 cycles, so about 100 hits queue behind
       it. Afterwards the head removes one pass a cycle while one enters a
       cycle, the FIFO path never empties, and a hit taken long after the
       miss, with nothing outstanding, still takes about 110 cycles against
       the limit of 13. R1 kept hits out of the FIFO only while nothing was
       queued.
     - Once no fill is owed, a hit pass waits at the tag stage and
       ``req_ready`` is held low until the FIFO path is empty, and hits then
       take the bypass again. The interface states which quads the 13-cycle
       limit covers.
     - Bench run ``test=drain`` (one miss filled after 100 cycles, then
       10,100 cycles of hits, and rounds of misses in a row with two-pass
       quads) and the latency rule, checked in every run while
       ``tex_ready`` stays high. The frozen design took 115 cycles there.
   * - R9
     - high
     - The 27-bit block index times 8 reaches 1 GiB for BC1 and times 16
       reaches 2 GiB for BC3, so ``miss_addr[31]`` was always 0. A BC1
       texture at 0x4000_0000 needs index 0x800_0000, which the address unit
       could only cut to 0, and the block at address 0 came back as its
       texels without an error.
     - A configuration packet (operation 2) sets two upper index bits per
       slot. The tag holds them, and the miss address is the 29-bit index
       times 8 or 16, cut to 32 bits. A texture must not cross a boundary of
       2^27 blocks.
     - Upper-bit cases of ``test=config`` (0x4000_0000 beside 0,
       0x8000_0000, 0xC000_0000, BC3 slots that share lines) and upper bits
       in every random run. The frozen design sent address 0 for
       0x4000_0000.
   * - R10
     - medium
     - The plan chose ``DECODERS`` as the value nearer 50,000 cells. A trial
       synthesis of 56,000 cells at 16 and 45,500 at 8 would have chosen 8,
       which gives about 500 quads per thousand cycles against the goal of
       990, and the outline would have been sized for a build that cannot
       sign off.
     - ``DECODERS`` is 16, because only 16 meets the throughput goal. The
       cell count sizes the outline and stays under its own limit. Our
       build was 16 already (49,039 cells at 16 and 43,440 at 8).
     - ``test=workload`` at 16 decoders and its goal, and the project's
       8-decoder test, which reports 500 quads per thousand cycles.

The R8 and R9 changes were reviewed in turn, against the specification's
targets and the changed plan, with these results.

.. list-table::
   :header-rows: 1
   :widths: 4 8 34 30 24

   * - #
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R11
     - high
     - Steady hit traffic with one quad in every 200 missing one block and an
       L2 round trip of about 110 cycles. The drain leaves the FIFO path
       empty, so each miss stalls the back end for its whole round trip,
       and throughput falls well below one quad a cycle. Without the drain,
       the passes queued behind the first miss hide every later one.
     - No change. A hit can return within 13 cycles only if at most a few
       passes are queued ahead of it, and quads return in order, so each
       isolated miss must cost about its round trip. The specification
       states the cost.
     - Isolated-miss phases of ``test=drain`` at an L2 latency of 100
       cycles: the figures of the specification's drain paragraph
       (Kokanee-TXC specification, Tag stage rules).
   * - R12
     - medium
     - A one-pass hit taken right behind a quad of sixteen all-hit passes
       takes 25 cycles, while the first wording of the latency rule covered
       it.
     - The interface excludes quads behind a replayed quad still in flight,
       which wait for its extra passes.
     - The latency rule in the bench, which counts these quads apart
       (worst 12 cycles in ``test=drain``).
   * - R13
     - low
     - Quads taken in the two edges after the edge that takes the last fill
       are held for the whole drain (116 cycles), because ``req_ready``
       comes from a register.
     - A fill in its write cycle no longer counts as owed, so ``req_ready``
       falls one edge earlier. The interface counts the edge after the
       fill's edge as still waiting for it.
     - The latency rule in the bench, which counts these quads apart.
   * - R14
     - low
     - Power on the sustained workload (sign-off's per-instance table, run
       12). The fill port's data register loads the idle fill bus every
       cycle, and its 128 bits fan out to the 4,096 inputs of the fill
       entries (about 2 mW). The spare registers of the input buffer (508
       flops) and of tag control (235 flops) load every cycle though they are
       read only after a cycle in which they became valid.
     - The three registers sit behind clock gates: the fill data loads with
       ``fill_valid``, each spare only in the cycle in which it becomes
       valid. None of them is read in any other cycle, so ports and named
       state are unchanged. An independent review worked fills in and just
       after reset, back-to-back fills, held and re-held heads and scan
       shift against the input buffer and fill buffer changes, with a
       lockstep simulation of the old and new RTL, and found no fault; it
       led to two corrections of the specification's wording. A second
       review did the same for the tag stage's spare over ten seeds and
       found one timing risk, an enable through the tag compare, which the
       layout meets with 104 ps (run 16).
     - Equivalence of RTL and netlists, every bench run, coverage and the
       mutant draw (runs 15 to 17). Sign-off power 88.2 to 84.5 mW with the
       first two registers (run 15); the tag stage's spare took 0.35 mW more
       (run 16).
   * - R15
     - high
     - Release 1.1 ignores bit 3 of operation 0, and the interface note never
       asked for 0 there. The released bench fills unused bits at random, so
       about 3 in 8 of its set-format packets carry bit 3 = 1. With the BC1
       alpha mode of release 1.2, a BC1 slot set by such a packet turns
       opaque, and a cut-out texture comes back black with no error.
     - Bit 3 of operation 0 is a defined field from release 1.2, stated as an
       interface change in the interface note (section BC1 alpha mode) and
       the integration notes. The patched stimulus clears it from its random
       filler and sets it only from an argument, so the existing runs keep
       release 1.1's packet stream. An upper-bits packet with bit 3 set leaves
       the mode alone.
     - The eleven existing runs on release 1.1's RTL with the patched bench,
       whose logs equal the unpatched bench's line for line, and the same
       runs on the patched RTL. ``test=bc1_mode``: an upper-bits packet with
       bit 3 set followed by a three-colour BC1 quad, on slots of both modes.
   * - R16
     - high
     - A fresh synthesis of the patched RTL has no scan flops, no chains, and
       none of the 13,000 clock-tree, repair, port and tap cells of the
       routed base, and its gate and net names differ. A layout that takes on
       that netlist either cuts the sixteen chains or removes and places
       again thousands of start cells.
     - The ECO netlist is the base's final netlist with only the changed
       registers' fan-in cones taken from the patched synthesis, joined to the
       base's own nets where they give the same values, and proved equal to
       the patched RTL before the layout takes it (``flow/eco_netlist.py``).
       New flops are swapped to scan flops and stitched into the nearest
       chain, with the chain file rewritten. The patched synthesis serves
       only as the netlist for equivalence. Start cells stay locked around
       every detailed placement, the repair's included.
     - Sign-off's frozen check (placement, pins, pin order, outline) and
       equivalence on the ECO's signing run, the proof of the ECO netlist in
       the build, and the scan shift check on the ECO's own database and
       chain file (run 18).
   * - R17
     - medium
     - The first plan said every target holds on the ECO's run as on release
       1.1, but release 1.1 lists two misses (worst sink delay, power against
       83.8 mW). A rule of "release 1.1's power plus the change's share"
       would pass any figure and quietly move the aim.
     - Both items stay listed with their figures renewed on the ECO's run,
       and the aim stays 83.8 mW. The change's own share is taken from the
       power breakdown of the changed units on the unchanged workload stream.
     - The ECO's signing run and its power breakdown (run 18).
   * - R18
     - medium
     - The project's own checks read the release files: the 8-decoder build
       and reset X take ``rtl/`` and the locked bench, and scan shift takes
       the base's database and chain file. A patch that breaks only the
       8-decoder build, or leaves a control output unknown after reset,
       would still pass.
     - Every own check runs on the patched copy and the ECO's database, with
       the mode run added to the 8-decoder runs and the ECO as a stage of its
       own in the stage margins and timer agreement. Two more checks hold the
       patch's own lines to full coverage and to every mutant caught.
     - The ECO's ``make signoff`` and each check's bad-input case
       (``make eco_own_faults``), run 18.
   * - R19
     - medium
     - The bench and model that sign the ECO are patches outside the lock, and
       one change patches the RTL and the model together, so a misreading
       they share (the mode also written by operation 2, say) passes bench,
       coverage, mutants and lock.
     - The bench and model patches were written from the specification
       change alone (commit 53a3841) and committed (fce7692) before the RTL
       patch (ccfd52a). The two were written apart, and neither side read the
       other's patch before its own was committed. The existing runs and
       checks stay as they are. The mode run
       checks the model's own count of code-3 texels by slot and mode
       against the block contents, and fails on three model faults: the mode
       written by operation 2, cleared by an invalidate, and kept over a
       reset.
     - ``test=bc1_mode`` failing on release 1.1's RTL only on mode-1 code-3
       texels (621 of 621), and passing on the patched RTL at 16 and 8
       decoders (run 18).
   * - R20
     - high
     - Release 1.3 at 0.833 ns with every port budget at its share of the
       period. The feed-through from ``rst_n`` to ``miss_valid`` then has
       833 - 292 - 459 - 30 = 52 ps, and its four SLVT stages take 57 ps
       before derates (run 12). Its cells already sit within 1.5 um of
       their pins, sign-off's port-buffer rule requires the input buffer,
       and the pins are frozen. Changing the reset rule instead fails the
       locked bench, which checks that nothing is transferred while
       ``rst_n`` is low.
     - ``rst_n`` gets a budget of its own, 281 ps, ahead of the general
       rule, as the arrival from the parent's reset synchronizer for this
       block. The feed-through keeps the 63 ps that it has at 1.067 GHz.
       The interface and integration notes state the arrival that the
       parent must meet.
     - The grade's signing run (run 20: setup at SS on ``rst_n`` to
       ``miss_valid`` +4.5 ps), and ``test=reset`` unchanged.
   * - R21
     - medium
     - The first energy aim of the grade was 5% over release 1.2's measured
       83.99 mW, which itself misses the 83.8 mW aim. The grade would then
       pass a figure 5.2% over the specification's aim with no pending row,
       the pattern that R17 rejected.
     - The aim is 5% over the energy per cycle of the 83.8 mW aim
       (78.5 pJ at 0.937 ns), so at most 82.4 pJ, which is 98.9 mW at
       0.833 ns. The 5% is stated as the allowance for upsizing and lower
       Vt. A miss is listed under the grade's own key.
     - The grade's signing run and the project's power target check on it
       (run 20: 78.9 pJ, 94.74 mW).
   * - R22
     - medium
     - The first plan of the grade named the hit bypass as the path to
       register. Release 1.1's worst register path runs from tag bank 0's
       read data through the compare and the all-bank hit into the wide
       load enable of the tag stage, +67.9 ps at 0.937 ns (run 17) and so
       about -36 ps at 0.833 ns, with about 240 ps of SRAM access that
       does not shrink. Registering the way select adds a hit cycle and
       leaves that path short. Registering the all-bank hit changes the
       route rule that the pipeline model checks and puts the throughput
       target at risk.
     - The specification names this path, to be closed with cells and
       structure. A change to the route rule goes through the pipeline
       model and the throughput and latency runs before any RTL, and the
       way select gets a register only if a report of the grade shows the
       bypass address short. The grade's trial placement met this path
       without an RTL change, so no change to the route rule was made.
     - The trial placement report of the grade, worst paths by group
       (run 19: the tag path +71.6 ps placed, +61.5 ps or more routed), and
       ``test=workload`` and ``test=latency`` on the grade.
   * - R23
     - medium
     - Signing release 1.1, the release 1.2 ECO and the grade side by side
       runs the machine out of memory, since each sign-off run takes most
       of it, and a crashed run is a failed check.
     - The sign-off runs go one after another (base, ECO, grade, about 25
       minutes each), with layouts and own checks beside them.
     - The release's ``make signoff`` from a clean clone (run 20: the
       three runs one after another, each passing).
   * - R24
     - medium
     - The first plan of the grade counted RC correlation among the targets
       it meets. Nothing in this flow reaches the worst-sink-delay half
       (pending since run 06), so the grade's own check fails and ``make
       signoff`` stops without a record row for the grade.
     - The worst-sink-delay half stays listed for the grade under its own
       key (``kokanee_txc_1200.rc_correlation``), with figures renewed on
       the grade's run unless that run meets it. The README then states
       that the grade is not signed off.
     - The grade's signing run and its pending rows (run 20: 21.6% mean
       error, 52.3% of nets within 20%).
   * - R25
     - high
     - The first plan made the set count a bench parameter with release
       1.2's default. Sign-off builds the bench from the design description,
       which passes plusargs but no parameter, so every sign-off run of the
       derivative would simulate 128 sets against a 256-set block: the walk
       holds ``req_ready`` low for 256 cycles, the monitor stops the run
       about 133 cycles after reset, and bench, gate simulation, coverage
       and mutants all fail, while the model picks sets from bits [8:2].
     - The set count is a plusarg, ``+sets``, read as ``+decoders`` is, with
       128 as its default. The derivative's design description passes
       ``+sets=256`` to every bench run, and every own check that simulates
       the derivative passes it. The stimulus's set field, the model's index
       split, the monitor's walk bound and the walk's end sets follow it.
     - The derivative's twelve bench runs under sign-off at 256 sets (run
       22), and ``make derivative_streams``: release 1.2's twelve runs give
       byte-equal logs with and without the patches at the default, and its
       bad input (the patched bench at 256 sets on release 1.2) fails all
       twelve. In the signing run (run 24) sign-off's bench (15 of 15),
       gate simulation (24 of 24), coverage and mutants passed at 256 sets,
       and the streams check with its bad input passed in ``make
       signoff``.
   * - R26
     - medium
     - The first plan built the derivative as the speed grade is. The
       released floorplan script looks for ten SRAMs of the base's masters,
       stacks each tag on its data bank and keeps the FIFO SRAMs below the
       slices, and the floorplan guards and check allow only R0 and MY,
       while the plan needs MX for way 0.
     - The derivative's SRAM list, arrangement and orientations enter as its
       own macro script (``derivative/32k/macros.tcl``) and settings whose
       defaults are the base's, with the FIFO SRAMs under the merge in the
       east part. Releases 1.1, 1.2 and 1.3 are rebuilt and compared byte
       for byte.
     - The derivative's floorplan check (23 of 23, run 21; with its bad
       inputs in ``make signoff`` of the signing run, run 24), and the
       rebuilt routed DEFs of the three released configurations, byte-equal
       to run 20's (runs 22, 23 and 24).
   * - R27
     - medium
     - About 32 spare groups of two scan flops leave about 64 scan flops out
       of the chains, and the project's scan-cover check fails whenever a
       scan flop is missing from the chain file.
     - The project's scan checks name ``spare_*`` as their one exception,
       with its reason, and a check of the derivative counts the spare
       groups and their spacing.
     - The derivative's scan shift check and the spare-cell check with its
       bad inputs (run 22); in the signing run (run 24) scan shift compared
       13,120 bits through the 16 chains of 13,114 flops, and the
       spare-cell check passed all 8 rules on 40 groups of 680 cells.
   * - R28
     - medium
     - The first plan gave the derivative's power no aim. Sign-off counts
       each SRAM's Liberty power on top of the estimates, so four more SRAMs
       and 2.0 mW more of estimates put the derivative near 98 mW, and the
       power check at 83.8 mW would fail with no listed row. No aim at all
       would move the aim quietly, the pattern that R17 and R21 rejected.
     - The aim is release 1.1's 83.8 mW for what the designs share plus
       what sign-off counts for what the derivative adds: 98.0 mW at TT on
       the workload, 91.8 pJ a cycle, with a miss listed under the
       derivative's key.
     - The power check on the derivative's sign-off: 101.83 mW in run 22c,
       85.38 mW in run 23c with the way clock gates, whose saving the run
       record splits into the idle SRAMs' Liberty clock energy and the rest,
       and 85.38 mW (80.0 pJ a cycle) in the signing run (run 24); its bad
       input is a report of 102.4 mW.
   * - R29
     - medium
     - The first plan's last remedy for the tag-to-enable path was a larger
       outline. At the same proportions the column pitch stays about 30 um,
       so the wire does not shorten, and only a slice-height outline (about
       375 x 250 um, 31% utilization) would help, which misses the 47%
       target.
     - The remedy is dropped. The path is met by floorplan, then cells, then
       a registered way select taken through the pipeline model and the
       throughput and latency runs, and the outline stays at 47%.
     - The derivative's trial placement report by path group (run 21: the
       tag-to-enable group +116.9 ps placed, +157.5 ps routed), so no
       register was added; ``test=workload`` and ``test=latency`` at 256
       sets give 1,000 quads a kcycle and 10 cycles. With the way clock
       gates the enable also meets the gates' setup: +164.2 ps placed and
       +106.9 ps at sign-off (run 23). The signing run (run 24) signed the
       same layout: setup met at every corner (+4.0 ps at SS, on the reset
       feed-through), and its goals give 1,000 quads a kcycle and a hit
       latency of 10 cycles.

Equivalent mutants
------------------

A mutant that survives a sign-off draw is listed here when no legal stimulus
can show it at a port. The RTL and the draw stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 4 26 46 24

   * - #
     - Mutant
     - Reason
     - Checked by
   * - E1
     - ``!rst_n`` stuck at 0 in the clock-gate enable of fill-buffer entry 6
       (``u_fill_buffer.g_entry[6].u_gate.enable``), mutant 104 of the draw
       with seed 2.
     - The fill write already carries ``rst_n``, so the two enables differ
       only in reset, where the mutant keeps an older stale block in entry 6
       instead of loading the registered fill data. Reset clears both
       pointers and the count of arrived fills, entries are read in the order
       they are written, and head control reads only while that count is
       nonzero, so entry 6 is written by a fill after reset before its block
       can reach a data bank. A scan shift after reset would show a different
       stale block, but the interface gives no value for it. The same holds
       for the term in every entry, since no entry holds a valid bit.
     - The seed-2 draw, where every bench run passes with the mutant. A
       one-off k-induction proof of the fill buffer alone, which was run
       outside the repository and is not kept, gave equal ``credit_free``,
       ``fill_pending``, ``read_valid`` and read data after reset. With the
       term inverted, the same miter on a 2-bit data path failed in ten
       cycles. The row rests on the argument, not on that proof.
