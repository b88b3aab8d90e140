# Kokanee-TXC

Kokanee-TXC is the compressed-block texel cache of one texture unit in our
mobile GPU. It takes pixel quads of sixteen bilinear taps from the address
unit, finds the BC1 or BC3 blocks the taps fall in, fetches missing blocks from
the L2 in order, and returns sixteen decoded RGBA8 texels a quad to the filter
unit. It is one flat level, `kokanee_txc`, on ASAP7 at 1.067 GHz (0.937 ns),
with its SRAMs inside an L-shaped outline.

![Routed layout of the 32 KB derivative](runs/layout_32k.png)

The picture is the 32 KB derivative's signed layout (run 30): five SRAM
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
fill buffer in all four (run 25). Release 1.6 laid all four out again with a
flow that keeps the stage margins after placement, and its own-check summary
excuses only the misses that a pending row states (run 28). Release 1.7 lays
them out again with the port delays restated from sign-off's own reference
pin and the derivative's long wires buffered after the global route
(run 30). Each
later configuration is the ECO'd sources with its own patches on top,
copied under `build/` and run through the same flow scripts with settings
whose defaults are the base's. The specification is `doc/spec.rst`, the
interface `doc/interface.rst`, and the hand-off notes `doc/integration.rst`.

## Targets and results

Timing, power and IR figures rest on the SRAMs' typical-only views and the
specification's SRAM powers, so they are estimates. Every figure below is
from run 30, the signing run of release 1.7: a clean clone of e9076e4 beside
the locked limits, given the pending rows of d8776e4 before its summaries
ran; the release commit the commit that adds this record adds to it documents, the record rows that
the run wrote and the pictures of its layouts.

| Target | Limit | Base | ECO | 1.2 GHz grade | 32 KB derivative |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 28 checks; `--release` not run | PASS, 29; `--release` not run | PASS, 29; `--release` not run | PASS, 29; `--release` not run |
| Period | 0.937 ns (grade 0.833 ns) | 0.937 | 0.937 | 0.833 | 0.937 |
| Setup WNS at SS / TT / FF | >= 0 | +4.2 / +21.8 / +31.8 ps | +4.2 / +21.8 / +31.8 | +3.0 / +21.0 / +31.2 | +4.0 / +21.7 / +31.8 |
| Hold WNS at SS / TT / FF | >= 0 | +27.4 / +15.9 / +6.3 ps | +17.6 / +9.5 / +3.0 | +21.2 / +16.4 / +5.6 | +13.0 / +9.8 / +4.7 |
| Port budgets, port skew | met, skew <= 5% of period | met, 13.1 ps | met, 13.1 ps | met, 10.0 ps | met, 9.5 ps |
| Clock slew at TT, skew | <= 60 ps | 38.6, 23.4 ps | 38.6, 30.4 ps | 40.9, 17.3 ps | 35.7, 23.0 ps |
| Hit throughput, latency | >= 990 quads a kcycle, <= 13 cycles | 1000, 10 | 1000, 10 | 1000, 10 | 1000, 10 |
| Cells synthesized / placed | about 50,000 | 49,264 / 59,240 | 49,274 / 59,363 | 49,934 / 60,363 | 49,874 / 64,610 |
| SLVT share, routed | <= 25% | 8.3% | 8.3% | 9.1% | 13.1% |
| Die area | the frozen outline | 45,878.7 um2 | the same | the same | 64,497.3 um2 |
| Static IR drop | <= 3% | 0.79% | 0.79% | 0.89% | 0.41% |
| Power at TT on the workload | 83.8 / 83.8 / 98.9 / 98.0 mW | 83.44 mW | 83.49 mW | 93.94 mW | 84.92 mW |
| RC correlation, capacitance | 10% mean, 90% within 20% | 7.9%, 92.0% | 7.9%, 92.0% | 7.7%, 92.7% | 8.5%, 90.7% |
| RC correlation, worst sink delay | 10% mean, 90% within 20% | 21.2%, 53.2% (pending) | 21.2%, 53.2% (pending) | 21.1%, 53.0% (pending) | 21.2%, 53.6% (pending) |
| Stage margins, from synthesis | each loss within its margin | reg2out synthesis to placement 88.4 ps of 80 (pending); met from placement on | the same | met | reg2out synthesis to placement 87.5 ps of 80 (pending); met from placement on |
| Timer agreement | within 3 ps after the tree | met | met | met | met |

The derivative meets its power aim in sign-off's figure because a clock gate
stands in front of each data way's SRAM (run 23). Sign-off counts the
SRAMs' Liberty clock energy on top of the specification's SRAM estimates.

## Status

No configuration is signed off by the specification's definition: the
worst-sink-delay half of RC correlation misses on all four, and the
register-to-output stage margin from synthesis to placement on the base, the
ECO and the derivative. The sign-off command passes on all four. Every miss
stands in `signoff/pending` with each figure that it excuses and its cause.

- Closed in release 1.7: the timer agreement holds within 3 ps at every
  stage after the tree on all four configurations. The flow restates its port
  delays from the register that sign-off's timer picks as the reference pin
  at each corner, on the router's own layout and parasitics
  (`flow/reference_pins.tcl`). In release 1.6 the router had picked another
  register near the mean clock arrival, whose early and late arrivals lay
  4 ps from sign-off's pick, and the derivative's port ends read 4.4 ps off
  at the tree (traced in run 29). The derivative's wires over 100 um are
  buffered after the global route, not at placement: sign-off's extraction
  puts a long straight run's coupling capacitance on its far node, so that
  it reads such a run slower than the router's extraction does, and
  buffered there they leave placement as its repair timed it. The
  derivative's register-to-output loss from synthesis is 87.5 ps again
  (91.3 ps in release 1.6). Every stage loss from placement on stays within
  its margin on all four, and the power aim is met on the base and the ECO
  (run 30).
- Stage margins. Register to output loses 88.4 ps (base, ECO; release 1.5
  listed 88.3 ps) and 87.5 ps (derivative) of synthesis's 80 ps on the way
  to placement: synthesis's estimate does not see how far the output
  registers stand from the ports, and placement's setup repair gives slack
  beyond its own margin back for power. Without those power steps the base's
  group loses 69.4 ps, but the base's power rises to 84.50 mW against its
  aim of 83.8 mW (run 29).
- RC correlation of worst sink delay: the router picks each run's layer and
  adds vias that the global route's estimate does not see (runs 06, 10, 11).

Carried by every configuration and listed in `doc/releases.rst`: the
router's markers at the notch's request pins, which sign-off's checks pass;
the reset feed-through from `rst_n` to `miss_valid` as the worst path
(+3.0 to +4.2 ps); the ECO's hold at FF of +3.0 ps; the grade's input group,
which loses 24.5 ps of the global route's 25 to the detailed route; drain
throughput with isolated misses (plan review R11); and `make model` outside
CI. Each read of the constraints after the tree runs sign-off's timer twice,
about a minute side by side. Weaknesses of the checks: the derivative's data-bank check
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
