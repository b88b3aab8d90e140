24 Release 1.4
===============

Release 1.4 is the 32 KB derivative of release 1.2, configuration
``kokanee_txc_32k``: four banks of 256 sets of two ways, fourteen SRAMs, in
an L of 311.040 x 207.360 um. Its commit is 6782b7c. Its layout is the
closure layout of run 23 (23c), with a clock gate in front of each data
way's SRAM; the signing run rebuilt it from RTL byte for byte.

How it ran
----------

A clean clone of 00c6c62 beside the locked limits, with its build folder
empty, ran ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads. It rebuilt
release 1.1 from RTL, the release 1.2 ECO on it, the grade and the
derivative, and signed them one after another, with the layouts and each
configuration's own checks beside the next sign-off run. The derivative's
own checks came with the checks that run in ``make signoff`` rather than in
CI (floorplan check and its bad inputs, early run, placed equivalence,
streams). Then ``make handoff``, ``make eco_handoff``, ``make grade_handoff``
and ``make derivative_handoff`` wrote the four blocks' views, and ``signoff
run --release`` judged each configuration, one after another, the
derivative first. The release commit 6782b7c adds to 00c6c62 only the rows
that ``--record`` wrote into ``runs/signoff.csv``, so its tree is the one
that ``--release`` judged; this record and the documents came after it.

Routed DEFs of the run, byte-identical to the earlier runs named:

=====================================  ========  ======================
Configuration                          md5       Same as
=====================================  ========  ======================
Release 1.1 (``kokanee_txc``)          7c74c900  runs 18, 20, 22, 23
Release 1.2 (``kokanee_txc_bc1_rgb``)  26e986db  runs 18, 20, 22, 23
Release 1.3 (``kokanee_txc_1200``)     7a6dc088  runs 19, 20, 22, 23
Release 1.4 (``kokanee_txc_32k``)      a21f4f1c  runs 23b, 23c
=====================================  ========  ======================

Times of the run (UTC, 8 threads, 15 cores): start 19:47; the four
layouts from RTL to GDS ran side by side, and all four DEFs stood at 20:13;
sign-off ended at 20:18 (base), 20:42 (ECO), 21:10 (grade) and 21:38
(derivative, 28 minutes), one at a time; the derivative's own checks ended
at 21:53, and the four hand-offs took two minutes. The four ``--release``
runs ended at 22:22, 22:46, 23:11 and 23:33.

Sign-off
--------

::

    kokanee_txc_32k (release 1.4, derivative)
    PASS  lock, placement, size, structure, grid, design, bench (15),
          macros, crossings, coverage, equiv, parasitics, electrical
    PASS  slack        36 of 36 items passed
          setup func SS +4.0 ps (rst_n to miss_valid), TT +21.7, FF +31.7;
          hold func SS +15.2, TT +10.8, FF +5.7 ps; shift setup +3,734.9 ps
    PASS  mutants, corners
    PASS  frozen       1 of 1 items passed (pin_order: 0 changes)
    PASS  rtl, gatesim (24), lvs
    PASS  power        85.38 mW on the run test=workload,sets=256, mode
          func, corner TT
    PASS  routing      0 of 68588 signal nets open, 0 violations, 0 shorts
    PASS  ir           VDD 0.45 %, VSS 0.44 % (at most 3)
    PASS  drc          3 of 3 items passed
    PASS  exceptions, constrained, sdc
    PASS  clocks       slew 37.2 ps at TT, port skew 12.0 ps at FF
    PASS  goals        1000 quads a kcycle, hit latency 10, die area
          64497 um2 (at most 64497)
    N/A   record       17 figures were written to runs/signoff.csv, not
          compared
    SIGNOFF PASS kokanee_txc_32k: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

    kokanee_txc_1200 (release 1.3, grade)
    SIGNOFF PASS kokanee_txc_1200: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

    kokanee_txc_bc1_rgb (release 1.2, ECO)
    SIGNOFF PASS kokanee_txc_bc1_rgb: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

    kokanee_txc (release 1.1, base)
    SIGNOFF PASS kokanee_txc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Each run's figures equal the last signing run's of its configuration (run
20 for releases 1.1 to 1.3, run 23c for the derivative) but for the RTL
simulation's time. ``--record`` wrote the derivative's first 17 rows of
``runs/signoff.csv`` and rewrote the other three configurations' rows
unchanged.

Own checks
----------

The derivative's own checks and the checks that run in ``make signoff``
rather than in CI (``build/signoff/32k_own_checks.txt``)::

    PASS scan_shift: 7_eco: 16 chains, 13114 flops, 13120 bits compared
    PASS reset_x: rtl and synth: no unknown control output in 450 cycles,
         24 beats, 32 misses
    PASS slvt_share: synth: 2204 SLVT of 49913 cells, 4.4 %; 7_eco: 7773
         SLVT of 64928 cells, 12.0 % (limit 25 %), LVT 8092, RVT 49063
    FAIL rc_correlation: 7_eco: capacitance 8.5 % mean error (bias
         +3.1 %), 90.9 % of nets within 20 %; worst sink delay 21.2 % mean
         error (bias -8.5 %), 53.5 % of nets within 20 % (pending)
    PASS stage_margins: worst in2out detailed_route to signoff lost -0.1 ps
         of 10, 10.1 ps to spare
    PASS timer_agreement: worst slack, feed-through and port ends within
         3.0 ps at every stage
    PASS power_target: 85.38 mW (80.0 pJ a cycle at 0.937 ns) at TT on the
         workload, at most 98.0 mW (91.8 pJ), SRAMs 51.3 mW of it
    PASS decoders8: 500 quads per thousand cycles, hit latency 11 cycles
         (+decoders=8, 0.937 ns, +sets=256)
    PASS changed_coverage: all reached, 36 changed code lines in 4 files
    PASS changed_mutants: all 62 mutants of the changed lines caught by the
         12 runs each at 0.937 ns
    PASS capacity: 0 misses in the second visit of 1536 blocks
    PASS spare_cells: 7_eco: 40 groups, 680 cells, all 8 checks passed
    PASS floorplan_check, floorplan_faults, early_signoff,
         placed_equivalence, same_streams (each its make target passed)

The other three configurations' own checks gave run 20's verdicts and
figures: every check passes but RC correlation of worst sink delay on all
three (21.5 %, 21.5 % and 21.6 % mean error) and the power target on
releases 1.1 and 1.2 (83.96 and 83.99 mW against 83.8 mW), each with its
row in ``signoff/pending``; the grade's power target passes (94.74 mW
against 98.9 mW). No mutants run failed to start this time.

Release bars
------------

``signoff run --release`` judged each configuration, one after another,
after the hand-off views, with every recorded figure compared with
``runs/signoff.csv`` at the release commit's content. The derivative's rows
are the ones that this run's ``--record`` wrote::

    kokanee_txc_32k (release 1.4, derivative)
    PASS  frozen       1 of 1 items passed
    PASS  record       19 of 19 items passed
          power_mw 85.379, recorded as 85.379; setup_slack_ns 0.00401,
          recorded as 0.00401; hold_slack_ns 0.005694, recorded as 0.005694
    SIGNOFF PASS kokanee_txc_32k: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

    kokanee_txc (release 1.1, base)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    kokanee_txc_bc1_rgb (release 1.2, ECO)
    PASS  frozen       5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc_bc1_rgb: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

    kokanee_txc_1200 (release 1.3, grade)
    PASS  frozen       3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc_1200: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Hand-off of the derivative
--------------------------

``make derivative_handoff`` wrote the derivative's views from the signed
layout into ``32k/handoff/`` of the build folder. Its lines::

    handoff: abstract with 40 obstructions inside the L, notch from (186.624, 114.480) left free
    handoff: ss clock latency, mean arrival at the registers 280.2 ps
    handoff: ff clock latency, mean arrival at the registers 174.8 ps
    handoff: 40 spare groups listed

The manifest's head (``kokanee_txc_manifest.txt``; the spare-cell list that
follows it is left out here)::

    kokanee_txc hand-off views
    commit 00c6c629ab008e308040300993f4360caa49debc
    work tree has changes (runs/signoff.csv), views may not match the commit
    written by flow/handoff_manifest.py

    view               file                         bytes  sha256
    netlist            kokanee_txc.v             12450601  09aa581ee7fefae623cbec59a63cc04eaa55282c86459c10274781e413c7274d
    abstract           kokanee_txc.lef             194270  8823763e30b406c0869dfee8e7e4aeda457487fb65bf35eac42ff606a4aaeafb
    timing ss          kokanee_txc_ss.lib         3238455  f80c87fc83528eeebd64525fe9e688bdea1b1dcf6fa97d0f2cf691d06fd8795a
    timing ff          kokanee_txc_ff.lib         3237824  934cd88f3685974e4d2b7d63d8e5a86401465a7492bd2e101cf53520cad51a59
    parasitics ss      kokanee_txc_ss.spef      102239301  738a260a465dc65abef1799d98a49af7a70aa68c7a133a7123663441a6f764e4
    parasitics ff      kokanee_txc_ff.spef      102239301  738a260a465dc65abef1799d98a49af7a70aa68c7a133a7123663441a6f764e4
    constraints func   kokanee_txc_func.sdc        584210  a1a2c5284edfbd652815536fb47b68cdf10b7743aa3e2e760f5b78b7e13e531e
    constraints shift  kokanee_txc_shift.sdc       585444  a8dfaafa0a492eb116fa3efbe618faaeabeb12a6a4c7668b8b472673ab8c4de0
    layout             kokanee_txc.gds          111939444  6452ba5b4f14e5c72590ef286f1e97f3e3402cfb323fab05167538b1b7413343
    scan chains        kokanee_txc_chains.txt      608496  facae136008912e3f0e77fd817af3d49f7d3c369d619e806b8fa989ddd455cf9

Every view but the GDS is byte-equal to the views written from run 23c's
layout in the development build; the GDS differs only in the time stamps of
its library and structure records. The port timing table and the
derivative's section of the integration notes come from these views. The
other three configurations' hand-offs gave run 20's clock latencies (223.4,
223.5 and 228.8 ps at SS).

Closure runs
------------

Run 22 froze the derivative's RTL with every sign-off check passing but the
record (22c, commit 79eba68), and three misses of the project's own checks.
Run 23 gives each trace, path and breakdown in full; in short:

- Stage margin of the input group (23a). Cause: the global route's hold
  repair kept slack in hand beyond the hold margin wherever setup slack
  allowed, and padded ``fill_valid`` to ``u_fill_buffer.port_valid`` with
  two delay cells of about 110 ps, taking its setup slack from 222.6 to
  12.5 ps; the end never missed the margin (41.5 ps of hold at FF at the
  tree, by sign-off's timing one corner a session). Fix: a setting,
  ``hold_in_hand``, 0 for the derivative, so that that step pads only the
  ends under the margin (3,179 hold buffers there in 22c, 741 without the
  slack in hand). The locked budgets and margins are unchanged. Figures:
  the input group at global route 13.9 ps (22c) and 70.6 ps (23c), at the
  tree 57.0 and 49.5 ps; the stage-margin check passes. Sign-off's hold at
  FF fell from +9.0 to +4.3 ps (23a) and +5.7 ps (23c), met.
- Power (23a to 23c). Cause, from 22c's breakdown against release 1.2's:
  the SRAMs' Liberty clock energy (40.19 mW at their clock pins, charged on
  every edge whether or not the SRAM is enabled), then setup repair on the
  crossbar's fan-out across a wider die (+1.35 mW) and a deeper tree
  (+0.41 mW). Attempt 1, the hold change: 101.63 mW, kept for the stage
  margin. Attempt 2, power and Vt recovery at global route: no cell changed
  on 22c's tree database, not laid out. Attempt 3, a clock gate per data
  way (RTL commit 3cd16bb, with the power report as its reason): 85.38 mW
  against the aim of 98.0 mW. Of the 16.25 mW saved, 15.61 mW is the idle
  SRAMs' Liberty clock energy, which sign-off counts on top of the
  specification's SRAM estimates, 0.46 mW the SRAMs' output nets and
  0.18 mW the logic.
- RC correlation of worst sink delay: not tried again. The derivative's
  figures point to no cause that runs 06, 10 and 11 did not cover; the row
  stays in ``signoff/pending`` with this run's figures.

Before and after
----------------

Release 1.2's column is the ECO's from this run (its figures equal run
18's), 22c's the derivative's RTL-freeze layout (run 22), and release 1.4's
this run's. Clock arrival is sign-off's mean arrival at the registers, with
the SDC's derates and the port driver; the hand-off views give less (section
Clock of the integration notes). Energy a cycle is power times period.

======================================  ==============  ==============  ==============
Figure                                  Release 1.2     22c             Release 1.4
======================================  ==============  ==============  ==============
Setup WNS at SS, whole block (ps)       +4.3            +4.5            +4.0
  register to register                  +68.7           +56.4           +80.1
  input to register                     +98.9           +15.5           +65.5
  register to output                    +99.2           not recorded    +96.0
  input to output                       +4.3            +4.5            +4.0
Setup WNS at TT / FF (ps)               +21.9 / +32.0   +22.0 / +32.0   +21.7 / +31.7
Hold WNS at SS / TT / FF (ps)           +29.0 / +17.7   +29.0 / +19.1   +15.2 / +10.8
                                        / +7.5          / +9.0          / +5.7
Shift setup at SS (ps)                  +3,787.9        +3,791.0        +3,734.9
Clock arrival, mean, SS / TT / FF (ps)  252.2 / 186.5   293.5 / 221.5   294.9 / 222.7
                                        / 150.5         / 181.5         / 182.5
Clock slew at TT, skew, port skew (ps)  46.7, 18.0,     40.5, 25.3,     37.2, 25.0,
                                        9.4             14.7            12.0
Power at TT on the workload (mW)        83.99           101.83          85.38
Energy a cycle (pJ)                     78.7            95.4            80.0
Budget, SRAMs counted once (mW)         53.94           59.77           58.93
Leakage at TT (mW)                      1.33            1.87            1.88
Wire length (um), vias                  501,016,        656,774,        662,415,
                                        641,170         702,137         697,750
Vt mix routed, LVT / RVT / SLVT         10.5 / 83.0 /   11.8 / 78.2 /   12.5 / 75.6 /
                                        6.5%            10.0%           12.0%
Static IR drop, VDD / VSS               0.77 / 0.79%    0.46 / 0.44%    0.45 / 0.44%
Cells synthesized / placed              49,316 /        49,971 /        49,913 /
                                        62,591          67,099          64,928
Flops, hold buffers                     13,081, 7,619   13,114, 9,423   13,114, 6,930
Cell area (um2), utilization            8,989.0, 43.0%  9,385.6, 42.3%  9,273.6, 42.1%
Capacity case, second-visit misses      784             0               0
======================================  ==============  ==============  ==============

Power by kind, mW at TT on the workload (the breakdowns of runs 18, 22c and
this run; this run's equals ``runs/23_power_breakdown.txt`` line for line
but for the sign-off verdict in its header):

=============================  ============  =========  ============
Kind                           Release 1.2   22c        Release 1.4
=============================  ============  =========  ============
SRAMs by Liberty               30.465        43.353     27.288
  of it clock pin internal     28.715        40.186     24.580
SRAM estimates                 22.000        24.000     24.000
Clock tree buffers             4.805         5.212      5.265
Clock gates                    0.231         0.208      0.221
Flops                          13.780        13.800     13.762
Setup repair buffers           3.916         5.271      4.922
Hold buffers                   0.542         0.641      0.507
Port buffers                   0.860         0.956      0.912
Other logic                    7.392         8.392      8.503
Sign-off power                 83.994        101.834    85.379
=============================  ============  =========  ============

Power by unit, mW at TT, from the instance table (SRAMs by Liberty, without
the specification's estimates). Top-level cells are the clock tree, repair,
hold and port buffers and the logic outside the units:

=====================  ============  =========  ============
Unit                   Release 1.2   22c        Release 1.4
=====================  ============  =========  ============
Decoders               8.632         8.579      8.690
Crossbar               3.282         3.760      3.673
Merge                  2.525         2.658      2.572
Output                 1.547         1.452      1.460
Input buffer           1.423         1.392      1.424
Tag control            1.236         1.262      1.287
Head control           0.480         0.493      0.464
Miss queue             0.459         0.461      0.441
Fill buffer            0.093         0.096      0.092
Back end, rest         0.360         0.384      0.402
Data banks             12.475        25.456     9.254
Tag banks              12.221        12.236     12.232
FIFO                   6.493         6.484      6.487
Top-level cells        10.768        13.118     12.900
Instance table         61.994        77.834     61.379
=====================  ============  =========  ============

Against release 1.2 the derivative draws 1.39 mW more by sign-off's figure
and 4.99 mW more with the SRAMs counted once. Of that, 2.0 mW is the
larger SRAM estimates, 2.13 mW the top-level cells (setup repair's
rebuffering across the wider die 1.01 mW, the clock tree 0.53 mW, logic
outside the units 0.26 mW, remapped gates and slew repair 0.33 mW) and
0.39 mW the crossbar, which drives the sixteen decoders along a longer south
band.
The data banks' Liberty power fell below release 1.2's because each way's
SRAM is clocked only when its way is enabled, where release 1.2 clocks all
four data SRAMs every cycle.

What failed or went unchecked
-----------------------------

- RC correlation of worst sink delay misses on every configuration, for the
  cause shown on the base in runs 06, 10 and 11 (derivative: 21.2 % mean
  error, 53.5 % of nets within 20 %; capacitance met). It stands in
  ``signoff/pending`` under each configuration's key, so by the
  specification's definition no configuration is signed off.
- The power aim of releases 1.1 and 1.2 (83.96 and 83.99 mW against
  83.8 mW) stays pending, as in runs 17 to 20.
- Run 23's record set the derivative's mean clock arrival by sign-off's
  measure (293.5 ps in 22c) beside release 1.2's by the hand-off views'
  (223.4 ps), and so read a tree 70 ps deeper. Taken one way on both, the
  difference at SS is 42.7 ps by sign-off's measure (252.2 against
  294.9 ps) and 56.7 ps by the hand-off views' (223.5 against 280.2 ps);
  the table above uses sign-off's measure throughout.
- The derivative's hand-off views were written beside the record that the
  run renews, so the manifest says the work tree had changes
  (``runs/signoff.csv``), which no view depends on.
- Carried from earlier releases and not changed here: the router's markers
  at the notch's request pins, which sign-off passes; the reset
  feed-through from ``rst_n`` to ``miss_valid`` as the worst path (+4.0 ps
  at SS); drain throughput with isolated misses (plan review R11); ``make
  model`` outside CI.
- Not checked: the hand-off views in a parent design, and ATPG.
