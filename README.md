# Kokanee-TXC

Kokanee-TXC is the compressed-block texel cache of one texture unit in our
mobile GPU. It takes pixel quads of sixteen bilinear taps from the address
unit, finds the BC1 or BC3 blocks the taps fall in, fetches missing blocks from
the L2 in order, and returns sixteen decoded RGBA8 texels a quad to the filter
unit. It is one flat level, `kokanee_txc`, on ASAP7 at 1.067 GHz (0.937 ns),
with its SRAMs inside an L-shaped outline.

![Routed layout of the 32 KB derivative](runs/layout_32k.png)

The picture is the 32 KB derivative's signed layout (runs 23c and 24): five
SRAM columns in the west leg, each data bank's way 0 mirrored over its way 1
and the tag column between banks 1 and 2, the FIFO SRAMs under the merge in
the east part, and the decoders in the south band.

The repository holds four configurations of the design:

- Release 1.1, the base (`kokanee_txc`): 16 KB in ten SRAMs, a 262 x 175 um L.
- Release 1.2, a functional ECO on release 1.1's routed layout that adds the
  BC1 alpha mode of a slot (`kokanee_txc_bc1_rgb`, patches in `eco/bc1_rgb/`).
- Release 1.3, the 1.2 GHz speed grade of release 1.2 at 0.833 ns, with a
  layout of its own in release 1.2's outline (`kokanee_txc_1200`, `grade/1200/`).
- Release 1.4, the 32 KB derivative of release 1.2: four banks of 256 sets of
  two ways, fourteen SRAMs and an L of its own, 311 x 207 um
  (`kokanee_txc_32k`, `derivative/32k/`).

Each later configuration is release 1.2's sources with its own patches on
top, copied under `build/` and run through the same flow scripts with
settings whose defaults are the base's. The specification is
`doc/spec.rst`, the interface `doc/interface.rst`, and the hand-off notes
`doc/integration.rst`.

## Targets and results

Timing, power and IR figures rest on the SRAMs' typical-only views and the
specification's SRAM powers, so they are estimates. Each column names its
run. Run 24, the signing run of release 1.4, rebuilt all four layouts from
RTL byte for byte and repeated every figure below.

| Target | Limit | 1.1 base (run 18) | 1.2 ECO (run 18) | 1.3 grade (run 20) | 1.4 derivative (run 24) |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 28 checks; `--release` PASS | PASS, 29; `--release` PASS | PASS, 29; `--release` PASS | PASS, 29; `--release` PASS |
| Period | 0.937 ns (grade 0.833 ns) | 0.937 | 0.937 | 0.833 | 0.937 |
| Setup WNS at SS / TT / FF | >= 0 | +4.3 / +21.9 / +32.0 ps | +4.3 / +21.9 / +32.0 | +4.5 / +22.1 / +32.1 | +4.0 / +21.7 / +31.7 |
| Hold WNS at SS / TT / FF | >= 0 | +29.0 / +17.7 / +8.3 ps | +29.0 / +17.7 / +7.5 | +28.0 / +18.3 / +8.5 | +15.2 / +10.8 / +5.7 |
| Port budgets, port skew | met, skew <= 5% of period | met, 9.4 ps | met, 9.4 ps | met, 9.0 ps | met, 12.0 ps |
| Clock slew at TT, skew | <= 60 ps | 39.5, 17.1 ps | 46.7, 18.0 ps | 37.2, 25.8 ps | 37.2, 25.0 ps |
| Hit throughput, latency | >= 990 quads a kcycle, <= 13 cycles | 1000, 10 | 1000, 10 | 1000, 10 | 1000, 10 |
| Cells synthesized / placed | about 50,000 | 49,171 / 62,501 | 49,316 / 62,591 | 49,871 / 63,291 | 49,913 / 64,928 |
| SLVT share, routed | <= 25% | 6.5% | 6.5% | 5.4% | 12.0% |
| Die area | the frozen outline | 45,878.7 um2 | the same | the same | 64,497.3 um2 |
| Static IR drop | <= 3% | 0.79% | 0.79% | 0.89% | 0.45% |
| Power at TT on the workload | 83.8 / 83.8 / 98.9 / 98.0 mW | 83.96 mW (pending) | 83.99 mW (pending) | 94.74 mW | 85.38 mW (see below) |
| RC correlation, capacitance | 10% mean, 90% within 20% | 7.9%, 91.9% | the same | 7.9%, 92.1% | 8.5%, 90.9% |
| RC correlation, worst sink delay | 10% mean, 90% within 20% | 21.5%, 52.0% (pending) | the same (pending) | 21.6%, 52.3% (pending) | 21.2%, 53.5% (pending) |
| Stage margins | each loss within its margin | met | met | met | met |
| Timer agreement | within 3 ps after the tree | met | met | met | met |

The derivative meets its power aim in sign-off's figure because a clock gate
now stands in front of each data way's SRAM. Of the 16.25 mW that the gates
took off (run 23b against 23a), 15.61 mW is the Liberty clock energy of idle
SRAMs, which sign-off counts on top of the specification's SRAM estimates;
the rest is the SRAMs' output nets (0.46 mW) and the logic (0.18 mW).

## Status

No configuration is signed off by the specification's definition yet: the
worst-sink-delay half of RC correlation misses on all four, and the power
aim on releases 1.1 and 1.2. The sign-off command passes on all four.

- Release 1.1 (commit 8f76a01) and release 1.2 (commit 43b22d8): SIGNOFF
  PASS with `--release` (runs 18, 20, 22, 24), rebuilt byte for byte in
  runs 23 and 24.
  Open: the power aim (83.96 and 83.99 mW against 83.8 mW) and the RC
  correlation of worst sink delay.
- Release 1.3 (commit 70de84e): SIGNOFF PASS with `--release` (runs 20
  and 24), rebuilt byte for byte in runs 23 and 24. Open: the RC
  correlation of worst sink delay.
- Release 1.4, the derivative (commit 6782b7c, signing run 24 on a clean
  clone): SIGNOFF PASS with its first record rows, `signoff run --release`
  PASS, and its hand-off views with the integration notes' section.
  Its layout is run 23c's, which closed run 22's stage-margin and power
  misses. Open: the RC correlation of worst sink delay.

Carried by every configuration and listed in `doc/releases.rst`: the
router's 1,032 markers at the notch's request pins, which sign-off's checks
pass; the reset feed-through from `rst_n` to `miss_valid` as the worst path
(+4.0 to +4.5 ps); drain throughput with isolated misses (plan review R11);
and `make model` outside CI. Weaknesses of the checks: the derivative's
data-bank check is white-box and runs only in the changed-code mutants check;
an ECO or grade own-check target run at another thread count lays its layout
out again first; the grade's changed-code coverage bad input reuses release
1.1's sources. Not checked: hand-off views in a parent design, and ATPG.

The open items, with their causes and figures, are the rows of
`signoff/pending`. What each release closed and found is in
`doc/releases.rst`, with the release table, and each run's record is in
`runs/`.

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

`make ci` runs, in five lanes side by side: sign-off's lock, design, bench,
mutants and coverage checks on each configuration's copy, with the
changed-code coverage and mutant checks of each patch and the derivative's
capacity check; and the base's flow through placement with its guards, the
equivalence proof of the placed netlist, `signoff run --early`, the
floorplan check and the router cases. The grade's lane also takes its flow
through placement and its placed netlist's equivalence. The derivative's flow
through placement, its floorplan check, early run and placed equivalence,
and the check that its bench patches keep release 1.2's streams, run in
`make signoff` with its own checks. Each check that the project writes also
runs on a bad input from `tests/cases/` and must fail there. CI took 896 s
(25 steps) from a clean clone of 138ea85 with an empty HOME (932 s at
991988b; 1,103 s at 733fcea and 1,078 s at e1f0970, with other runs on the
machine).

The flow note (`doc/flow.rst`) gives the stages, settings and stamps, and
how to run the flow for another block. The folders are `rtl/`, `models/`,
`tb/` and `model/` (design, SRAM models, testbench, reference model),
`constraints/`, `flow/`, `checks/`, `eco/`, `grade/`, `derivative/`,
`signoff/`, `tools/`, `doc/`, `runs/` and `tests/cases/`.
