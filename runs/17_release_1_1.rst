17 Release 1.1
===============

Release 1.1 is commit 8f76a01. A clean clone of it beside the locked limits
was built from RTL to GDS at 8 threads by one ``make signoff
SIGNOFF_FLAGS=--record``, then ``make handoff`` and ``signoff run
--release``. Sign-off's lock check passed: the limits, testbench and
reference model are the locked files, unchanged.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       skew 17.1 ps, port skew 9.4 ps, slew 39.5 ps at TT
    PASS  ir           drop/VDD 0.768 %, drop/VSS 0.79343 % (at most 3)
    PASS  power        83.959 mW on the run test=workload, mode func, corner TT
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        quads 1000, latency 10, die_area_um2 45879
    SIGNOFF PASS kokanee_txc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``signoff run --release``, on the same layout after ``make handoff``, judged
the release bars, with the record check comparing every recorded figure
with ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The release bars judge the sign-off command's own checks. Two of the
project's own checks fail and stand in ``signoff/pending``: the power
target (83.96 mW against 83.8 mW) and the worst-sink-delay half of the RC
correlation, so release 1.1, like 1.0, is not signed off.

What changed since release 1.0
------------------------------

- RTL: clock gates on the fill port's data register and on the spare
  registers of the input buffer and the tag stage, each loaded only when its
  value will be read (plan review R14, runs 15 and 16). Equivalence, every
  bench run, coverage and the mutant draw pass on it.
- Constraints: none. The SDC, its budgets, uncertainties and derates are
  those of release 1.0.
- Flow: each corner is timed in a mode of its own with the port delays
  restated from the reference pin's arrival (run 14); the router's power
  steps (run 16); a clock-tree slew aim of 60 ps at SS; a measured hold
  margin of 10.1 ps (run 16); the ECO stage routes again the nets of any
  router marker away from the notch. In this run it rerouted two nets of an
  M6 short at (155.9, 93.8) um, and the route closed on the 1,032 notch
  markers alone.
- Checks: stage margins by path group, timer agreement and the power target
  joined the own checks; the power breakdown and the port reference case
  are new.

Targets
-------

=====================================  =====================  ===========================================
Target                                 Limit                  Run 17
=====================================  =====================  ===========================================
Setup WNS, func, SS / TT / FF          >= 0                   +4.3 / +21.9 / +32.0 ps (feed-through at SS;
                                                              register paths +67.9 ps)
Hold WNS, func, SS / TT / FF           >= 0                   +29.0 / +17.7 / +8.3 ps
Setup and hold, shift                  >= 0                   +3,787.9 ps setup at SS, +8.3 ps hold at FF
Port budgets, port skew                SDC, 46.9 ps           met, 9.4 ps
Clock uncertainty                      30 / 8 ps              in both SDCs
Clock slew at TT                       <= 60 ps               39.5 ps; skew 17.1 ps
SLVT share                             <= 25%                 5.0% synthesized, 6.5% routed
Static IR drop                         <= 3% per rail         0.77% VDD, 0.79% VSS (estimate)
Hit throughput                         >= 990 per 1000        1000
Hit latency                            <= 13 cycles           10
Die area                               <= 45,878.8 um2        45,878.7 um2
Cells                                  about 50,000           49,171 synthesized, 62,501 placed
Power at TT on the workload            <= 83.8 mW             83.96 mW, not met (estimate)
RC correlation, capacitance            10% / 90%              7.9% / 91.9%
RC correlation, worst sink delay       10% / 90%              21.5% / 52.0%, not met
Stage margins by path group            within each margin     met
Timer agreement                        within 3 ps            met, port ends within 1.3 ps
=====================================  =====================  ===========================================

Own checks::

    PASS scan_shift: 7_eco: 16 chains, 13062 flops, 13072 bits compared
    PASS reset_x: rtl: no unknown control output in 383 cycles, 24 beats, 102 misses; synth: no unknown control output in 383 cycles, 24 beats, 102 misses
    PASS slvt_share: synth: 2442 SLVT of 49171 cells, 5.0 % (limit 25 %), LVT 3285, RVT 43444; 7_eco: 4085 SLVT of 62501 cells, 6.5 % (limit 25 %), LVT 6568, RVT 51848
    FAIL rc_correlation: 7_eco: capacitance 7.9 % mean error (bias +2.9 %), 91.9 % of nets within 20 %; worst sink delay 21.5 % mean error (bias -9.8 %), 52.0 % of nets within 20 % (pending)
    PASS stage_margins: losses: worst in2out detailed_route to signoff lost -0.2 ps of 10, 10.2 ps to spare
    PASS timer_agreement: agreement: worst slack, feed-through and port ends within 3.0 ps at every stage
    FAIL power_target: target: 83.96 mW at TT on the workload, over 83.8 mW, SRAMs 52.5 mW of it (pending)
    PASS decoders8: elaboration: elaborated with eight decoders; bench: 500 quads per thousand cycles, hit latency 11 cycles (+decoders=8)

Power
-----

From ``make power_breakdown`` on this run and on run 12's design (mW at TT
on the workload window; ``runs/17_power_breakdown.txt`` holds the whole
output):

================================  =========  =========
Part                              Run 12     Run 17
================================  =========  =========
Sign-off's figure                 88.20      83.96
SRAMs, Liberty                    30.46      30.47
SRAMs, specification estimates    22.00      22.00
Budget, SRAMs counted once        58.15      53.91
Flops                             16.33      13.76
  of it at clock pins             8.52       7.47
Clock tree and gates              6.30       5.02
Setup repair buffers              4.10       3.92
Hold buffers                      0.34       0.54
Port buffers                      0.74       0.86
Combinational logic               7.62       7.32
Internal / switching / leakage    49.01 /    45.81 /
                                  15.84 /    14.81 /
                                  1.35       1.33
================================  =========  =========

Sign-off forms its figure as the per-instance table, which already holds
the SRAMs' Liberty power (almost all of it 1.345 pJ of clock energy an edge,
28.7 mW), plus the specification's SRAM estimates (22.0 mW). It counts each
SRAM twice; the budget counts them once, by the estimates. The aim of
83.8 mW is missed by 0.16 mW. Of the flops, 10,648 of 13,062 (81.5%) sit
behind a clock gate, against 9,777 in run 12, and 47.6% of all clock edges
reach a flop's clock pin, against 54.3%. The 2,414 flops without a gate (the
merge, the miss queue, the input buffer's head and most of tag control)
change value in 13.6% to 33.3% of cycles, and take 4.70 mW. The decoders and
the crossbar, 3,072 gated flops that change in 45 to 50% of cycles, are
clocked on 99.1% of edges and take 6.9 mW: that is the workload's own
work.

Stage margins
-------------

::

    WNS (ps)              reg2reg   in2reg  reg2out   in2out
    placement                42.0    118.9    122.1      3.5
    clock_tree               60.5    118.4    113.9      4.1
    global_route             58.5     90.3    104.6      4.0
    detailed_route           65.9     95.6     95.2      4.1
    signoff                  67.9     98.0    100.3      4.3
    Lost (ps)      margin  reg2reg   in2reg  reg2out   in2out
    place -> tree      50    -18.5      0.5      8.2     -0.6
    tree -> global     40      2.0     28.1      9.3      0.1
    global -> routed   25     -7.4     -5.3      9.4     -0.1
    routed -> signoff  10     -2.0     -2.4     -5.1     -0.2
    PASS stage_margins

Timer agreement
---------------

The router's timer, as the flow loads it, against sign-off's on the same
parasitics at each stage, before (``given``) and after (``restated``) the
port restatement; and each stage's hold reading at FF against sign-off's on
the finished layout, which sets the hold margin:

::

    stage          check   ports                worst        miss_valid           port ends off         register ends off
    clock_tree     ss_max  given       -36.6 /    4.1    -36.6 /    4.1     -40.7  -11.9    0.1       -17.6   -0.0    0.3
    clock_tree     ss_max  restated      4.1 /    4.1      4.1 /    4.1      -0.0    0.2    0.4       -17.6   -0.0    0.3
    clock_tree     ff_min  given        -6.4 /    8.9     -6.4 /   16.8     -23.2   -8.1   -1.2       -13.1    0.0    4.4
    clock_tree     ff_min  restated     10.1 /    8.9     16.8 /   16.8      -1.3   -1.2    0.0       -13.1    0.0    4.4
    global_route   ss_max  given       -37.2 /    4.0    -37.2 /    4.0     -41.2  -12.2   -0.2       -19.3   -0.0    0.5
    global_route   ss_max  restated      4.0 /    4.0      4.0 /    4.0      -0.4   -0.2    0.1       -19.3   -0.0    0.5
    global_route   ff_min  given        -6.8 /    9.9     -6.8 /   16.9     -23.7   -8.1   -1.2       -13.3    0.0    4.5
    global_route   ff_min  restated      9.9 /    9.9     16.9 /   16.9      -1.2   -1.2    0.0       -13.3    0.0    4.5
    detailed_route ss_max  given       -38.0 /    4.1    -38.0 /    4.1     -42.1  -33.5  -19.5       -19.8   -0.0    0.4
    detailed_route ss_max  restated      4.1 /    4.1      4.1 /    4.1      -0.3   -0.0    0.1       -19.8   -0.0    0.4
    detailed_route ff_min  given        -7.0 /    8.8     -7.0 /   16.9     -23.9  -19.5  -11.2       -13.2    0.0    4.4
    detailed_route ff_min  restated      8.8 /    8.8     16.9 /   16.9      -0.0    0.1    0.3       -13.2    0.0    4.4
    slack in ps as the router's timer / sign-off's timer on the same parasitics; ends off: router less
    sign-off, least, mean (median for registers) and most
    hold at FF against sign-off on the finished layout, 12780 ends within 30 ps there:
    stage            ends  median     95%     99%    most
    clock_tree      12780    -0.0     3.0    17.6    68.4
    global_route    12780     0.4     3.2     6.8    17.4
    detailed_route  12780     0.5     1.6     3.0     6.4
    PASS timer_agreement: worst slack, feed-through and port ends within 3.0 ps at every stage

On this layout the global route's hold reading runs ahead of sign-off's by
6.8 ps at its 99th percentile, 12.7 ps at its 99.9th and 17.4 ps at most,
against 5.6, 10.1 and 18.5 ps on the layout that the margin of 10.1 ps was
taken from (run 16). Thirty-eight of 12,780 near ends lie beyond the margin,
none of them missed hold, and the least hold slack at FF is +8.3 ps. The
next margin taken from this run would be 12.7 ps; it was left at 10.1 ps,
since hold holds.

Hand-off
--------

``make handoff`` wrote the views and their manifest. The clock reaches the
registers at a mean of 223.4 ps at SS and 139.6 ps at FF (265.5 and 166.2 ps
in release 1.0), and the port timing table moved with it (integration notes,
sections Clock and Port timing). The clone's work tree held one change when
the manifest was written, ``runs/signoff.csv``, which the run renews itself:

::

    kokanee_txc hand-off views
    commit 8f76a0128a3047c64956a043e51f1aef00b6731f
    work tree has changes (runs/signoff.csv), views may not match the commit
    written by flow/handoff_manifest.py
    
    view               file                         bytes  sha256
    netlist            kokanee_txc.v             12192356  43c0770bfdfc3c61e958ba145e29179f02ced8c83e21f71b1d490db11f3bdd9e
    abstract           kokanee_txc.lef             191854  3059224ae3cdfaaa5324fe8ebca33457b1cb0373d7d3a2a03429d1c2ff6b9988
    timing ss          kokanee_txc_ss.lib         3222872  8187250186f46543bf388cc9fa3f492d23bc10407031650febfb43cbe078dc82
    timing ff          kokanee_txc_ff.lib         3258314  e3bc19a5b52ba4c16ba93bff8d6cd337470cc8233a6f1c812f0631349a44d250
    parasitics ss      kokanee_txc_ss.spef       81982836  bbb08f782d60b9f8da29f28721e9b3847670e4f86af2e5f938e5935f556a6b59
    parasitics ff      kokanee_txc_ff.spef       81982836  bbb08f782d60b9f8da29f28721e9b3847670e4f86af2e5f938e5935f556a6b59
    constraints func   kokanee_txc_func.sdc        581751  c44ada36631bccc188a3670fc975438eaa567812aaaecbaffe70fa9033be38cf
    constraints shift  kokanee_txc_shift.sdc       582985  3293420b2ca0350a076fdce6a7bbce3dbd1948314fdd82d339c6fe3cb85898ff
    layout             kokanee_txc.gds           99604914  b416729fb9ab078e218eeca9b825c1bd10acadefd7d6e88e9ed5439a06ee4bfa
    scan chains        kokanee_txc_chains.txt      606535  32e35c86422b38f9624fadb81fc53b9243ff8ea694d53edbc725748d46d5ace4

Open
----

- Power 83.96 mW against 83.8 mW, and the worst-sink-delay half of the RC
  correlation, both in ``signoff/pending``.
- The router's 1,032 markers at the notch's pins.
- Not checked: the views in a parent design, and scan patterns for the new
  clock gates.
