# Kokanee-TXC

Kokanee-TXC is the compressed-block texel cache of one texture unit in our
mobile GPU. It takes pixel quads of sixteen bilinear taps from the address
unit, finds the BC1 or BC3 blocks the taps fall in, fetches missing blocks from
the L2 in order, and returns sixteen decoded RGBA8 texels a quad to the filter
unit. It is one flat level, `kokanee_txc`, on ASAP7 at 1.067 GHz (0.937 ns),
with ten SRAMs, inside an L-shaped outline.

![Routed layout](runs/layout.png)

The picture is the routed block of run 12: four slices of tag bank over data
bank stand in the west leg, the two latency-FIFO SRAMs sit under the notch
that the address unit takes, and texels leave on the south edge.

## Targets and results

Figures are from run 12, a clean checkout of commit bb29aa5 built from RTL to
GDS and signed off by one `make signoff SIGNOFF_FLAGS=--record`, followed by
`make handoff` (`runs/signoff.csv`, record `runs/12_signing_run.rst`). Run 13,
the release run of commit 34bea69, gave the same figures. Timing,
power and IR figures rest on the SRAMs' typical-only views and the
specification's macro powers, so they are estimates.

| Target | Limit | Result (run 12) |
|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed |
| Setup, func mode | WNS >= 0 at every corner | SS +4.7 ps (reset feed-through; register paths +49.7 ps), TT +22.1 ps, FF +32.1 ps |
| Hold, func mode | WNS >= 0 at every corner | SS +32.1 ps, TT +19.9 ps, FF +8.6 ps |
| Clock uncertainty | 30 ps setup, 8 ps hold | in both modes' SDC, checked by sign-off |
| Port budgets | 328 / 375 / 469 in, 328 / 375 / 516 out | checked by sign-off; port skew 6.5 ps (at most 46.9) |
| Clock slew | <= 60 ps at TT (sign-off's limit) | 32.3 ps; skew 13.4 ps |
| Hit throughput | >= 990 quads per 1000 cycles | 1000 |
| Hit latency | <= 13 cycles | 10 on an idle block; 11 at worst for the hits that the latency rule covers under steady traffic after misses (`test=drain`) |
| Cells | about 50,000 | 48,955 synthesized at 16 decoders, 61,528 placed |
| SLVT share | <= 25% of cells | 5.2% synthesized, 9.3% routed |
| Starting utilization | 47% over the L | 46.84% at the frozen outline |
| Die area (goal) | at most 45,878.8 um2, the bounding rectangle of the frozen L | 45,878.7 um2 (262.224 x 174.960 um) |
| Static IR drop | <= 3% per rail | 0.77% VDD, 0.80% VSS |
| Power | reported | 88.2 mW at TT |
| RC correlation, capacitance | 10% mean, 90% of nets within 20% | 8.0% mean error, 91.8% of nets within 20% (met) |
| RC correlation, worst sink delay | 10% mean, 90% of nets within 20% | 21.5% mean error, 52.3% within 20% (**not met**, pending) |
| Stage margins | loss per stage within its margin | WNS 3.5, 4.2, 4.4, 4.6 and 4.7 ps from placement to sign-off; no stage lost slack (met) |

## Status

Kokanee-TXC is **not signed off**. The sign-off command gives SIGNOFF PASS on
run 12, but one of the specification's flow figures, the RC correlation of
worst sink delay, misses its bars, and it stands in `signoff/pending`.
Release 1.0 is commit 34bea69, tagged `v1.0`, with this item open. Its
release run (run 13, `runs/13_release_1_0.rst`) built a clean clone of the
tag by `make signoff` and `make handoff` and gave the same figures as run 12
(SIGNOFF PASS, 28 checks with the locked limits compared). `signoff run
--release` gave SIGNOFF PASS on 29 checks: it judges the sign-off command's
own checks, and the pending row belongs to the project's own RC correlation
check.

Closed:
- the specification, interface note, plan review table (R1 to R13, and one
  equivalent mutant) and integration notes (`doc/`), the flow note for the
  next block (`doc/flow.rst`), and the two protocol models with their
  findings;
- the full RTL at 16 decoders. It was frozen at commit 18bd4c2 and changed
  at 6923f17 for two faults that a second review found and failing bench
  cases confirmed (the FIFO path drains after the last owed fill, and each
  slot has two upper index bits). The outline stayed frozen at 262.224 x
  174.960 um with a 104.976 x 77.760 um notch (run table, section RTL
  freeze);
- the reference model and testbench: eleven runs, 100% of lines and
  branches, all mutants of the default draw caught, and the one survivor of
  a second draw (`--seed 2`) shown to be equivalent (plan review E1);
- synthesis, scan (sixteen chains, checked by a shift simulation through
  every chain), clock tree, routing, ECO stage, GDS and hand-off views with
  their manifest and port timing, with a whole sign-off that passes from a
  clean checkout (runs 04, 05, 07, 08 and 12);
- hold at FF, repaired to 10 ps beyond the SDC since run 12 (8.6 ps at
  sign-off, against 6.3 ps in run 08);
- the project's own checks that pass on run 12: scan shift, no unknown
  control output after reset, SLVT share, stage margins, and the 8-decoder
  build (500 quads per thousand cycles, 11 cycles of latency).

Open:
- RC correlation of worst sink delay (figures above). The router keeps the
  global route's footprint but picks the layer of each run itself and adds
  vias, so the path resistance to the worst sink differs by about 19% a net
  (run 06). Routing every net first without timing, to hold it to its
  guide's layers, gave 19.4% with 61.9% within 20% at best (run 10). A layer
  plan by length class gave 20.1% with 56.6%, broke the capacitance bar and
  made the detailed route 29 times longer (run 11). Neither is in the flow.
- The router leaves 1,032 markers at the request pins on the notch's edges.
  The router fills the notch with an obstruction that the pins touch, as
  small cases show (run 09, `tests/cases/notch_pins`). Sign-off's routing,
  DRC and LVS checks report nothing there, and pins set back from the edge
  would no longer meet the address unit.
- The reset feed-through from `rst_n` to `miss_valid` closes with 4.7 ps. Its
  cells sit at its pins and its four stages are set by the port budgets and
  sign-off's port-buffer rule (run 12).
- The router's timer shows the feed-through about 40 ps worse than
  sign-off's after the clock tree (it derates the reference pin's latency
  differently at launch and capture), so the flow's repair chases a miss
  that sign-off does not see. The stage-margin check therefore times every
  stage with OpenROAD's timer.
- Draining the FIFO path costs throughput when misses come one at a time:
  653 quads per thousand cycles with one quad in 200 missing, and 902 with
  one in 1,000, at an L2 latency of 100 cycles (`test=drain`). It follows
  from the 13-cycle limit and in-order return (plan review R11).
- `make model` runs outside CI and needs Debian's `rumur`.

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
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own_checks` | scan shift, reset X, SLVT share, RC correlation, stage margins, 8 decoders |
| `make equivalence`, `make equivalence_placed` | equivalence of the synthesized and placed netlists with the RTL |
| `make floorplan_check` | the placed design against the floorplan and scan targets |
| `make route_trial TRIAL=NAME` | a correlation trial of runs 10 and 11 (`guide_layers`, `no_timing`, `layer_plan`) |
| `make model` | the two protocol models (needs Debian's `rumur`; outside CI) |
| `make runs/layout.png PICTURE_DEF=build/pnr/7_eco.def` | the picture above (needs ImageMagick) |

`make ci` runs the technology set-up on its bad input, sign-off's lock,
design, bench, mutants and coverage checks, the flow through placement (it
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence proof of the placed
netlist, `signoff run --early` on the placed DEF, the floorplan check, and
the router cases of the notch's pins. Each check that the project writes also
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
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `tools/` | everything that names the four tools |
| `doc/` | specification, interface note, plan review, integration notes, flow note |
| `runs/` | run table, records and the sign-off record |
| `tests/cases/` | bad inputs for the project's checks, and the router cases of the notch's pins |
