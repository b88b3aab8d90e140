# Kokanee-TXC

Kokanee-TXC is the compressed-block texel cache of one texture unit in our
mobile GPU. It takes pixel quads of sixteen bilinear taps from the address
unit, finds the BC1 or BC3 blocks the taps fall in, fetches missing blocks from
the L2 in order, and returns sixteen decoded RGBA8 texels a quad to the filter
unit. It is one flat level, `kokanee_txc`, on ASAP7 at 1.067 GHz (0.937 ns),
and at 1.2 GHz (0.833 ns) as the speed grade of release 1.3, with ten
SRAMs, inside an L-shaped outline.

![Routed layout](runs/layout.png)

The picture is the routed block of release 1.2, the ECO'd layout of run 18:
four slices of tag bank over data bank stand in the west leg, the two
latency-FIFO SRAMs sit under the notch that the address unit takes, and
texels leave on the south edge. It differs from release 1.1's in 92 cells
and 251 nets.

Release 1.1 (commit 8f76a01) is the frozen design. Release 1.2 (commit
43b22d8) adds the BC1 alpha mode of a slot, bit 3 of a set-format packet
(an interface change, see `doc/interface.rst`), as a functional ECO on
release 1.1's routed layout. Its RTL, model and bench changes are patches in
`eco/bc1_rgb/`, which make applies to a copy of the sources. `make signoff`
rebuilds release 1.1's layout byte for byte, then the ECO, and signs both.

Release 1.3 is the 1.2 GHz speed grade of release 1.2 (0.833 ns,
configuration `kokanee_txc_1200`): the same function, SRAMs, modes, scan and
clock gating, and release 1.2's outline, pins and pin order, with a layout
of its own. Its sources are release 1.2's patched copy with the grade's
period on top (`grade/1200/`), and it runs the released flow in `build/1200`
with its own functional SDC. See the section on release 1.3 below.

Release 1.4 is the 32 KB derivative of release 1.2 (configuration
`kokanee_txc_32k`): four banks of 256 sets of two ways, fourteen SRAMs, and
an L of its own, with release 1.2's function, interface, port budgets,
clock, modes, scan and clock gating. It has reached its RTL freeze and a
first full pass through sign-off, and is not released; see the section on
release 1.4 below.

## Targets and results

Figures of releases 1.1 and 1.2 are from run 18 (`runs/18_release_1_2.rst`),
and runs 20 and 22 rebuilt both layouts byte for byte and repeated every figure. Run
18 was a clean clone beside
the locked limits, built from RTL to GDS at eight threads by `make signoff
SIGNOFF_FLAGS=--record`, then `make handoff`, `make eco_handoff` and
`signoff run --release` on each configuration. The base's part ran at
commit 4cc8dae and the ECO's at 43b22d8, which changed only the ECO stage.
Timing, power and IR figures rest on the SRAMs' typical-only views and the
specification's macro powers, so they are estimates.

| Target | Limit | Release 1.1, base (run 18) | Release 1.2, ECO (run 18) |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `--release` SIGNOFF PASS, 29 checks, record 19 of 19 | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks, record 19 of 19 (its first row written by this run) |
| Setup, func mode | WNS >= 0 at every corner | SS +4.3 ps (reset feed-through; register paths +67.9 ps), TT +21.9, FF +32.0 | SS +4.3 ps, TT +21.9, FF +32.0 |
| Hold, func mode | WNS >= 0 at every corner | SS +29.0 ps, TT +17.7, FF +8.3 | SS +29.0 ps, TT +17.7, FF +7.5 |
| Clock uncertainty | 30 ps setup, 8 ps hold | in both modes' SDC, checked by sign-off | the same SDC |
| Port budgets | 328 / 375 / 469 in, 328 / 375 / 516 out | met; port skew 9.4 ps (at most 46.9) | met; port skew 9.4 ps |
| Clock slew | <= 60 ps at TT (sign-off's limit) | 39.5 ps; skew 17.1 ps | 46.7 ps; skew 18.0 ps |
| Hit throughput | >= 990 quads per 1000 cycles | 1000 | 1000 |
| Hit latency | <= 13 cycles | 10 on an idle block; 11 at worst for the hits that the latency rule covers under steady traffic after misses (`test=drain`) | 10 |
| Cells | about 50,000 | 49,171 synthesized at 16 decoders, 62,501 placed | 49,316 synthesized, 62,591 placed |
| SLVT share | <= 25% of cells | 5.0% synthesized, 6.5% routed | 4.3% synthesized, 6.5% routed |
| Die area (goal) | at most 45,878.8 um2, the bounding rectangle of the frozen L | 45,878.7 um2 (262.224 x 174.960 um) | the same outline (frozen check) |
| Static IR drop | <= 3% per rail | 0.77% VDD, 0.79% VSS | 0.77% VDD, 0.79% VSS |
| Power at TT on the workload | <= 83.8 mW | 83.96 mW (**not met**, pending); 88.2 mW in release 1.0 | 83.99 mW (**not met**, pending); the change's own share 0.035 mW |
| RC correlation, capacitance | 10% mean, 90% of nets within 20% | 7.9% mean error, 91.9% of nets within 20% (met) | the same (met) |
| RC correlation, worst sink delay | 10% mean, 90% of nets within 20% | 21.5% mean error, 52.0% within 20% (**not met**, pending) | the same (**not met**, pending) |
| Stage margins, by path group | loss per stage within its margin | met; worst use 28.1 ps of 40 (input to register, clock tree to global route) | met; the ECO stage lost at most 0.1 ps of its 10 ps (register to output), and sign-off at most 4.1 ps from it |
| Timer agreement | flow's timer within 3 ps of sign-off's after the tree | met at every stage: worst slack and feed-through equal, port ends within 1.3 ps | met at every stage and at the ECO stage: worst slack equal, port ends within 0.8 ps |
| ECO bounds (goals) | no start cell moved or resized; at most 1% of cells added, 5% of nets rerouted | n/a | 0 moved, 0 resized, 92 added (0.15%), 2 removed (listed), 251 nets rerouted (0.38%) |

## Status

No release is signed off. The sign-off command gives SIGNOFF PASS on all
three released configurations in run 20, with `--release` as well, and again
in run 22 on a tree rebuilt byte for byte, but the RC correlation of worst sink delay
misses on all three, and the power aim of 83.8 mW on releases 1.1 and 1.2,
by 0.16 mW (release 1.1) and 0.19 mW (release 1.2). They stand in
`signoff/pending`. Releases are named by their commit in the release table
(`doc/releases.rst`): release 1.0 is commit 34bea6980f94, release 1.1
commit 8f76a01, release 1.2 commit 43b22d8 and release 1.3 commit 70de84e.

Release 1.4, the 32 KB derivative, at its RTL freeze (runs 21 and 22; figures
of run 22c, commit 79eba68):
- closed: the specification's section for the derivative, the interface
  and integration notes (the 256-cycle walk, outline, pins, SRAM list,
  clock), the plan review rows R25 to R29 with what covers each; the bench
  and model patches, written before the RTL patch, with release 1.2's twelve
  runs byte-equal at the default `+sets` (`make derivative_streams`); the
  RTL patch with all 17 changed lines and branches reached and 38 of 38
  mutants caught; the capacity case (0 misses on the second visit, 784 on
  release 1.2); the trial, floorplan and spare cells (run 21); the first
  full pass to GDS and whole sign-off; the outline frozen and pinned; the
  three released configurations rebuilt byte for byte and signed again;
- open: sign-off's record rows (written by its signing run), the power aim
  (101.83 mW against 98.0 mW), RC correlation of worst sink delay
  (21.4% mean error, 52.7% of nets within 20%), the stage margin of input paths from the clock tree to global
  route (43.1 ps lost of 40), and the routed SLVT share (10.0%, within the 25%
  limit but above the base's 6.5%). See the release 1.4 section.

Closed in release 1.3 (runs 19 and 20):
- the specification's section for the grade (clock, port budgets with
  `rst_n` at 281 ps, scaled SRAM estimates, energy aim, latency counted
  again, known misses), the interface and integration notes (budgets, the
  parent's reset arrival, clock latency and port timing of the grade's
  views), the plan review rows R20 to R24 with the run or test that covers
  each, and the flow note's section on closing a faster grade;
- the grade's sources (release 1.2's copy, the period in its design
  description) and its flow, in `build/1200` with the released scripts; the
  new flow parameters left release 1.1's and release 1.2's DEFs
  byte-identical to run 18's;
- the trial at placement (every path group met, no RTL change), the first
  full pass and the signing run, with every sign-off check passing at
  0.833 ns and the energy aim met;
- every own check on the grade with its simulations at 0.833 ns, and each
  design-dependent bad input seen to fail in the grade's context (`make
  grade_own_faults`);
- CI runs the grade's lock, design, bench, mutant and coverage groups, its
  changed-code checks, and its flow through placement with the equivalence
  proof of the placed netlist, in a lane beside those of the other two
  configurations.

Closed in release 1.2:
- the specification and interface change (bit 3 of operation 0), the plan
  review rows R15 to R19 with the run or test that covers each, the
  integration notes on the interface change and the ECO'd block's views,
  and the flow note's section on a functional ECO on a released layout;
- the bench and model patches, written from the specification change before
  the RTL patch: the eleven existing runs keep release 1.1's logs, and the
  twelfth, `test=bc1_mode`, fails on release 1.1's RTL only on mode-1 code-3
  texels and passes on the patched RTL at 16 and 8 decoders;
- the RTL patch: 19 flops and one decoder term, no port, SRAM, stage or
  latency change. 100% of the patch's lines and branches covered, all 30
  mutants of its lines caught, and sign-off's draw caught in full;
- the ECO netlist, proved equal to the patched RTL before the layout took
  it, and the ECO stage: every start cell in place, new flops stitched into
  the scan chains (shift simulation through all sixteen chains of the ECO's
  database), frozen check, equivalence and RTL check passing;
- every own check on the patched copy and the ECO's database, each with its
  bad input (`make eco_own_faults`).

Still closed from release 1.1 (runs 04 to 17): the full RTL at 16 decoders,
the locked reference model and testbench, synthesis, scan, clock tree,
routing, ECO stage, GDS and hand-off views, the timer agreement, the
measured hold margin, and the power breakdown.

Open:
- RC correlation of worst sink delay, on all three configurations (figures
  above; release 1.3: 21.6% mean error, 52.3% within 20%). The router keeps
  the global route's footprint but picks the layer of each run itself and
  adds vias, so the path resistance to the worst sink differs by about 19%
  a net (run 06). Neither holding the router to its guides' layers (run 10)
  nor a layer plan by length class (run 11) brought it within reach.
- Power: 83.96 mW (release 1.1) and 83.99 mW (release 1.2) against the aim
  of 83.8 mW. Three clock gates took 4.1 mW and the router's power steps
  and the tree's slew aim about 0.9 mW (runs 15 and 16). The rest is work
  that the workload does every cycle, and the SRAMs' Liberty clock energy
  (28.7 mW), which sign-off counts on top of the specification's estimates.
  Gating the idle FIFO SRAMs' clocks would cut only that double-counted
  part, and was not done.
- The ECO stage leaves each new flop where the router's update placed it,
  beside its data. One of them, far from its clock leaf, has the block's
  worst clock slew (46.7 ps) and slows its leaf's other flops by 3.5 ps, so
  the worst hold at FF is +7.5 ps against release 1.1's +8.3 ps (run 18).
- The router leaves 1,032 markers at the request pins on the notch's edges,
  as it fills the notch with an obstruction that the pins touch (run 09,
  `tests/cases/notch_pins`). Sign-off's routing, DRC and LVS checks report
  nothing there.
- The reset feed-through from `rst_n` to `miss_valid` closes with 4.3 ps
  (4.5 ps in release 1.3, whose `rst_n` budget keeps its gap). Its cells sit
  at its pins and its four stages are set by the port budgets and sign-off's
  port-buffer rule (run 12).
- Draining the FIFO path costs throughput when misses come one at a time
  (plan review R11, `test=drain`).
- `make model` runs outside CI and needs Debian's `rumur`.
- Weaknesses of the checks: in the grade's context, the changed-code
  coverage check's bad input reuses release 1.1's sources at 0.937 ns; and
  an own-check target of the ECO or the grade run at another thread count
  than its layout's rebuilds that layout first, since the stage stamps hold
  the thread count.
- Not checked: the hand-off views of any release in a parent design, and
  scan patterns for the clock gates' capture behaviour (no ATPG in the
  flow).

## Release 1.3: the 1.2 GHz grade

![Routed layout of the grade](runs/layout_1200.png)

Release 1.3 (commit 70de84e) is release 1.2 closed at 0.833 ns. Its layout
is its own, with the same macro placement as release 1.2 and release 1.2's
outline, pins and pin order, which sign-off's frozen check holds against
release 1.2's routed layout. No report of the grade called for an RTL
change: release 1.2's RTL, repaired at 0.833 ns by the released flow, met
every path group at placement (run 19, `runs/19_grade_first_pass.rst`).

Figures are from run 20 (`runs/20_release_1_3.rst`): a clean clone of
70de84e beside the locked limits, `make signoff SIGNOFF_FLAGS=--record` at
eight threads for all three configurations one after another, then the
three blocks' hand-off views and `signoff run --release` on each. Timing,
power and IR figures rest on the SRAMs' typical-only views and are
estimates.

| Target | Limit | Release 1.3, grade (run 20) |
|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks (its first record rows written by this run); `--release` SIGNOFF PASS, 30 checks, record 19 of 19 |
| Setup, func mode, 0.833 ns | WNS >= 0 at every corner | SS +4.5 ps (reset feed-through; register paths +17.7 ps), TT +22.1, FF +32.1 |
| Hold, func mode | WNS >= 0 at every corner | SS +28.0 ps, TT +18.3, FF +8.5 |
| Clock uncertainty | 30 ps setup, 8 ps hold | in both modes' SDC |
| Port budgets | 292 / 334 / 417 in, 292 / 334 / 459 out, `rst_n` 281 | met; `rst_n` to `miss_valid` +4.5 ps; port skew 9.0 ps (at most 41.7) |
| Clock slew | <= 60 ps at TT | 37.2 ps; skew 25.8 ps |
| Hit throughput | >= 990 quads per 1000 cycles | 1000 |
| Hit latency | <= 13 cycles | 10 (11 with 8 decoders) |
| Cells | about 50,000 | 49,871 synthesized, 63,291 placed |
| SLVT share | <= 25% of cells | 6.5% synthesized, 5.4% routed |
| Die area | at most 45,878.8 um2 | 45,878.7 um2, release 1.2's outline (frozen check) |
| Static IR drop | <= 3% per rail | 0.89% |
| Energy at TT on the workload | <= 82.4 pJ a cycle (98.9 mW at 0.833 ns) | 78.9 pJ (94.74 mW); release 1.2: 78.7 pJ |
| RC correlation, capacitance | 10% mean, 90% of nets within 20% | 7.9% mean error, 92.1% within 20% (met) |
| RC correlation, worst sink delay | 10% mean, 90% of nets within 20% | 21.6% mean error, 52.3% within 20% (**not met**, pending) |
| Stage margins, by path group | loss per stage within its margin | met; worst use 44.6 ps of 50 (input to register, placement to clock tree) |
| Timer agreement | flow's timer within 3 ps of sign-off's after the tree | met at every stage |

## Release 1.4: the 32 KB derivative (first pass)

![Routed layout of the derivative](runs/layout_32k.png)

Release 1.4 is release 1.2 with twice the cache, configuration
`kokanee_txc_32k`: four banks of 256 sets of two ways, the tag banks on
fakeram_256x64 and each data bank on two fakeram_256x128, one a way,
fourteen SRAMs in all. Its sources are release 1.2's patched copy with the
patches of `derivative/32k/` on top, and it runs the released flow in
`build/32k` with its own SRAM list, macro script, settings and spare cells
(specification, section Release 1.4: the 32 KB derivative). The picture is
run 22's routed layout: five SRAM columns in the west leg (each bank's way 0
mirrored over its way 1, the tag column between banks 1 and 2), the FIFO
SRAMs under the merge, the south band below.

RTL freeze. The outline is frozen at its first synthesis's sizing (run 21):
311.040 x 207.360 um with the notch 124.416 x 92.880 um, a die area of
64,497.3 um2 by sign-off's measure (52,941.5 um2 of L), 46.92% utilization
of the L's core at the first synthesis. `DERIVATIVE_OUTLINE` pins it.
No report of the first pass called for an RTL change.

Figures are from run 22 (`runs/22_derivative_first_pass.rst`), the layout
of commit 79eba68 (22c), signed as described there. It is not signed off:
sign-off's record check has no rows for it until its signing run, and the
power aim, the RC correlation of worst sink delay and the stage margin of
input paths at global route miss (rows under `kokanee_txc_32k.` in
`signoff/pending`). Timing, power and IR figures rest on the SRAMs'
typical-only views and the specification's SRAM powers, so they are
estimates.

| Target | Limit | Release 1.4, derivative (run 22c) |
|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF FAIL: 29 passed, record failed (no rows before its signing run) |
| Setup, func mode, 0.937 ns | WNS >= 0 at every corner | SS +4.5 ps (reset feed-through; `rst_n` to the fill buffer +15.5), TT +22.0, FF +32.0 |
| Hold, func mode | WNS >= 0 at every corner | SS +29.0 ps, TT +19.1, FF +9.0 |
| Setup and hold, shift mode | WNS >= 0 at 10 ns | setup +3,791 ps at SS, hold +9.0 ps at FF |
| Port budgets and skew | release 1.2's | met; port skew 14.7 ps (at most 46.9) |
| Clock slew | <= 60 ps at TT | 40.5 ps; skew 25.3 ps |
| Hit throughput | >= 990 quads per 1000 cycles | 1000 |
| Hit latency | <= 13 cycles | 10 (11 with 8 decoders) |
| Cells | about 49,900, at most 100,000 | 49,971 synthesized, 67,099 placed (680 of them spare cells) |
| SLVT share | <= 25% of cells | 4.2% synthesized, 10.0% routed |
| Starting utilization | 47% of the L at the first synthesis | 46.92% (run 21) |
| Die area | the frozen outline | 64,497.3 um2 bounding, 52,941.5 um2 of L (311.040 x 207.360 um, notch 124.416 x 92.880 um) |
| Pin edges and order | release 1.2's (frozen check) | met, 0 changes |
| Static IR drop | <= 3% per rail | 0.46% VDD, 0.44% VSS |
| Power at TT on the workload | <= 98.0 mW (91.8 pJ a cycle) | 101.83 mW, 95.4 pJ (**not met**, pending) |
| Capacity case | 0 misses on the second visit of 1,536 blocks | 0 (release 1.2: 784) |
| RC correlation, capacitance | 10% mean, 90% of nets within 20% | 8.5% mean error, 90.7% of nets within 20% (met) |
| RC correlation, worst sink delay | 10% mean, 90% of nets within 20% | 21.4% mean error, 52.7% within 20% (**not met**, pending) |
| Stage margins, by path group | loss per stage within its margin | input to register lost 43.1 ps of 40 from the clock tree to global route (**not met**, pending: hold padding on the fill buffer's input path); the other groups within their margins |
| Timer agreement | flow's timer within 3 ps of sign-off's after the tree | met at every stage: worst slack, feed-through and port ends within 3.0 ps |
| Changed code | 100% of the patch's lines and branches, every mutant caught | 17 lines, all reached; 38 of 38 mutants caught |
| Spare cells | about 1% of placed cells on a grid of about 40 um | 40 groups, 680 cells (1.22% of logic cells) on 36 um; check 8 of 8 |

Found on the way and left as they are (run 22 gives each):
- The first pass failed the frozen check twice: its start could not be read
  beside the derivative's views, and the wider outline turned eleven pins
  onto other edges. The start is now release 1.2's DEF without its tag SRAMs
  (`derivative/frozen_start.py`) and each edge piece takes release 1.2's
  number of pins. Its second pass failed the port-buffer rule on `rst_n`,
  mended by holding the input nets during placement's repair.
- The own-check rules take the layout databases as made (make's `-o`), so a
  layout redone under an existing check folder leaves that folder's layout
  netlists and stage files stale; delete the folder after a new layout.
- The data-bank pin check that catches the four port-silent mutants is a
  white-box check and runs only inside the changed-code mutants check, since
  sign-off's bench may not reach inside the design.
- `make derivative_streams` is not in CI. The derivative's hand-off views
  were not read in a parent design, and there is no ATPG.

## Building

The flow runs on the installed tools. The sign-off command `signoff` is the
project's sign-off and must be on the path. Synthesis, place and route, the
simulator and the equivalence checker are named in `tools/README.rst`, with
their versions and the step each runs. OpenROAD draws the pictures, KLayout
merges the GDS, and Verilator runs the testbench for sign-off. The flow note
(`doc/flow.rst`) tells how to run the set-up and the flow for another block.

| Command | Result |
|---|---|
| `make ci` | the landing checks below; this is the test command |
| `make tech` | technology set-up from the installed kit in `build/tech/` |
| `make synth` | netlist in `build/synth/` |
| `make build/pnr/7_eco.gds` | floorplan to routed, ECO'd and streamed layout in `build/pnr/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, scan chains, port timing and a manifest in `build/handoff/` |
| `make signoff` | everything from a clean checkout to GDS for release 1.1, the release 1.2 ECO, the release 1.3 grade and the release 1.4 derivative, the sign-off command on each configuration, one after another, and the project's own checks on each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, without the derivative's rows until its signing run) |
| `make eco_sources`, `make eco_synth` | the patched copy of release 1.2 in `build/bc1_rgb/src`, and its synthesis |
| `make eco_netlist` | the ECO netlist: the routed base's netlist with the changed cones, proved equal to the patched RTL |
| `make eco_layout` | the ECO stage on the routed base and its GDS in `build/bc1_rgb/pnr/` |
| `make eco_handoff` | the hand-off views of the ECO'd block in `build/bc1_rgb/handoff/` |
| `make eco_own_checks`, `make eco_own_faults` | the project's own checks on the patched copy and the ECO's layout, and their bad inputs |
| `make grade_sources`, `make grade_synth` | the grade's copy in `build/1200/src` (release 1.2's patches and the grade's), and its synthesis at 0.833 ns |
| `make grade_place`, `make grade_layout` | the grade's layout in `build/1200/pnr`, to placement or to GDS |
| `make grade_trial_placement` | worst paths by group of a saved stage of the grade (any stage name), in `build/1200/trial` |
| `make grade_handoff` | the grade's hand-off views in `build/1200/handoff/` |
| `make grade_own_checks`, `make grade_own_faults` | the project's own checks on the grade, at 0.833 ns, and their bad inputs |
| `make grade_equivalence`, `make grade_equivalence_placed` | equivalence of the grade's synthesized and placed netlists with its RTL |
| `make derivative_sources`, `make derivative_synth` | the derivative's copy in `build/32k/src` (release 1.2's patches and the derivative's), and its synthesis |
| `make derivative_place`, `make derivative_layout` | the derivative's layout in `build/32k/pnr`, to placement or to GDS |
| `make derivative_trial_placement` | worst paths by group of a saved stage of the derivative (any stage name), in `build/32k/trial` |
| `make derivative_handoff`, `make signoff_32k` | the derivative's hand-off views in `build/32k/handoff/`; its sign-off and own checks alone (`make signoff` runs it after the grade's) |
| `make derivative_own_checks`, `make derivative_own_faults` | the project's own checks on the derivative, with `+sets=256` in every simulation, the capacity and spare-cell checks among them, and their bad inputs |
| `make derivative_equivalence`, `make derivative_equivalence_placed`, `make derivative_floorplan_check` | equivalence of the derivative's synthesized and placed netlists with its RTL, and its floorplan check |
| `make derivative_capacity`, `make derivative_streams` | the capacity case on the derivative and on release 1.2 (its bad input); release 1.2's twelve bench runs with and without the derivative's bench patches, byte for byte (outside CI) |
| `make own_checks` | scan shift, reset X, SLVT share, RC correlation, stage margins, timer agreement, power target, 8 decoders |
| `make power_breakdown` | sign-off's power by kind, unit, threshold voltage and register activity, after `make signoff` |
| `make timer_agreement` | the flow's timer against sign-off's at every stage after the tree, and the hold margin's figures |
| `make equivalence`, `make equivalence_placed` | equivalence of the synthesized and placed netlists with the RTL |
| `make floorplan_check` | the placed design against the floorplan and scan targets |
| `make route_trial TRIAL=NAME` | a correlation trial of runs 10 and 11 (`guide_layers`, `no_timing`, `layer_plan`) |
| `make model` | the two protocol models (needs Debian's `rumur`; outside CI) |
| `make runs/layout.png PICTURE_DEF=build/bc1_rgb/pnr/8_bc1_rgb.def`, `make runs/layout_1200.png`, `make runs/layout_32k.png` | the pictures of release 1.2, of the grade and of the derivative (needs ImageMagick) |

`make ci` runs the technology set-up on its bad input, sign-off's lock,
design, bench, mutants and coverage checks on release 1.1, on the patched
copy of release 1.2, on the grade's copy at 0.833 ns and on the derivative's
copy at 256 sets (the four side by side), the changed-code coverage and
mutant checks of each RTL patch, with their bad inputs, the derivative's
capacity check with its bad input, the grade's and the derivative's flows
through placement with the equivalence proofs of their placed netlists, the
derivative's floorplan check with its bad inputs and `signoff run --early`
on its placed DEF, the base's flow through placement (it
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence proof of the placed
netlist, `signoff run --early` on the placed DEF, the floorplan check, and
the router cases of the notch's pins and of port delays against a reference
pin. It took 1,760 s (27 steps) from a clean clone of 79eba68 with an empty HOME, on a machine also
running a sign-off and the derivative's own checks. Each check that the project writes also
runs on a bad input from `tests/cases/` and must fail there. Every result goes
under `build/`, which a clean checkout creates. Runs repeat exactly at a fixed
thread count (`THREADS`, 8 unless given).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `files.f` |
| `models/` | simulation models of the three SRAM macros |
| `tb/`, `model/` | testbench and reference model |
| `formal/` | protocol models and their findings |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up, stage scripts and settings |
| `checks/` | the project's own checks |
| `eco/` | the release 1.2 ECO: patches of the RTL, model, bench and design file (`eco/bc1_rgb/`), and its make rules |
| `grade/` | the release 1.3 speed grade: its functional SDC and design-description patch (`grade/1200/`), its make rules and the trial report script |
| `signoff/` | sign-off configurations of release 1.1, the release 1.2 ECO and the release 1.3 grade, the locked limits and the open items |
| `tools/` | everything that names the four tools |
| `doc/` | specification, interface note, plan review, integration notes, flow note |
| `runs/` | run table, records and the sign-off record |
| `tests/cases/` | bad inputs for the project's checks, the router cases of the notch's pins and of port delays, the ECO netlist's test change and the changed-code checks' test patches |
