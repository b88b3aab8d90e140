# Kokanee-TXC

Kokanee-TXC is the compressed-block texel cache of one texture unit in our
mobile GPU. It takes pixel quads of sixteen bilinear taps from the address
unit, finds the BC1 or BC3 blocks the taps fall in, fetches missing blocks from
the L2 in order, and returns sixteen decoded RGBA8 texels a quad to the filter
unit. It is one flat level, `kokanee_txc`, on ASAP7 at 1.067 GHz (0.937 ns),
with ten SRAMs, inside an L-shaped outline.

![Routed layout](runs/layout.png)

The picture is the routed block of run 17, the signing run of release 1.1:
four slices of tag bank over data bank stand in the west leg, the two
latency-FIFO SRAMs sit under the notch that the address unit takes, and
texels leave on the south edge.

## Targets and results

Figures are from run 17, a clean clone of commit 8f76a01 beside the locked
limits, built from RTL to GDS and signed off by one `make signoff
SIGNOFF_FLAGS=--record`, followed by `make handoff` and `signoff run
--release` (`runs/signoff.csv`, record `runs/17_release_1_1.rst`). Timing,
power and IR figures rest on the SRAMs' typical-only views and the
specification's macro powers, so they are estimates.

| Target | Limit | Result (run 17) |
|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; `signoff run --release` SIGNOFF PASS, 29 checks |
| Setup, func mode | WNS >= 0 at every corner | SS +4.3 ps (reset feed-through; register paths +67.9 ps), TT +21.9 ps, FF +32.0 ps |
| Hold, func mode | WNS >= 0 at every corner | SS +29.0 ps, TT +17.7 ps, FF +8.3 ps |
| Clock uncertainty | 30 ps setup, 8 ps hold | in both modes' SDC, checked by sign-off |
| Port budgets | 328 / 375 / 469 in, 328 / 375 / 516 out | checked by sign-off; port skew 9.4 ps (at most 46.9) |
| Clock slew | <= 60 ps at TT (sign-off's limit) | 39.5 ps; skew 17.1 ps |
| Hit throughput | >= 990 quads per 1000 cycles | 1000 |
| Hit latency | <= 13 cycles | 10 on an idle block; 11 at worst for the hits that the latency rule covers under steady traffic after misses (`test=drain`) |
| Cells | about 50,000 | 49,171 synthesized at 16 decoders, 62,501 placed |
| SLVT share | <= 25% of cells | 5.0% synthesized, 6.5% routed |
| Starting utilization | 47% over the L | 46.84% at the frozen outline |
| Die area (goal) | at most 45,878.8 um2, the bounding rectangle of the frozen L | 45,878.7 um2 (262.224 x 174.960 um) |
| Static IR drop | <= 3% per rail | 0.77% VDD, 0.79% VSS |
| Power at TT on the workload | <= 83.8 mW (release 1.1 aim) | 83.96 mW (**not met**, pending); 88.2 mW in release 1.0. With the SRAMs counted once, by the specification's estimates, 53.9 mW |
| RC correlation, capacitance | 10% mean, 90% of nets within 20% | 7.9% mean error, 91.9% of nets within 20% (met) |
| RC correlation, worst sink delay | 10% mean, 90% of nets within 20% | 21.5% mean error, 52.0% within 20% (**not met**, pending) |
| Stage margins, by path group | loss per stage within its margin | met; worst use 28.1 ps of 40 (input to register, clock tree to global route) |
| Timer agreement | flow's timer within 3 ps of sign-off's after the tree | met at every stage: worst slack and feed-through equal, port ends within 1.3 ps (the feed-through 40.7 to 42.1 ps apart before the restatement) |

## Status

Kokanee-TXC is **not signed off**. The sign-off command gives SIGNOFF PASS on
run 17, but two of the specification's targets miss: the RC correlation of
worst sink delay, and the power aim of release 1.1, which is missed by
0.16 mW. Both stand in `signoff/pending`. Releases are named by their
commit in the release table (`doc/releases.rst`): release 1.0 is commit
34bea6980f94 and release 1.1 commit 8f76a01.

Closed:
- the specification, interface note, plan review table (R1 to R14, and one
  equivalent mutant) and integration notes (`doc/`), the flow note for the
  next block (`doc/flow.rst`), the release table, and the two protocol
  models with their findings;
- the full RTL at 16 decoders. It was frozen at commit 18bd4c2 and changed
  at 6923f17 for two faults that a second review found and failing bench
  cases confirmed, and at 53b01fc and 85b387e for power: three registers
  that loaded data nobody read sit behind clock gates (plan review R14). The
  outline stayed frozen at 262.224 x 174.960 um with a 104.976 x 77.760 um
  notch (run table, section RTL freeze);
- the reference model and testbench, now locked: eleven runs, 100% of lines
  and branches, all mutants of the default draw caught, and the one
  survivor of a second draw (`--seed 2`) shown to be equivalent (plan review
  E1);
- synthesis, scan (sixteen chains, checked by a shift simulation through
  every chain), clock tree, routing, ECO stage (which also routes again any
  router marker away from the notch), GDS and hand-off views with their
  manifest and port timing, with a whole sign-off that passes from a clean
  checkout (runs 04, 05, 07, 08, 12, 13 and 17);
- the flow's timer agrees with sign-off's: each corner is timed in a mode of
  its own with the port delays restated from the reference pin's arrival,
  and the feed-through reads as sign-off reads it (run 14,
  `tests/cases/port_reference`);
- the hold margin, 10.1 ps at FF, is the measured 99.9th percentile of how
  far the global route's hold reading runs ahead of sign-off's (run 16);
- the power breakdown by kind, unit, threshold voltage and register
  activity (`make power_breakdown`, runs 15 to 17);
- the project's own checks that pass on run 17: scan shift, no unknown
  control output after reset, SLVT share, stage margins by path group, timer
  agreement, and the 8-decoder build.

Open:
- Power: 83.96 mW against the aim of 83.8 mW. Three clock gates took 4.1 mW
  and the router's power steps and the tree's slew aim about 0.9 mW (runs 15
  and 16). The rest is work that the workload does every cycle, and the
  SRAMs' Liberty clock energy (28.7 mW), which sign-off counts on top of the
  specification's estimates. Gating the idle FIFO SRAMs' clocks would cut
  only that double-counted part, and was not done.
- RC correlation of worst sink delay (figures above). The router keeps the
  global route's footprint but picks the layer of each run itself and adds
  vias, so the path resistance to the worst sink differs by about 19% a net
  (run 06). Neither holding the router to its guides' layers (run 10) nor a
  layer plan by length class (run 11) brought it within reach.
- The router leaves 1,032 markers at the request pins on the notch's edges,
  as it fills the notch with an obstruction that the pins touch (run 09,
  `tests/cases/notch_pins`). Sign-off's routing, DRC and LVS checks report
  nothing there. Just south-west of the notch's corner it also left real
  faults twice (runs 16 and 17), which the ECO stage now routes again.
- The reset feed-through from `rst_n` to `miss_valid` closes with 4.3 ps. Its
  cells sit at its pins and its four stages are set by the port budgets and
  sign-off's port-buffer rule (run 12).
- Draining the FIFO path costs throughput when misses come one at a time:
  653 quads per thousand cycles with one quad in 200 missing, and 902 with
  one in 1,000, at an L2 latency of 100 cycles (`test=drain`). It follows
  from the 13-cycle limit and in-order return (plan review R11).
- `make model` runs outside CI and needs Debian's `rumur`.
- Not checked: the hand-off views in a parent design, and scan patterns for
  the new clock gates' capture behaviour (no ATPG in the flow).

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
| `make own_checks` | scan shift, reset X, SLVT share, RC correlation, stage margins, timer agreement, power target, 8 decoders |
| `make power_breakdown` | sign-off's power by kind, unit, threshold voltage and register activity, after `make signoff` |
| `make timer_agreement` | the flow's timer against sign-off's at every stage after the tree, and the hold margin's figures |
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
the router cases of the notch's pins and of port delays against a reference
pin. Each check that the project writes also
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
| `tests/cases/` | bad inputs for the project's checks, and the router cases of the notch's pins and of port delays |
