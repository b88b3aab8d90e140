18 Release 1.2
===============

Release 1.2 adds the BC1 alpha mode of a slot (Kokanee-TXC interface, BC1
alpha mode) as a functional ECO on release 1.1's routed layout. Its commit
is 43b22d8. Release 1.1's sources and flow are unchanged in it, and its
base layout is rebuilt from them byte for byte, so the run signs both
configurations: ``kokanee_txc`` (release 1.1, the base) and
``kokanee_txc_bc1_rgb`` (release 1.2, the ECO).

A clean clone of commit 4cc8dae beside the locked limits ran ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads. The base's part passed. Before the
ECO's sign-off began, the same ECO layout in the development build showed a
block clock skew of 51.8 ps against the base's 17.1 ps: the router's
in-place update had moved 11 of the 19 new flops to other leaves of the
same clock, and one of those leaves reached its flop 40 ps before the rest
of the block. The ECO's sign-off in the clone was stopped, the ECO stage was
changed to put each new flop back on the leaf that the ECO netlist gives it
(commit 43b22d8, ``flow/eco_functional.tcl`` alone), the clone was brought
to that commit, and the ECO's part ran again with ``make -o
signoff_base_run signoff_bc1_rgb SIGNOFF_FLAGS=--record``. Nothing that the
base reads changed between the two commits. The base's routed DEF equals
run 17's to the byte, and its sign-off figures equal run 17's. Then ``make handoff`` and ``make eco_handoff``
wrote both blocks' views, and ``signoff run --release`` judged each
configuration.

::

    kokanee_txc (release 1.1, base)
    PASS  slack        36 of 36 items passed
    PASS  clocks       skew 17.1 ps, port skew 9.4 ps, slew 39.5 ps at TT
    PASS  power        83.959 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS kokanee_txc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    kokanee_txc_bc1_rgb (release 1.2, ECO)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       5 of 5 items passed
            note: placement: frozen.except allows 2 changes
    PASS  slack        36 of 36 items passed
    PASS  clocks       skew 18.0 ps, port skew 9.4 ps, slew 46.7 ps at TT
    PASS  power        83.994 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed
    PASS  goals        quads 1000, latency 10, die area 45879, cells added 92
                       (at most 625), nets rerouted 251 (at most 3300),
                       cells moved 0, cells resized 0
    SIGNOFF PASS kokanee_txc_bc1_rgb: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

The ECO's first signing run wrote its own row of the sign-off record, so its
record check had nothing to compare this time. ``signoff run --release``
then judged the release bars on the same layouts, with every recorded figure
compared with ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    PASS  frozen       5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc_bc1_rgb: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

What changed
------------

- Specification and interface: bit 3 of operation 0 is the slot's BC1 alpha
  mode, an interface change (commit 53a3841, plan review R15).
- Bench and model (``eco/bc1_rgb/tb.patch``, ``model.patch``,
  ``design.patch``, commit fce7692, before the RTL patch): the stimulus
  clears bit 3 of its random set-format packets, so the eleven runs keep
  release 1.1's logs line for line, and a twelfth run, ``test=bc1_mode``,
  covers every slot in both modes, a mode change with quads in flight on both
  sides, upper-bits packets with bit 3 set, BC3, reset, invalidate and two
  slots of different modes on one line. On release 1.1's RTL it fails on
  every mode-1 code-3 texel (621 of 621) and on nothing else.
- RTL (``eco/bc1_rgb/rtl.patch``, commit ccfd52a): 19 flops (the slot
  table's eight mode bits, one bit each in the pass, tag control's spare and
  stage, the FIFO pair and head registers, head control's pass and the
  crossbar stage), each on its format sibling's clock gate and enable, and
  one term in stage 1 of the decoder. The FIFO word uses bit 162 for the
  mode, and the slot's valid flag moves from bit 162 to the spare bit 163.
  No port, SRAM, stage or latency changes. Synthesis gives 49,316 cells,
  145 more than release 1.1, 128 of them from restructured decoder logic.
- Constraints: none.
- Flow: the ECO stage and its make rules (``eco/eco.mk``,
  ``flow/eco_netlist.py``, ``flow/eco_functional.tcl``,
  ``tools/eco_hooks.tcl``), described in the flow note, section Functional
  ECO on a released layout. Release 1.1's flow scripts are unchanged.
- Checks: every own check runs on the ECO too, and two checks hold the RTL
  patch's own lines to coverage and to every mutant caught (plan review R18).

The ECO
-------

The ECO netlist flagged 155 changed endpoints (19 new registers, 145 whose
cones reach one, 136 whose cones differ in structure and in value; 5,664
more cones of another structure gave the base's values and kept the base's
logic). It adds 275 cells and sweeps 151, and the equivalence check proved
it equal to the patched RTL before the layout took it. The router's update
then reused base gates for most of the new cones and took the tie cells of
the FIFO SRAMs' spare bit away, and the stage stitched the 19 new flops into
chains 11 to 14 beside neighbours 0.3 to 1.9 um away, gave each scan link a
delay cell, and put one delay cell before the write data of FIFO SRAM 1,
whose new path held hold at FF by 5.6 ps after the first route. The stage
took 144 s.

==========================  ===============================================
Frozen figure               Run 18
==========================  ===============================================
Cells added                 92, 0.15 % of 62,501: 19 flops, 38
                            scan-link delay cells, one hold delay cell,
                            two hold buffers and 32 gates and buffers of
                            new logic and repair
Cells removed               2, the FIFO SRAMs' spare-bit tie cells, listed
                            under ``frozen.except`` with their reason
Cells resized, moved        0, 0
Nets rerouted               251 of 65,881 (0.38 %)
Placement, pins, pin
order, outline              unchanged (sign-off's frozen check)
==========================  ===============================================

Targets
-------

Both columns come from this run. Timing, power and IR figures rest on the
SRAMs' typical-only views and the specification's macro powers, so they are
estimates.

=====================================  =====================  =======================  =======================
Target                                 Limit                  Base (release 1.1)       ECO (release 1.2)
=====================================  =====================  =======================  =======================
Sign-off command                       SIGNOFF PASS           PASS, 28 checks          PASS, 29 checks
Setup WNS, func, SS / TT / FF          >= 0                   +4.3 / +21.9 / +32.0 ps  +4.3 / +21.9 / +32.0 ps
Hold WNS, func, SS / TT / FF           >= 0                   +29.0 / +17.7 / +8.3 ps  +29.0 / +17.7 / +7.5 ps
Setup and hold, shift                  >= 0                   +3,787.9 / +8.3 ps       +3,787.9 / +7.5 ps
Port budgets, port skew                SDC, 46.9 ps           met, 9.4 ps              met, 9.4 ps
Clock uncertainty                      30 / 8 ps              in both SDCs             in both SDCs
Clock slew at TT                       <= 60 ps               39.5 ps, skew 17.1 ps    46.7 ps, skew 18.0 ps
SLVT share                             <= 25%                 5.0% synth, 6.5% routed  4.3% synth, 6.5% routed
Static IR drop                         <= 3% per rail         0.77% VDD, 0.79% VSS     0.77% VDD, 0.79% VSS
Hit throughput                         >= 990 per 1000        1000                     1000
Hit latency                            <= 13 cycles           10                       10
Die area                               <= 45,878.8 um2        45,878.7 um2             45,878.7 um2
Cells                                  about 50,000           49,171 / 62,501 placed   49,316 / 62,591 placed
Power at TT on the workload            <= 83.8 mW             83.96 mW, not met        83.99 mW, not met
RC correlation, capacitance            10% / 90%              7.9% / 91.9%             7.9% / 91.9%
RC correlation, worst sink delay       10% / 90%              21.5% / 52.0%, not met   21.5% / 52.0%, not met
Stage margins by path group            within each margin     met                      met, ECO 0.1 of 10 ps  
Timer agreement                        within 3 ps            met                      met, ECO stage 0.8 ps
Frozen placement, pins and outline     unchanged              n/a                      unchanged
=====================================  =====================  =======================  =======================

The ECO's two weakest figures come from one new flop,
``u_head_ctrl.pass_info[122]``. The update placed it beside its data, away
from the clock leaf of its clock gate (``clknet_leaf_47_clk``), to which the
stage returned it. The long branch gives it the block's worst clock slew,
46.7 ps, and the extra load on the leaf delays the leaf's other flops. One of
them captures the scan link from ``u_back_end.g_stage[0].active_q[4]`` into
``u_head_ctrl.pass_info[66]``, a path of the base whose capture clock now
arrives 3.5 ps later at FF. It held hold by 11.7 ps in the base and is now
the block's worst hold end, +7.5 ps against the base's +8.3 ps. Placing each
new flop next to its leaf before routing would have avoided both. The stage
does not do so.

Before and after
----------------

Release 1.1 is the base of this run, whose figures equal run 17's.

====================================  ==================  ==================
Figure                                Release 1.1         Release 1.2
====================================  ==================  ==================
Setup WNS at SS, whole block (ps)     +4.3                +4.3
  register to register                +67.9               +68.7
  input to register                   +98.0               +98.9
  register to output                  +100.3              +99.2
  input to output                     +4.3                +4.3
Setup WNS at TT / FF (ps)             +21.9 / +32.0       +21.9 / +32.0
Hold WNS at SS / TT / FF (ps)         +29.0 / +17.7 /     +29.0 / +17.7 /
                                      +8.3                +7.5
Clock skew, slew at TT (ps)           17.1, 39.5          18.0, 46.7
Clock latency SS / FF (ps)            223.4 / 139.6       223.5 / 139.6
Power (mW)                            83.959              83.994
  flops (at their clock pins)         13.763 (7.465)      13.780 (7.482)
  clock tree and gates                5.021               5.036
  combinational and repair            12.710              12.713
  SRAMs, Liberty and estimates        52.465              52.465
Cells synthesized / placed            49,171 / 62,501     49,316 / 62,591
Flops                                 13,062              13,081
Cell area (um2)                       8,977.1             8,989.0
SLVT share, synthesized / routed      5.0% / 6.5%         4.3% / 6.5%
Wire length (um)                      500,158             501,016
Vias                                  640,142             641,170
Global route overflow (tracks)        2                   none added
====================================  ==================  ==================

The ECO's global route is the base's, updated in place for the changed nets,
which added no overflow.

The change's own power, on the unchanged workload stream, where every slot
stays in mode 0, is 0.035 mW. By unit: the merge 0.013 mW (its eight slot
mode bits and the pass bit), the clock tree 0.015 mW (switching on the
longer leaf wires to the new flops), and 0.001 to 0.002 mW in each of the
other changed units and in the 66 new gates and delay cells. The power aim of
83.8 mW is missed by 0.19 mW, against 0.16 mW in release 1.1
(``runs/18_power_breakdown.txt`` holds the ECO's whole breakdown).

Own checks
----------

Release 1.1's own checks on the base repeat run 17's figures. The ECO's, on
the patched copy and its database::

    PASS scan_shift: 8_bc1_rgb: 16 chains, 13081 flops, 13200 bits compared
    PASS reset_x: rtl: no unknown control output in 383 cycles, 24 beats, 102 misses; synth: no unknown control output in 383 cycles, 24 beats, 102 misses
    PASS slvt_share: synth: 2098 SLVT of 49316 cells, 4.3 % (limit 25 %), LVT 6093, RVT 41125; 8_bc1_rgb: 4087 SLVT of 62591 cells, 6.5 % (limit 25 %), LVT 6574, RVT 51930
    FAIL rc_correlation: 8_bc1_rgb: capacitance 7.9 % mean error (bias +2.9 %), 91.9 % of nets within 20 %; worst sink delay 21.5 % mean error (bias -9.9 %), 52.0 % of nets within 20 % (pending)
    PASS stage_margins: losses: worst reg2out detailed_route to eco lost 0.1 ps of 10, 9.9 ps to spare
    PASS timer_agreement: agreement: worst slack, feed-through and port ends within 3.0 ps at every stage
    FAIL power_target: target: 83.99 mW at TT on the workload, over 83.8 mW, SRAMs 52.5 mW of it (pending)
    PASS decoders8: elaboration: elaborated with eight decoders; bench: 500 quads per thousand cycles, hit latency 11 cycles (+decoders=8)
    PASS changed_coverage: report: all reached, 10 changed code lines in 6 files, 5 line and 4 branch points on them, 3 assignments or connections without a point
    PASS changed_mutants: mutants: all 30 mutants of the changed lines caught by the 12 runs each

The two misses stand in ``signoff/pending`` under
``kokanee_txc_bc1_rgb.rc_correlation`` and
``kokanee_txc_bc1_rgb.power_target``. Each check's bad input was run in the
ECO's context with ``make eco_own_faults`` after the run, and each failed as
it must: scan shift (a broken chain of the ECO's database), reset X, the
8-decoder build, the stage margins with an ECO row over its margin,
changed-code coverage (an unreached line, and no report) and changed-code
mutants (survivors, and a line it cannot read). The checks whose bad input
does not depend on the design (SLVT share, RC correlation, timer agreement,
power target) keep the base's cases.

Stage margins and timer agreement
---------------------------------

The ECO is a stage of its own, after the base's detailed route, and carries
the detailed route's margin of 10 ps:

::

    WNS (ps)                                 reg2reg   in2reg  reg2out   in2out      all
    detailed_route                              65.9     95.6     95.2      4.1      4.1
    eco                                         66.8     95.7     95.1      4.1      4.1
    signoff                                     68.7     98.9     99.2      4.3      4.3
    Lost (ps)                        margin  reg2reg   in2reg  reg2out   in2out      all
    detailed_route -> eco                10    -0.9     -0.1      0.1      0.0      0.0
    eco -> signoff                       10    -1.9     -3.2     -4.1     -0.2     -0.2
    PASS stage_margins: worst reg2out detailed_route to eco lost 0.1 ps of 10, 9.9 ps to spare

    stage          check   ports                worst        miss_valid           port ends off         register ends off
    eco            ss_max  restated      4.1 /    4.1      4.1 /    4.1      -0.8   -0.5    0.1       -19.8   -0.0    0.7
    eco            ff_min  restated      8.5 /    8.4     16.9 /   16.9      -0.3   -0.3    0.0       -13.2    0.0    4.4
    PASS timer_agreement: worst slack, feed-through and port ends within 3.0 ps at every stage

The stages before the ECO are the base's and repeat run 17's tables.

Hand-off
--------

``make eco_handoff`` wrote the ECO'd block's views and their manifest into
``build/bc1_rgb/handoff``. The mean clock arrival at the registers is
223.5 ps at SS and 139.6 ps at FF (223.4 and 139.6 ps in release 1.1), and
every figure of the port timing table lies within 0.6 ps of release 1.1's.
The manifest names commit 43b22d8, with ``runs/signoff.csv`` changed in the
work tree by the run itself::

    view               file                         bytes  sha256
    netlist            kokanee_txc.v             12205012  0d4fb16a78fcc92f...
    abstract           kokanee_txc.lef             191854  3059224ae3cdfaaa...
    timing ss          kokanee_txc_ss.lib         3223234  df4accdc8efe7073...
    timing ff          kokanee_txc_ff.lib         3258292  e4735afa7ccc83b6...
    parasitics ss      kokanee_txc_ss.spef       82110132  d382fba1b9a180db...
    layout             kokanee_txc.gds           99731654  87f1f0badb4a972a...
    scan chains        kokanee_txc_chains.txt      607305  8177953b7362780e...

The abstract is release 1.1's to the byte, since pins, outline and
obstructions are frozen.

What failed or went unchecked
-----------------------------

- Before the signing run, the ECO's scan links out of new flops met hold at
  FF by 1.9 ps, and repairing hold to the flow's margin over the whole block
  added 2,025 cells and moved nine start cells. Delay cells on the new
  links and on new paths under the margin replaced both.
- The delay cells' nets first carried their cells' names, which stopped
  sign-off's netlist reader (structure and crossings). They are named apart.
- The ECO's own pending rows were first keyed ``NAME:CHECK``, which sign-off
  refuses for a check that is not its own. They are keyed
  ``kokanee_txc_bc1_rgb.NAME``.
- The changed-code coverage check first failed on the continuous assignments
  and port connections of the patch, which hold no line point of the
  simulator. They are left to the changed-code mutants, which stick each of
  them at 0 and at 1.
- The ECO's sign-off in this run was stopped once, for the clock-leaf fault
  described above, and run again on the fixed commit.
- After the run, commit a45cb2b merged two pairs of repeated procedures in
  the ECO stage (start-cell status, delay-cell insertion). The stage rerun
  on it in the development build wrote a DEF and chain file byte-identical
  to this run's; sign-off was not run again on it.
- Not checked: the ECO'd block's views in a parent design; scan patterns
  (no ATPG in the flow); placement of new flops by their clock leaf, which
  the stage does not do.

Open
----

- Power 83.99 mW (ECO) and 83.96 mW (base) against 83.8 mW, and the
  worst-sink-delay half of the RC correlation on both, in
  ``signoff/pending``.
- The new flop ``u_head_ctrl.pass_info[122]`` far from its clock leaf:
  clock slew 46.7 ps, and the block's worst hold at FF down to +7.5 ps.
- The router's 1,032 markers at the notch's pins.
