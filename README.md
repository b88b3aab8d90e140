# Kokanee-TXC

Kokanee-TXC is the compressed-block texel cache of one texture unit in our
mobile GPU. It takes pixel quads of sixteen bilinear taps from the address
unit, finds the BC1 or BC3 blocks the taps fall in, fetches missing blocks from
the L2 in order, and returns sixteen decoded RGBA8 texels a quad to the filter
unit. It is one flat level, `kokanee_txc`, on ASAP7 at 1.067 GHz (0.937 ns),
with ten SRAMs, inside an L-shaped outline.

![Placed layout](runs/layout.png)

The picture is the placed design of run 02: four slices of tag bank over data
bank in the west leg, the two latency-FIFO SRAMs under the notch, texels
leaving on the south edge.

## Targets and results

Figures are from the runs named, at the commits given in the run table
(`runs/runs.rst`). Timing figures rest on the SRAMs' typical-only views and
are estimates until sign-off extracts the routed layout.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C | WNS >= 0 | -8.6 ps placed (one endpoint, `rst_n` to `miss_valid`) | 02 |
| Hold at SS and FF | >= 0 | not timed yet | |
| Hit throughput | >= 990 quads per 1000 cycles | 1000 | bench `test=workload` |
| Hit latency | <= 13 cycles | 10 | bench `test=latency` |
| Cells | about 50,000 | 49,039 at 16 decoders (43,440 at 8) | 01 |
| SLVT share | <= 25% of cells | 6.1% synthesized, 4.5% placed | 01, 02 |
| Starting utilization | 47% over the L | 47.05% at the floorplan | 02 |
| Static IR drop | <= 3% per rail | not signed off yet | |
| RC correlation | 10% mean, 90% of nets within 20% | not measured yet | |
| Stage margins | loss per stage within its margin | not measured yet | |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage pass; layout not routed yet | |

## Status

Closed: the specification, interface note and plan review table (`doc/`), the
protocol models (`make model`), the full RTL at 16 decoders, the reference
model and self-checking testbench (sign-off's lock, design, bench and coverage
groups pass), synthesis and its equivalence proof, the technology set-up, the
constraints by mode, and the flow through placement on the designed floorplan
with scan stitched into sixteen chains, within 5% of the period at SS.

Open: clock tree, routing, GDS, hand-off views and the whole sign-off run; the
RC-correlation and stage-margin figures; the reset feed-through from `rst_n`
to `miss_valid`, which has 63 ps of budget and missed by 8.6 ps at placement
(run 02). The design is not signed off.

## Building

The flow runs on the installed tools. The sign-off command `signoff` is the
project's sign-off and must be on the path. Synthesis, place and route, the
simulator and the equivalence checker are named in `tools/README.rst`, with
their versions and the step each runs. OpenROAD draws the pictures, and
Verilator runs the testbench for sign-off.

| Command | Result |
|---|---|
| `make ci` | the landing checks below; this is the test command |
| `make synth` | netlist in `build/synth/` |
| `make place` | floorplan, power grid, scan, placement in `build/pnr/` |
| `make equivalence`, `make equivalence_placed` | equivalence of the synthesized and placed netlists with the RTL |
| `make floorplan_check` | the placed design against the floorplan and scan targets |
| `make model` | the two protocol models (needs Debian's `rumur`; outside CI) |
| `make runs/layout.png` | the picture above (needs ImageMagick) |

`make ci` runs sign-off's lock, design, bench and mutants checks, the flow
through placement (it stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), the equivalence
proof of the placed netlist, `signoff run --early` on the placed DEF, and the
floorplan check. Each check that the project writes also runs on a bad input
and must fail there. Every result goes under `build/`, which a clean checkout
creates.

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
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | everything that names the four tools |
| `doc/` | specification, interface note, plan review |
| `runs/` | run table and records |
| `tests/cases/` | bad inputs for the project's checks |
