# Kokanee-TXC

Kokanee-TXC is the compressed-block texel cache of one texture unit in our
mobile GPU. It takes pixel quads of sixteen bilinear taps from the address
unit, finds the BC1 or BC3 blocks the taps fall in, fetches missing blocks from
the L2 in order, and returns sixteen decoded RGBA8 texels a quad to the filter
unit. It is one flat level, `kokanee_txc`, on ASAP7 at 1.067 GHz (0.937 ns),
with its SRAMs inside an L-shaped outline.

![Routed layout of the 32 KB derivative](runs/layout_32k.png)

The picture is the 32 KB derivative's signed layout (run 25): five SRAM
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

They were first released as releases 1.1 to 1.4. Release 1.5 mends the
fill buffer in all four and lays each out again from RTL (run 25). Each
later configuration is the ECO'd sources with its own patches on top,
copied under `build/` and run through the same flow scripts with settings
whose defaults are the base's. The specification is `doc/spec.rst`, the
interface `doc/interface.rst`, and the hand-off notes `doc/integration.rst`.

## Targets and results

Timing, power and IR figures rest on the SRAMs' typical-only views and the
specification's SRAM powers, so they are estimates. Every figure below is
from run 25, the signing run of release 1.5 (a clean clone of b1a60d9; the
release commit 1e9e35c adds to it only pending rows and the run's record
rows).

| Target | Limit | Base | ECO | 1.2 GHz grade | 32 KB derivative |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 28 checks; `--release` PASS, 29 | PASS, 29; `--release` PASS, 30 | PASS, 29; `--release` PASS, 30 | PASS, 29; `--release` PASS, 30 |
| Period | 0.937 ns (grade 0.833 ns) | 0.937 | 0.937 | 0.833 | 0.937 |
| Setup WNS at SS / TT / FF | >= 0 | +3.9 / +21.6 / +31.6 ps | +3.9 / +21.6 / +31.6 | +4.2 / +21.8 / +31.8 | +4.4 / +21.9 / +31.9 |
| Hold WNS at SS / TT / FF | >= 0 | +23.8 / +12.7 / +6.4 ps | +23.8 / +12.7 / +6.4 | +11.2 / +10.7 / +2.2 | +24.3 / +14.4 / +3.6 |
| Port budgets, port skew | met, skew <= 5% of period | met, 7.5 ps | met, 12.5 ps | met, 7.5 ps | met, 8.6 ps |
| Clock slew at TT, skew | <= 60 ps | 33.0, 18.9 ps | 54.9, 28.5 ps | 40.9, 20.0 ps | 34.5, 25.5 ps |
| Hit throughput, latency | >= 990 quads a kcycle, <= 13 cycles | 1000, 10 | 1000, 10 | 1000, 10 | 1000, 10 |
| Cells synthesized / placed | about 50,000 | 49,264 / 60,526 | 49,274 / 60,667 | 49,934 / 61,545 | 49,874 / 64,200 |
| SLVT share, routed | <= 25% | 6.4% | 6.4% | 6.9% | 9.5% |
| Die area | the frozen outline | 45,878.7 um2 | the same | the same | 64,497.3 um2 |
| Static IR drop | <= 3% | 0.79% | 0.79% | 0.89% | 0.44% |
| Power at TT on the workload | 83.8 / 83.8 / 98.9 / 98.0 mW | 84.18 mW (pending) | 84.23 mW (pending) | 94.50 mW | 84.70 mW |
| RC correlation, capacitance | 10% mean, 90% within 20% | 8.1%, 91.6% | the same | 8.2%, 91.5% | 8.4%, 91.0% |
| RC correlation, worst sink delay | 10% mean, 90% within 20% | 21.2%, 53.6% (pending) | the same (pending) | 21.5%, 52.9% (pending) | 21.5%, 52.8% (pending) |
| Stage margins, from synthesis | each loss within its margin | reg2out 88.3 ps lost of 80 (pending) | the same (pending) | in2reg 25.9 ps lost of 25 (pending) | in2reg 60.8 ps lost of 50, reg2out 87.8 of 80 (pending) |
| Timer agreement | within 3 ps after the tree | met | met | met | met |

The derivative meets its power aim in sign-off's figure because a clock gate
stands in front of each data way's SRAM (run 23). Sign-off counts the
SRAMs' Liberty clock energy on top of the specification's SRAM estimates.

## Status

No configuration is signed off by the specification's definition: the
worst-sink-delay half of RC correlation and the stage margins miss on all
four, and the power aim on the base and the ECO. The sign-off command
passes on all four. Every miss stands in `signoff/pending` with the figure
that it excuses and its cause.

- Closed in release 1.5: the fill buffer takes a fill only as the answer to
  a miss that `miss_valid` has shown, on all four configurations, with the
  locked bench's new runs passing and the mend's ten mutants caught; the RC
  correlation check judges capacitance on its own (met on all four) and a
  pending row excuses only the figure it states; the stage-margin check
  starts at synthesis, by path group.
- Stage margins. The register-to-output group loses 88.3 ps (base, ECO) and
  87.8 ps (derivative) of synthesis's 80 ps margin on the way to placement:
  synthesis's estimate does not see how far the output registers stand from
  the ports, and placement gives slack beyond its own margin back for power.
  The grade's input group loses 25.9 ps of 25 from the global route to the
  detailed route on `rst_n`'s rebuffered chains, and the derivative's 60.8 ps
  of 50 from placement to the tree at a clock gate's enable, which the tree
  clocks 129 ps ahead of the port budgets' reference. A planned buffer tree
  for `rst_n` is not built.
- Power aim of the base and the ECO: 84.18 and 84.23 mW against 83.8 mW.
- RC correlation of worst sink delay: the router picks each run's layer and
  adds vias that the global route's estimate does not see (runs 06, 10, 11).

Carried by every configuration and listed in `doc/releases.rst`: the
router's markers at the notch's request pins, which sign-off's checks pass;
the reset feed-through from `rst_n` to `miss_valid` as the worst path
(+3.9 to +4.4 ps); the grade's hold at FF of +2.2 ps and the ECO's clock
slew of 54.9 ps; drain throughput with isolated misses (plan review R11);
and `make model` outside CI. Weaknesses of the checks: the derivative's
data-bank check is white-box and runs only in the changed-code mutants
check; an ECO or grade own-check target run at another thread count lays its
layout out again first; the grade's changed-code coverage bad input reuses
the base's sources. Not checked: hand-off views in a parent design, and
ATPG.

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
the same group passed on every other run. CI took 474 s (27 steps passed) from a clean clone of
29c9b4d with an empty HOME on an otherwise idle machine.

The flow note (`doc/flow.rst`) gives the stages, settings and stamps, and
how to run the flow for another block. The folders are `rtl/`, `models/`,
`tb/` and `model/` (design, SRAM models, testbench, reference model),
`constraints/`, `flow/`, `checks/`, `eco/`, `grade/`, `derivative/`,
`signoff/`, `tools/`, `doc/`, `runs/` and `tests/cases/`.
