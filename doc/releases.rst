Releases
========

A release is named by its commit. The repository that made a release may
also carry a tag for it, but a tag does not travel with every copy, so the
tag is a convenience and the commit is the name.

.. list-table::
   :header-rows: 1
   :widths: 6 14 20 20 30 10

   * - Release
     - Commit
     - Signing run
     - Verdict
     - Open items
     - Date
   * - 1.0
     - 34bea6980f94
     - Run 13, a clean clone of the commit beside the locked limits
       (``runs/13_release_1_0.rst``). Run 12, a clean clone of bb29aa5 with
       the same design, gave the same figures.
     - SIGNOFF PASS, 28 checks. ``signoff run --release`` PASS, 29 checks.
       Not signed off, because the project's RC correlation check misses.
     - RC correlation of worst sink delay (21.5% mean error, 52.3% within
       20%, in ``signoff/pending``). Router markers at the notch's request
       pins. Feed-through setup +4.7 ps and FF hold +8.6 ps. Drain throughput
       with isolated misses (plan review R11).
     - 2026-12-20
   * - 1.1
     - 8f76a01
     - Run 17, a clean clone of the commit beside the locked limits
       (``runs/17_release_1_1.rst``).
     - SIGNOFF PASS, 28 checks. ``signoff run --release`` PASS, 29 checks.
       Not signed off: the project's RC correlation and power target checks
       miss.
     - Power 83.96 mW against the aim of 83.8 mW, and RC correlation of
       worst sink delay (21.5% mean error, 52.0% within 20%), both in
       ``signoff/pending``. Router markers at the notch's request pins.
       Feed-through setup +4.3 ps. Drain throughput with isolated misses
       (plan review R11).
     - 2026-12-20

   * - 1.2
     - 43b22d8
     - Run 18, a clean clone beside the locked limits
       (``runs/18_release_1_2.rst``): the base's part at 4cc8dae, the ECO's
       at 43b22d8, which changed the ECO stage alone. Release 1.2 is a
       functional ECO on release 1.1's routed layout, signed under
       ``signoff/kokanee_txc_bc1_rgb.toml``; release 1.1 is rebuilt and
       signed beside it.
     - SIGNOFF PASS, 29 checks (ECO) and 28 (base). ``signoff run
       --release`` PASS on both, 30 and 29 checks. Not signed off: the project's RC correlation
       and power target checks miss.
     - Power 83.99 mW against the aim of 83.8 mW (the change's own share
       0.035 mW), and RC correlation of worst sink delay (21.5% mean error,
       52.0% within 20%), both in ``signoff/pending``. Worst hold at FF
       +7.5 ps and clock slew 46.7 ps at one new flop that stands away from
       its clock leaf. Router markers at the notch's request pins.
     - 2026-12-20

   * - 1.3
     - 70de84e
     - Run 20, a clean clone of the commit beside the locked limits
       (``runs/20_release_1_3.rst``). Release 1.3 is the 1.2 GHz speed
       grade of release 1.2, signed under
       ``signoff/kokanee_txc_1200.toml`` at 0.833 ns; releases 1.1 and 1.2
       are rebuilt byte for byte and signed beside it.
     - SIGNOFF PASS, 29 checks (grade), 29 (ECO) and 28 (base). ``signoff
       run --release`` PASS on all three, 30, 30 and 29 checks. Not signed
       off: the project's RC correlation check misses on the grade, and its
       power target check on releases 1.1 and 1.2.
     - RC correlation of worst sink delay (21.6% mean error, 52.3% within
       20%) in ``signoff/pending``. Feed-through setup +4.5 ps and FF hold
       +8.5 ps. Router markers at the notch's request pins.
     - 2026-12-21
   * - 1.4
     - 6782b7c
     - Run 24, a clean clone of 00c6c62 beside the locked limits
       (``runs/24_release_1_4.rst``). The release commit adds to 00c6c62
       only the record rows that the run wrote, so its tree is the one that
       ``signoff run --release`` judged. Release 1.4 is the 32 KB
       derivative of release 1.2, signed under
       ``signoff/kokanee_txc_32k.toml``; releases 1.1 to 1.3 are rebuilt
       byte for byte and signed beside it.
     - SIGNOFF PASS, 29 checks (derivative, grade, ECO) and 28 (base).
       ``signoff run --release`` PASS on all four, 30 checks each
       (derivative, grade, ECO) and 29 (base). Not signed off: the
       project's RC correlation check misses on every configuration, and
       its power target check on releases 1.1 and 1.2.
     - RC correlation of worst sink delay (derivative 21.2% mean error,
       53.5% within 20%) in ``signoff/pending``. Feed-through setup +4.0 ps
       and FF hold +5.7 ps. Router markers at the notch's request pins.
     - 2026-12-21
   * - 1.5
     - 1e9e35c
     - Run 25, a clean clone of b1a60d9 beside the locked limits
       (``runs/25_release_1_5.rst``). The release commit adds only the
       record rows that the run wrote to 64bcc01, which added the
       derivative's two pending rows that the run's figures called for.
       Release 1.5 is releases 1.1 to 1.4
       with the fill buffer mended, all four laid out again from RTL and
       signed under their own configurations.
     - SIGNOFF PASS, 29 checks (derivative, grade, ECO) and 28 (base).
       ``signoff run --release`` PASS on all four, 30 checks each
       (derivative, grade, ECO) and 29 (base). Not signed off: the project's RC correlation
       check of worst sink delay misses on every configuration, its stage
       margin check on every configuration, and its power target check on
       the base and the ECO.
     - RC correlation of worst sink delay (base 21.2% mean error, 53.6%
       within 20%), the stage margins (base and ECO: register to output,
       synthesis to placement, 88.3 ps lost of 80; grade: input to
       register, global to detailed route, 25.9 ps of 25; derivative: input
       to register, placement to tree, 60.8 ps of 50, and register to
       output 87.8 ps of 80),
       and power 84.18 and 84.23 mW against 83.8 mW, all in
       ``signoff/pending``. Grade's hold at FF +2.2 ps. Router markers at
       the notch's request pins.
     - 2026-12-22
   * - 1.6
     - 236730c
     - Run 28, a clean clone of 40e0885 beside the locked limits
       (``runs/28_release_1_6.rst``). The release commit adds to 40e0885
       pending rows and documents, the record rows that the run wrote and
       the pictures. Release 1.6 is release 1.5 laid out again with the flow
       changes of runs 26 to 28; the RTL is release 1.5's.
     - SIGNOFF PASS, 29 checks (derivative, grade, ECO) and 28 (base).
       ``signoff run --release`` PASS on all four (30 checks, the base 29). Not signed off: the project's RC
       correlation check of worst sink delay misses on every configuration,
       and its stage-margin check (register to output, synthesis to
       placement) on the base, the ECO and the derivative.
     - RC correlation of worst sink delay (base 21.4% mean error, 53.0%
       within 20%; derivative 20.8%, 54.9%), the stage margins (base and
       ECO: register to output, synthesis to placement, 88.4 ps lost of 80;
       derivative: the same, 91.3 ps of 80) and the derivative's timer
       agreement at the tree (port ends 4.4 ps off, against 3), all in
       ``signoff/pending``. Derivative's hold at FF +3.8 ps. Router markers
       at the notch's request pins.
     - 2026-12-23
   * - 1.7
     - the commit that adds this record
     - Run 30, a clean clone of e9076e4 beside the locked limits, given the
       pending rows of d8776e4 before its summaries ran
       (``runs/30_release_1_7.rst``). The release commit adds documents,
       the record rows that the run wrote and the pictures. Release 1.7 is
       release 1.6 laid out again with the port delays restated from
       sign-off's reference pin and the derivative's long wires buffered
       after the global route (runs 29 and 30); the RTL is release 1.6's.
     - SIGNOFF PASS, 29 checks (derivative, grade, ECO) and 28 (base).
       ``signoff run --release`` not run for release 1.7: the session ran out of time after the signing run. Not signed off: the project's RC
       correlation check of worst sink delay misses on every configuration,
       and its stage-margin check (register to output, synthesis to
       placement) on the base, the ECO and the derivative.
     - RC correlation of worst sink delay (base 21.2% mean error, 53.2%
       within 20%; derivative 21.2%, 53.6%) and the stage margins (base and
       ECO: register to output, synthesis to placement, 88.4 ps lost of 80;
       derivative: the same, 87.5 ps of 80), all in ``signoff/pending``.
       ECO's hold at FF +3.0 ps. Router markers at the notch's request pins.
     - 2026-12-23

Release notes
-------------

Release 1.7, sign-off's reference pin and the long runs (runs 29 and 30)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 lays the four configurations out again with the two mends that
run 29 traced.

Closed:

- the timer agreement holds within 3 ps at every stage after the tree on all
  four configurations, and the derivative's pending row for it is gone. The
  flow restates its port delays from the register that sign-off's timer
  picks as the reference pin at each corner, on the router's layout and
  parasitics. In release 1.6 the router had picked another register as near
  the mean clock arrival, whose late arrival stood 4.0 ps from that of
  sign-off's pick, and every port end of the derivative read 4 ps off at the
  tree;
- the derivative's register-to-output loss from synthesis to placement is
  87.5 ps again (91.3 ps in release 1.6, 87.8 ps listed in release 1.5): its
  wires over 100 um are buffered after the global route, so placement is
  left as its repair timed it. Sign-off's extraction puts a long straight
  run's coupling capacitance on its far node, about r c L^2 / 2 slower than
  the router's extraction reads it (35.9 ps by Elmore on the 148 um run of
  run 27, 33.6 ps found), which the buffers keep short;
- kept from release 1.6: every loss from placement on within its margin on
  all four, the power of the base and the ECO within the aim of 83.8 mW
  (83.44 and 83.49 mW), and each worst-sink-delay correlation no worse than
  release 1.4's (base and ECO 21.2% and 53.2%, grade 21.1% and 53.0%,
  derivative 21.2% and 53.6%).

Found and left (runs 29 and 30 give each):

- The base's and the ECO's register-to-output loss from synthesis to
  placement is 88.4 ps, 0.1 ps over the 88.3 ps that release 1.5 listed, as
  placement is the same as in release 1.6. Placement's power steps make up
  most of the loss: without them the base's group loses 69.4 ps, but the
  base's power rises to 84.50 mW, over its aim (run 29, trial c).
- Buffering the derivative's wires over 80 um instead took 1,209 buffers and
  left its worst-sink-delay correlation at 21.5% and 52.9%, worse than
  release 1.4's; buffering them after the tree at 100 um made the input
  group lose 27.2 ps of the global route's 25 (run 29).
- The grade's input group loses 24.5 ps of the global route's 25 to the
  detailed route, within its margin by 0.5 ps.
- The flow runs sign-off's timer, two sessions of about a minute, each time
  it reads the constraints after the tree.

Open: the RC correlation of worst sink delay and the register-to-output
stage margins above, each in ``signoff/pending`` with its figures.

Release 1.6, the stage margins kept after placement (runs 26 to 28)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 lays the four configurations out again with a flow that keeps
the stage margins from placement on, and its own-check summary excuses a
miss only where a pending row states it in full.

Closed:

- a pending row excuses only the misses that it states, and the
  stage-margin verdict names each loss over its margin and each missing
  figure as a miss of its own; the verdicts that release 1.5's summary
  excused with one stated loss fail in CI;
- every loss from placement on, through extracted sign-off, is within its
  margin on all four configurations: placement times each clock gate's clock
  pin ahead of its registers by the insertion that the tree will give it (51
  to 147 ps on the base), the global route's and the ECO's setup repairs keep
  their slack, the ECO sizes its new cells against each group's slack before
  it, and placement buffers the derivative's wires over 100 um, whose long
  runs sign-off's parasitics read slower than the router's (run 27);
- the grade meets every stage margin, from synthesis on;
- power of the base and the ECO: 83.39 and 83.43 mW against the aim of
  83.8 mW, with the tree's skew aim at 25 ps (84.18 and 84.23 mW in
  release 1.5);
- the derivative's worst-sink-delay correlation: 20.8% mean error with
  54.9% of nets within 20% (21.5% and 52.8% in release 1.5), still short of
  its bars.

Found and left (run 28 gives each):

- Register to output still loses more than synthesis's 80 ps margin on the
  way to placement on the base, the ECO (88.4 ps) and the derivative
  (91.3 ps, from 87.5 in run 27 before its long wires were buffered).
- The derivative's timer agreement at the tree: the router's timer reads the
  port ends 4.1 ps worse than sign-off's on average, 4.4 ps at most, against
  the check's 3 ps; not traced further.
- The derivative's SLVT share rose to 20.1% (12.0% in run 27), within the
  limit of 25%; its power is 84.99 mW against its aim of 98.0.
- ``rst_n`` reaches about 227 gate inputs behind its input buffer, not the
  13,000 loads that release 1.5's notes state. A buffer tree of its own was
  built and measured (run 26): it did not help the margins and is an
  option, off.
- The derivative's hold at FF is +3.8 ps.

Open: the RC correlation of worst sink delay, the stage margins and the
timer agreement above, each in ``signoff/pending`` with its figures.

Release 1.5, the fill buffer mended (run 25)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 mends the fill buffer in all four configurations. A fill that
arrived at the edge that loads a miss register, one edge before the miss
showed on ``miss_valid``, was taken as that miss's answer, every later fill
then answered the miss before its own until a reset, and the block let a
33rd miss out under load. The port register now drops a fill unless a miss
that has shown is outstanding, and the interface says from which edge a
miss counts as outstanding.

Closed:

- the fill buffer's mend, with the locked bench's new runs passing on all
  four configurations, the mend's changed lines reached and its ten mutants
  caught;
- the RC correlation check gives capacitance and worst sink delay a verdict
  each, and a pending row excuses only the figure that it states, so the
  capacitance half and the power figure are judged again on every
  configuration (capacitance meets its bars on all four);
- the stage-margin check starts from synthesis's own estimate, by path
  group, and the run record gives its table;
- the documents' credit depth (about 90 cycles of round trip), the drain's
  bound and first quad, the reset and invalidate bounds counted in edges,
  which quads a stall holds, and the drain figures' workload;
- five faults of the flow that the new netlists showed (run 25), and all
  four configurations rebuilt from RTL and signed in one run.

Found and left (run 25 gives each):

- The stage margins miss. On the base and the ECO the register-to-output
  group loses 88.3 ps of synthesis's 80 ps margin on the way to placement:
  synthesis's estimate does not see how far the output registers stand from
  the ports, and placement gives slack beyond its own margin back for power.
  The grade's input group loses 25.9 ps of 25 from the global route to the
  detailed route, and the derivative's 60.8 ps of 50 from placement to the
  tree, at a clock gate's enable that the tree clocks 129 ps ahead of the
  port budgets' reference (and 87.8 ps of 80 in its register-to-output
  group from synthesis).
- Power of the base and the ECO rose to 84.18 and 84.23 mW (aim 83.8 mW) in
  the new placement's decoders and crossbar.
- The grade's hold at FF is +2.2 ps, and the ECO's clock slew 54.9 ps at
  TT against the limit of 60 ps.
- ``rst_n``'s fan-out of some 13,000 loads is built by placement's repair
  as chains of rebuffered inverters up to ten deep, which costs the input
  group slack at synthesis's estimate and at the global route. A planned
  buffer tree for ``rst_n`` is not built.

Open: the RC correlation of worst sink delay, the stage margins and the
power aim of the base and the ECO, each in ``signoff/pending`` with its
figure.

Release 1.4, the 32 KB derivative (runs 21 to 24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is release 1.2 with twice the cache, configuration
``kokanee_txc_32k``: four banks of 256 sets of two ways, the tag banks on
fakeram_256x64 and each data bank on two fakeram_256x128, one a way,
fourteen SRAMs in all, in an L of its own (311.040 x 207.360 um, notch
124.416 x 92.880 um, 64,497.3 um2 by sign-off's bounding measure).

Closed at the RTL freeze (runs 21 and 22):

- the specification's section for the derivative, the interface note (the
  256-cycle walk), the integration notes (outline, pins, SRAM list, clock)
  and the plan review rows R25 to R29;
- the bench and model patches, written before the RTL patch, with release
  1.2's twelve runs byte-equal at the default ``+sets``
  (``make derivative_streams``), and the capacity case (0 misses on the
  second visit, 784 on release 1.2);
- the trial, floorplan and spare cells (run 21), the first full pass to GDS
  and whole sign-off, the outline frozen and pinned, and the three released
  configurations rebuilt byte for byte and signed again (run 22).

Closed in closure (run 23):

- the input group's stage margin: the global route's hold repair pads only
  the ends that miss the hold margin (``hold_in_hand`` 0), and no longer
  takes setup slack from ends that meet it. The input group gains slack from
  the tree to the global route (49.5 to 70.6 ps), and the check passes;
- the power aim: a clock gate in front of each data way's SRAM, enabled by
  the way's chip enable (an RTL change with the power report as its reason),
  took sign-off's power from 101.63 to 85.38 mW against the aim of 98.0 mW.
  15.61 mW of that is the Liberty clock energy of idle SRAMs, which sign-off
  counts on top of the specification's estimates;
- the reset run raises ``scan_en`` for two cycles of its power-on reset and
  the data-bank check holds the way clocks, so all 62 mutants of the
  changed lines are caught;
- the own checks' layout files follow the content of the layout (hash
  stamps), the derivative's placed checks and streams check run in ``make
  signoff``, CI runs in five lanes, and the request pins' edge pieces are
  built once in the floorplan script. The three released DEFs stay
  byte-identical to run 20's.

Found on the way and left (run 22 and 23 give each):

- The first pass failed the frozen check twice (its start could not be read
  beside the derivative's views, and the wider outline turned eleven pins
  onto other edges) and then the port-buffer rule on ``rst_n``. They were
  mended by a frozen start without release 1.2's tag SRAMs, release 1.2's
  pin count on each edge piece, and the input nets held during placement's
  repair.
- The data-bank check is a white-box check and runs only inside the
  changed-code mutants check, since sign-off's bench may not reach inside
  the design.
- Sign-off's hold at FF fell from +9.0 to +5.7 ps with the hold change, and
  the routed SLVT share rose to 12.0% (limit 25%).

Closed in the signing run (run 24):

- the derivative's first record rows, SIGNOFF PASS with its own checks,
  and ``signoff run --release`` SIGNOFF PASS (30 checks, record 19 of
  19); releases 1.1 to 1.3 rebuilt byte for byte and signed beside it;
- the derivative's hand-off views and the integration notes' section on it
  (outline, pins, SRAMs, the walk, clock insertion and port timing from its
  views, IR drop, power, scan chains).

Found in the signing run: run 23's record set the derivative's mean clock
arrival by sign-off's measure beside release 1.2's by the hand-off views',
and so read the tree as 70 ps deeper; measured the same way on both it is
42.7 ps deeper by sign-off's measure or 56.7 ps by the hand-off views' at SS
(run 24).

Open: the RC correlation of worst sink delay (21.2% mean error, 53.5% of
nets within 20%, ``kokanee_txc_32k.rc_correlation``).

Release 1.3, the 1.2 GHz grade (runs 19 and 20)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is release 1.2 closed at 0.833 ns, with a layout of its own
and release 1.2's outline, pins and pin order, which sign-off's frozen check
holds against release 1.2's routed layout. No report of the grade called
for an RTL change: release 1.2's RTL, repaired at 0.833 ns by the released
flow, met every path group at placement (run 19).

Closed:

- the specification's section for the grade (clock, port budgets with
  ``rst_n`` at 281 ps, scaled SRAM estimates, energy aim, latency counted
  again, known misses), the interface and integration notes (budgets, the
  parent's reset arrival, clock latency and port timing of the grade's
  views), the plan review rows R20 to R24 with the run or test that covers
  each, and the flow note's section on closing a faster grade;
- the grade's sources (release 1.2's copy, the period in its design
  description) and its flow, in ``build/1200`` with the released scripts;
  the new flow parameters left release 1.1's and release 1.2's DEFs
  byte-identical to run 18's;
- the trial at placement, the first full pass and the signing run, with
  every sign-off check passing at 0.833 ns and the energy aim met
  (78.9 pJ a cycle against 82.4 pJ);
- every own check on the grade with its simulations at 0.833 ns, and each
  design-dependent bad input seen to fail in the grade's context (``make
  grade_own_faults``);
- CI runs the grade's function groups, its changed-code checks, and its flow
  through placement with the equivalence proof of the placed netlist.

Open: the RC correlation of worst sink delay (21.6% mean error, 52.3% of
nets within 20%), listed under ``kokanee_txc_1200.rc_correlation``. The
reset feed-through is the grade's worst path (+4.5 ps) and FF hold is
+8.5 ps.

Release 1.2, the BC1 alpha mode as an ECO (runs 15 to 18)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the BC1 alpha mode of a slot (bit 3 of a set-format
packet) as a functional ECO on release 1.1's routed layout.

Closed:

- the specification and interface change (bit 3 of operation 0), the plan
  review rows R15 to R19 with the run or test that covers each, the
  integration notes on the interface change and the ECO'd block's views,
  and the flow note's section on a functional ECO on a released layout;
- the bench and model patches, written from the specification change before
  the RTL patch: the eleven existing runs keep release 1.1's logs, and the
  twelfth, ``test=bc1_mode``, fails on release 1.1's RTL only on mode-1
  code-3 texels and passes on the patched RTL at 16 and 8 decoders;
- the RTL patch: 19 flops and one decoder term, no port, SRAM, stage or
  latency change, 100% of its lines and branches covered, all 30 mutants of
  its lines caught, and sign-off's draw caught in full;
- the ECO netlist, proved equal to the patched RTL before the layout took
  it, and the ECO stage: every start cell in place, new flops stitched into
  the scan chains, frozen check, equivalence and RTL check passing;
- every own check on the patched copy and the ECO's database, each with its
  bad input (``make eco_own_faults``).

Found and left: the ECO stage leaves each new flop where the router's update
placed it, beside its data. One of them, far from its clock leaf, has the
block's worst clock slew (46.7 ps) and slows its leaf's other flops by
3.5 ps, so the worst hold at FF is +7.5 ps against release 1.1's +8.3 ps
(run 18).

Release 1.1 (runs 04 to 17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed: the full RTL at 16 decoders, the locked reference model and
testbench, synthesis, scan, clock tree, routing, ECO stage, GDS and hand-off
views, the timer agreement, the measured hold margin, and the power
breakdown.

Open, and carried by every later release:

- RC correlation of worst sink delay. The router keeps the global route's
  footprint but picks the layer of each run itself and adds vias, so the
  path resistance to the worst sink differs by about 19% a net (run 06).
  Neither holding the router to its guides' layers (run 10) nor a layer plan
  by length class (run 11) brought it within reach.
- Power: 83.96 mW (release 1.1) and 83.99 mW (release 1.2) against the aim
  of 83.8 mW. Three clock gates took 4.1 mW and the router's power steps
  and the tree's slew aim about 0.9 mW (runs 15 and 16). The rest is work
  that the workload does every cycle, and the SRAMs' Liberty clock energy
  (28.7 mW), which sign-off counts on top of the specification's estimates.
- The router leaves 1,032 markers at the request pins on the notch's edges,
  as it fills the notch with an obstruction that the pins touch (run 09,
  ``tests/cases/notch_pins``). Sign-off's routing, DRC and LVS checks report
  nothing there.
- The reset feed-through from ``rst_n`` to ``miss_valid`` closes with 4.3 ps.
  Its cells sit at its pins and its four stages are set by the port budgets
  and sign-off's port-buffer rule (run 12).
- Draining the FIFO path costs throughput when misses come one at a time
  (plan review R11, ``test=drain``).
- ``make model`` runs outside CI and needs Debian's ``rumur``.
- Weaknesses of the checks: in the grade's context, the changed-code
  coverage check's bad input reuses release 1.1's sources at 0.937 ns; and
  an own-check target of the ECO or the grade run at another thread count
  than its layout's rebuilds that layout first, since the stage stamps hold
  the thread count.
- Not checked: the hand-off views of any release in a parent design, and
  scan patterns for the clock gates' capture behaviour (no ATPG in the
  flow).

Building a release
------------------

Every result of a release is rebuilt from its commit and the installed tools
at the versions that ``tools/README.rst`` of that commit names. For release
1.0 (release 1.1 alike, with its own commit):

.. code-block:: sh

   git clone REPOSITORY kokanee_txc
   cd kokanee_txc
   git checkout 34bea6980f94
   make signoff
   make handoff

``make signoff`` builds the layout from RTL at eight threads, runs the
sign-off command into ``build/signoff/full`` and the project's own checks,
and ``make handoff`` writes the views and their manifest into
``build/handoff``. From release 1.2 on, ``make signoff`` also builds the
ECO from its patches and signs it into ``build/signoff/bc1_rgb``, and ``make
eco_handoff`` writes the ECO'd block's views into ``build/bc1_rgb/handoff``. From release 1.3 on, it
also builds the 1.2 GHz grade and signs it into ``build/signoff/1200``, and ``make grade_handoff``
writes the grade's views into ``build/1200/handoff``. From release 1.4 on,
it also builds the 32 KB derivative and signs it into ``build/signoff/32k``,
and ``make derivative_handoff`` writes its views into ``build/32k/handoff``.
The figures repeat exactly at eight threads. Sign-off's
lock check compares the project's limits, testbench and reference model with
the owner's locked copies where those are in place (runs 13 and 17), and is
left out elsewhere (run 12).
