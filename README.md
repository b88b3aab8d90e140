# Kokanee-TXC

Kokanee-TXC is the compressed-block texel cache of one texture unit in our
mobile GPU. It takes pixel quads of sixteen bilinear taps from the address
unit, finds the BC1 or BC3 blocks the taps fall in, fetches missing blocks from
the L2 in order, and returns sixteen decoded RGBA8 texels a quad to the filter
unit. It is one flat level, `kokanee_txc`, on ASAP7 at 1.067 GHz (0.937 ns),
with its SRAMs inside an L-shaped outline.

![Routed layout of the 32 KB derivative](runs/layout_32k.png)

The picture is the 32 KB derivative's signed layout (run 28): five SRAM
columns in the west leg, each data bank's way 0 mirrored over its way 1 and
the tag column between banks 1 and 2, the FIFO SRAMs under the merge in the
east part, and the decoders in the south band. It was drawn by
`flow/report_picture.tcl` from the run's routed DEF and scaled as the
Makefile's `layout_picture` does.

The repository holds four configurations of the design:

- The base (`kokanee_txc`): 16 KB in ten SRAMs, a 262 x 175 um L.
- A functional ECO on the base's routed layout that adds the BC1 alpha mode
  of a slot (`kokanee_txc_bc1_rgb`, patches in `eco/bc1_rgb/`).
- The 1.2 GHz speed grade of the ECO'd design at 0.833 ns, with a layout of
  its own in the same outline (`kokanee_txc_1200`, `grade/1200/`).
- The 32 KB derivative of the ECO'd design: four banks of 256 sets of two
  ways, fourteen SRAMs and an L of its own, 311 x 207 um
  (`kokanee_txc_32k`, `derivative/32k/`).

They were first released as releases 1.1 to 1.4. Release 1.5 mended the
fill buffer in all four (run 25). Release 1.6 lays all four out again with a
flow that keeps the stage margins after placement, and its own-check summary
excuses only the misses that a pending row states (run 28). Each
later configuration is the ECO'd sources with its own patches on top,
copied under `build/` and run through the same flow scripts with settings
whose defaults are the base's. The specification is `doc/spec.rst`, the
interface `doc/interface.rst`, and the hand-off notes `doc/integration.rst`.

## Targets and results

Timing, power and IR figures rest on the SRAMs' typical-only views and the
specification's SRAM powers, so they are estimates. Every figure below is
from run 28, the signing run of release 1.6: a clean clone of 40e0885 beside
the locked limits; the release commit 236730c adds to it pending rows and
documents, the record rows that the run wrote and the pictures of its
layouts.

| Target | Limit | Base | ECO | 1.2 GHz grade | 32 KB derivative |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 28 checks; `--release` PASS, 29 | PASS, 29; `--release` PASS, 30 | PASS, 29; `--release` PASS, 30 | PASS, 29; `--release` PASS, 30 |
| Period | 0.937 ns (grade 0.833 ns) | 0.937 | 0.937 | 0.833 | 0.937 |
| Setup WNS at SS / TT / FF | >= 0 | +4.5 / +22.1 / +32.1 ps | +4.5 / +22.1 / +32.1 | +3.2 / +21.1 / +31.3 | +4.6 / +22.1 / +32.0 |
| Hold WNS at SS / TT / FF | >= 0 | +25.6 / +15.7 / +7.3 ps | +19.4 / +11.3 / +4.3 | +20.4 / +15.4 / +6.5 | +27.3 / +15.7 / +3.8 |
| Port budgets, port skew | met, skew <= 5% of period | met, 12.9 ps | met, 12.9 ps | met, 10.0 ps | met, 12.3 ps |
| Clock slew at TT, skew | <= 60 ps | 37.9, 23.4 ps | 37.8, 30.2 ps | 41.3, 17.7 ps | 42.7, 26.6 ps |
| Hit throughput, latency | >= 990 quads a kcycle, <= 13 cycles | 1000, 10 | 1000, 10 | 1000, 10 | 1000, 10 |
| Cells synthesized / placed | about 50,000 | 49,264 / 59,244 | 49,274 / 59,343 | 49,934 / 60,462 | 49,874 / 62,753 |
| SLVT share, routed | <= 25% | 5.9% | 5.9% | 6.4% | 20.1% |
| Die area | the frozen outline | 45,878.7 um2 | the same | the same | 64,497.3 um2 |
| Static IR drop | <= 3% | 0.79% | 0.79% | 0.89% | 0.42% |
| Power at TT on the workload | 83.8 / 83.8 / 98.9 / 98.0 mW | 83.39 mW | 83.43 mW | 93.66 mW | 84.99 mW |
| RC correlation, capacitance | 10% mean, 90% within 20% | 7.8%, 92.4% | 7.8%, 92.4% | 8.1%, 91.7% | 8.5%, 90.8% |
| RC correlation, worst sink delay | 10% mean, 90% within 20% | 21.4%, 53.0% (pending) | 21.4%, 52.8% (pending) | 21.4%, 52.5% (pending) | 20.8%, 54.9% (pending) |
| Stage margins, from synthesis | each loss within its margin | reg2out synthesis to placement 88.4 ps of 80 (pending); met from placement on | the same | met | reg2out synthesis to placement 91.3 ps of 80 (pending); met from placement on |
| Timer agreement | within 3 ps after the tree | met | met | met | port ends at the tree 4.4 ps off (pending) |

The derivative meets its power aim in sign-off's figure because a clock gate
stands in front of each data way's SRAM (run 23). Sign-off counts the
SRAMs' Liberty clock energy on top of the specification's SRAM estimates.

## Status

No configuration is signed off by the specification's definition: the
worst-sink-delay half of RC correlation misses on all four, and the
register-to-output stage margin from synthesis to placement on the base, the
ECO and the derivative. The sign-off command passes on all four. Every miss
stands in `signoff/pending` with each figure that it excuses and its cause.

- Closed in release 1.6: every stage loss from placement on, through
  extracted sign-off, is within its margin on all four configurations, and
  the grade meets every stage margin. Placement times each clock gate's clock
  pin ahead of its registers by the insertion that the tree will give it, the
  global route's and the ECO's setup repairs keep their slack, the ECO sizes
  its new cells against the slack that each path group had, and placement
  buffers the derivative's wires over 100 um, which sign-off's parasitics read
  slower than the router's (run 28; trials in run 26, the derivative's long
  wires traced in run 27). The power aim is met on the base and the ECO
  (83.39 and 83.43 mW against 83.8), with the tree's skew aim at 25 ps. A
  pending row excuses only the misses that it states in full, and the
  stage-margin verdict names each loss as a miss of its own.
- Stage margins. Register to output loses 88.4 ps (base, ECO) and 91.3 ps
  (derivative) of synthesis's 80 ps on the way to placement: synthesis's
  estimate does not see how far the output registers stand from the ports,
  and placement gives slack beyond its own margin back for power.
- RC correlation of worst sink delay: the router picks each run's layer and
  adds vias that the global route's estimate does not see (runs 06, 10, 11).
- Timer agreement, derivative: at the tree, on placement estimates, the
  router's timer reads the port ends 4.1 ps worse than sign-off's on average
  (4.4 ps at most, against the check's 3), nearly alike at every port; not
  traced further. From the global route on they agree within 0.6 ps.

Carried by every configuration and listed in `doc/releases.rst`: the
router's markers at the notch's request pins, which sign-off's checks pass;
the reset feed-through from `rst_n` to `miss_valid` as the worst path
(+3.2 to +4.6 ps); the derivative's hold at FF of +3.8 ps and SLVT share of
20.1%; drain throughput with isolated misses (plan review R11); and `make
model` outside CI. Weaknesses of the checks: the derivative's data-bank check
is white-box and runs only in the changed-code mutants check; an ECO or grade
own-check target run at another thread count lays its layout out again
first; the grade's changed-code coverage bad input reuses the base's sources;
the clock-gate model was fitted on the base's tree and serves the grade and
derivative unchanged. Not checked: hand-off views in a parent design, and
ATPG.

Kept in the tree but run by no layout and not in CI: `flow/reset_tree.tcl`,
a buffer tree of `rst_n`'s own, which the flow calls when `reset_tree_port`
in `flow/settings.tcl` names a port. Its present form, built after repair
and the feed-through step, was last run on the flow of 066395e (run 26, trial
2).

What each release closed and found is in `doc/releases.rst`, with the
release table, and each run's record is in `runs/`.

## Building and testing

The flow runs on the installed tools. The sign-off command `signoff` is the
project's sign-off and must be on the path. Synthesis, place and route, the
simulator and the equivalence checker are named in `tools/README.rst`, with
their versions and the step each runs. OpenROAD draws the pictures, KLayout
merges the GDS, and Verilator runs the testbench for sign-off. Every result
goes under `build/`, and runs repeat exactly at a fixed thread count
(`THREADS`, 8 unless given).

| Command | Result |
|---|---|
| `make ci` | the landing checks; this is the test command |
| `make signoff` | every configuration from RTL to GDS, the sign-off command on each, one after another, and the project's own checks on each (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make build/pnr/7_eco.gds`, `make eco_layout`, `make grade_layout`, `make derivative_layout` | one configuration's layout, in `build/pnr`, `build/bc1_rgb/pnr`, `build/1200/pnr` or `build/32k/pnr` |
| `make handoff`, `make eco_handoff`, `make grade_handoff`, `make derivative_handoff` | a configuration's hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, scan chains, port timing, manifest) |
| `make signoff_32k` | the derivative's sign-off and checks, after the configurations before it; with `-o signoff_1200_run -o build/32k/frozen/release_1_2.def` once its frozen start exists, the derivative alone |
| `make own_checks`, `make eco_own_checks`, `make grade_own_checks`, `make derivative_own_checks` | a configuration's own checks (`*_own_faults` runs their bad inputs) |
| `make power_breakdown` | sign-off's power by kind, unit, threshold voltage and register activity |

`make ci` runs sign-off's lock, design, bench, mutants and coverage checks
on each configuration's copy, one configuration at a time, and then, in
five lanes side by side: the changed-code coverage and mutant checks of each
patch and the derivative's capacity check; and the base's flow through
placement with its guards, the equivalence proof of the placed netlist,
`signoff run --early`, the floorplan check and the router cases. The grade's
lane also takes its flow through placement and its placed netlist's
equivalence. The derivative's flow through placement, its floorplan check,
early run and placed equivalence, and the check that its bench patches keep
release 1.2's streams, run in `make signoff` with its own checks. Each check
that the project writes also runs on a bad input from `tests/cases/` and
must fail there. The function groups run one at a time because a CI run that
had them side by side with the other lanes failed when the sign-off
command's mutant group could not start a bench script that the command had
written itself ("Text file busy", a race inside that command under load);
the same group passed on every other run. CI took 542 s (27 steps passed) from a clean clone of
f47c2a5 with an empty HOME on an otherwise idle machine.

The flow note (`doc/flow.rst`) gives the stages, settings and stamps, and
how to run the flow for another block. The folders are `rtl/`, `models/`,
`tb/` and `model/` (design, SRAM models, testbench, reference model),
`constraints/`, `flow/`, `checks/`, `eco/`, `grade/`, `derivative/`,
`signoff/`, `tools/`, `doc/`, `runs/` and `tests/cases/`.
