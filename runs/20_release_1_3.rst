20 Release 1.3
===============

Release 1.3 is the 1.2 GHz speed grade of release 1.2, configuration
``kokanee_txc_1200``, at 0.833 ns in release 1.2's outline, pins and pin
order. Its commit is 70de84e. The grade carries no RTL change: its sources
are release 1.2's patched copy with the grade's period on top, and its layout
is the released flow's, run at 0.833 ns with the grade's functional SDC
(run 19 gives the trial that decided this).

A clean clone of 70de84e beside the locked limits ran ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads. It rebuilt release 1.1 from RTL, the
release 1.2 ECO on it and the grade, and signed them one after another, with
the layouts and each configuration's own checks beside the next sign-off
run. Then ``make handoff``, ``make eco_handoff`` and ``make grade_handoff``
wrote the three blocks' views, and ``signoff run --release`` judged each
configuration, again one after another. The routed DEFs of release 1.1 and
of the ECO are byte-identical to run 18's (md5 7c74c900 and 26e986db), so
their figures equal run 18's. The grade's DEF is byte-identical to run 19's
(md5 7a6dc088).

::

    kokanee_txc_1200 (release 1.3, grade)
    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    figures: ... power_mw=94.736 period_ns=0.833 setup_slack_ns=0.004548
    hold_slack_ns=0.00853 ...
    SIGNOFF PASS kokanee_txc_1200: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

    kokanee_txc (release 1.1, base)
    SIGNOFF PASS kokanee_txc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    kokanee_txc_bc1_rgb (release 1.2, ECO)
    SIGNOFF PASS kokanee_txc_bc1_rgb: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

The grade's first signing run wrote its own 19 rows of the sign-off record.

Targets
-------

Figures of this run. Timing, power and IR figures rest on the SRAMs'
typical-only views and the specification's SRAM powers, so they are
estimates.

=====================================  ==========================  ===================================
Target                                 Limit                       Grade (release 1.3)
=====================================  ==========================  ===================================
Sign-off command                       SIGNOFF PASS                PASS, 29 checks
Setup WNS, func, SS / TT / FF          >= 0 at 0.833 ns            +4.5 / +22.1 / +32.1 ps (reset
                                                                   feed-through at SS; register
                                                                   paths +17.7 ps)
Hold WNS, func, SS / TT / FF           >= 0                        +28.0 / +18.3 / +8.5 ps
Setup and hold, shift                  >= 0 at 10 ns               +3,757.3 ps setup at SS, +8.5 ps
                                                                   hold at FF
Port budgets                           292 / 334 / 417 / 459 ps,   met (sign-off's constrained and
                                       ``rst_n`` 281 ps            sdc checks); ``rst_n`` to
                                                                   ``miss_valid`` +4.5 ps at SS
Port skew                              41.7 ps                     9.0 ps
Clock uncertainty                      30 / 8 ps                   in both SDCs
Clock slew at TT                       <= 60 ps                    37.2 ps, skew 25.8 ps
SLVT share                             <= 25%                      6.5% synthesized, 5.4% routed
Static IR drop                         <= 3% per rail              0.89% (VDD and VSS)
Hit throughput                         >= 990 per 1000             1000
Hit latency                            <= 13 cycles                10 (11 with 8 decoders)
Die area                               <= 45,878.8 um2             45,878.7 um2, release 1.2's
                                                                   outline, pins and pin order
Cells                                  about 50,000                49,871 synthesized, 63,291 placed
Energy on the workload at TT           <= 82.4 pJ a cycle          78.9 pJ (94.74 mW at 0.833 ns)
                                       (98.9 mW)
RC correlation, capacitance            10% / 90%                   7.9% mean, 92.1% within 20%
RC correlation, worst sink delay       10% / 90%                   21.6% mean, 52.3% within 20%,
                                                                   not met (pending)
Stage margins by path group            within each margin          met, worst 44.6 of 50 ps (input to
                                                                   register, placement to tree)
Timer agreement                        within 3 ps                 met at every stage
=====================================  ==========================  ===================================

Own checks of the grade, on its copy, synthesis and layout, every simulation
at 0.833 ns (``build/signoff/1200_own_checks.txt``)::

    PASS scan_shift: 7_eco: 16 chains, 13081 flops, 13088 bits compared
    PASS reset_x: rtl: no unknown control output in 383 cycles of 0.833 ns, ...
    PASS slvt_share: synth: 3260 SLVT of 49871 cells, 6.5 %; 7_eco: 3423 SLVT of 63291 cells, 5.4 %
    FAIL rc_correlation: 7_eco: capacitance 7.9 % mean error (bias +3.4 %), 92.1 % of nets
         within 20 %; worst sink delay 21.6 % mean error (bias -9.2 %), 52.3 % of nets within
         20 % (pending)
    PASS stage_margins: losses: worst in2reg placement to clock_tree lost 44.6 ps of 50
    PASS timer_agreement: agreement: worst slack, feed-through and port ends within 3.0 ps
    PASS power_target: 94.74 mW (78.9 pJ a cycle at 0.833 ns) at TT on the workload, at most
         98.9 mW (82.4 pJ), SRAMs 58.9 mW of it
    PASS decoders8: 500 quads per thousand cycles, hit latency 11 cycles (+decoders=8, 0.833 ns)
    PASS changed_coverage: all reached, 10 changed code lines in 6 files
    PASS changed_mutants: all 30 mutants of the changed lines caught by the 12 runs each at 0.833 ns

``make grade_own_faults`` saw each design-dependent bad input fail in the
grade's context, on the development build of the same layout: scan shift
(chain 5 broken), reset X, 8 decoders, the three stage-margin tables, both
changed-code checks, and the power target on a report of 99.2 mW (82.6 pJ).

What changed
------------

- RTL: none. No report of the grade called for a change (run 19).
- Design description: the period, 0.833 ns, and the functional SDC
  (``grade/1200/design.patch``), so that every bench run and sign-off's
  workload run at the grade's clock.
- Constraints: ``grade/1200/kokanee_txc_1200_func.sdc``, release 1.2's
  functional SDC with the clock at 833 ps and every budget at its share of
  the period, ``rst_n`` at 281 ps. The shift SDC is release 1.2's.
- Flow: the SDCs, a settings file and a margins file became make parameters
  whose defaults are the base's. The grade uses the base's settings and
  margins. ``grade/grade.mk`` runs the released rules in ``build/1200``.
- Checks: every own check runs on the grade, and the 8-decoder, changed-code
  and reset-X benches take the bench period as a parameter.

Before and after
----------------

Release 1.2's column is the ECO's, from this run, whose figures equal run
18's. Energy a cycle is power times period.

====================================  ==================  ==================
Figure                                Release 1.2         Release 1.3
====================================  ==================  ==================
Period (ns)                           0.937               0.833
Setup WNS at SS, whole block (ps)     +4.3                +4.5
  register to register                +68.7               +17.7
  input to register                   +98.9               +54.8
  register to output                  +99.2               +50.4
  input to output                     +4.3                +4.5
Setup WNS at TT / FF (ps)             +21.9 / +32.0       +22.1 / +32.1
Hold WNS at SS / TT / FF (ps)         +29.0 / +17.7 /     +28.0 / +18.3 /
                                      +7.5                +8.5
Clock skew, slew at TT (ps)           18.0, 46.7          25.8, 37.2
Clock latency, mean, SS / FF (ps)     223.5 / 139.6       228.8 / 143.8
Power at TT (mW)                      83.994              94.736
Energy a cycle (pJ)                   78.70               78.91
  SRAMs, Liberty                      28.55               28.39
  SRAMs, specification estimates      20.61               20.64
  flops                               12.91               12.93
  clock tree and gates                4.72                5.03
  combinational logic                 6.86                6.60
  setup repair                        3.74                4.04
  hold, port and other buffers        1.32                1.26
Leakage (mW)                          1.332               1.335
Cells synthesized / placed            49,316 / 62,591     49,871 / 63,291
Flops                                 13,081              13,081
Vt mix routed, LVT / RVT / SLVT       10.5 / 83.0 / 6.5%  14.0 / 80.6 / 5.4%
Cell area (um2)                       8,989.0             9,025.8
Utilization of the core box           42.99%              43.07%
Wire length (um), vias                501,016, 641,170    506,055, 646,740
Global route overflow (tracks)        2 (release 1.1's)   3
====================================  ==================  ==================

Power rose by 12.8%, a little more than the clock's 12.5%, and energy a
cycle by 0.3%. Per cycle the SRAMs, flops and logic drew the same energy.
The extra went into setup repair (5,071 rebuffering and 675 remapped cells
against 4,726 and 310) and a clock tree 22 cells larger, while the
combinational logic drew 4% less a cycle. The full
breakdown by kind, unit, threshold voltage and register activity is in
``runs/20_power_breakdown.txt``.

Release bars
------------

``signoff run --release`` judged each configuration, one after another,
after the hand-off views, with every recorded figure compared with
``runs/signoff.csv``. The grade's rows are the ones that this run's
``--record`` wrote::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    PASS  frozen       5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc_bc1_rgb: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

    PASS  frozen       3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc_1200: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

What failed or went unchecked
-----------------------------

- RC correlation of worst sink delay misses on the grade as on releases 1.1
  and 1.2 (21.6% mean error, 52.3% within 20%), for the cause found in
  run 06. It stands in ``signoff/pending`` under
  ``kokanee_txc_1200.rc_correlation``, so the grade is not signed off by the
  specification's definition.
- The grade's worst path is the reset feed-through at +4.5 ps, and its worst
  hold at FF +8.5 ps. Both are within the targets.
- CI now runs the three configurations' function groups side by side, and
  the grade's flow through placement with its placed netlist's equivalence
  proof in the grade's lane. From a clean clone of fe335f8 with an empty
  home folder, its 20 steps passed in 864 s, and in 908 s on 9a88304.
- The changed-code coverage check's bad input in the grade's context reuses
  release 1.1's sources and design description, at 0.937 ns.
- An ECO or grade own-check target run with another thread count than its
  layout's rebuilds that layout first, since the stage stamps hold the thread
  count.
- Not checked: the grade's views in a parent design, and no ATPG.
