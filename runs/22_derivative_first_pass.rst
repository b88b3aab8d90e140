22 32 KB derivative: first full pass, sign-off, RTL freeze; the released three signed again
===========================================================================================

The derivative (configuration ``kokanee_txc_32k``) went from its RTL
through scan, clock tree, routing, the ECO repair stage, fill and GDS, and
through the whole sign-off command with the project's own checks. Its first
pass (22a) failed the frozen check, which could not read its start, and the
record check; the pin placement was then mended and the derivative laid out
and signed again (22b). Releases 1.1, 1.2 and 1.3 were rebuilt and signed
again in the same run, as run 20 did. Timing, power and IR figures rest on
the SRAMs' typical-only views and the specification's SRAM powers, so they
are estimates.

How it ran
----------

22a. A clean clone at commit 614243e, beside the locked limits, ran ``make
signoff SIGNOFF_FLAGS=--record`` at 8 threads. It rebuilt all four
configurations from RTL to GDS and signed them one after another: release
1.1, the release 1.2 ECO, the release 1.3 grade, then the derivative, whose
rows the flags leave out of the record until its signing run. Then ``make
handoff``, ``make eco_handoff``, ``make grade_handoff`` and ``make
derivative_handoff`` wrote the four blocks' views, and ``signoff run
--release`` judged the three released configurations one after another
(release 1.1's before 22b's sign-off, the other two after 22c's).
A second clean clone at commit 79eba68, the last change to the flow, laid
all four configurations out again: the three released DEFs are again
byte-identical to run 20's, and the derivative's equals 22c's.

22b. The development tree at commit fd0e46c (pins a piece of edge, the
derivative's frozen start) laid the derivative out again with ``make
derivative_layout`` and signed it with ``make signoff_32k``, its own checks
included, between the release runs of release 1.1 and release 1.2.
``make derivative_own_faults`` ran each design-dependent bad input in the
derivative's context on the same layout.

The three released configurations
---------------------------------

The routed DEFs of release 1.1, the ECO and the grade are byte-identical to
run 20's (md5 7c74c900, 26e986db and 7a6dc088), and the record that
``--record`` wrote is equal to the committed one, line for line::

    SIGNOFF PASS kokanee_txc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS kokanee_txc_bc1_rgb: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS kokanee_txc_1200: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

    --release
    SIGNOFF PASS kokanee_txc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    PASS  frozen 5 of 5, record 19 of 19
    SIGNOFF PASS kokanee_txc_bc1_rgb: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    PASS  frozen 3 of 3, record 19 of 19
    SIGNOFF PASS kokanee_txc_1200: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Their own checks gave run 20's verdicts and figures: each passes but RC
correlation of worst sink delay on all three and the power aim on releases
1.1 and 1.2, as listed in ``signoff/pending``.

The derivative: 22a, first pass at commit 614243e
-------------------------------------------------

The layout gave the trial's figures again (run 21): 65,173 cells placed and
routed with 40 spare groups, setup at SS +4.1 ps and hold at FF +2.3 ps by
the router's timer after routing, and the ECO stage found nothing to repair.
Sign-off::

    PASS  slack        36 of 36 items passed
          setup func SS +4.2 ps (rst_n to miss_valid), TT +21.7, FF +31.8;
          hold func SS +31.4, TT +18.9, FF +3.4 ps (a FIFO head register
          to u_data_bank_3.u_way0/addr_in[7])
    PASS  clocks       10 of 10: slew 45.6 ps at TT, skew 29.7 ps, port skew
          18.2 ps (at most 46.9), mean arrival 291.0 ps SS / 182.7 ps FF
    PASS  power        101.57 mW at TT on the workload (macros 67.40 mW)
    PASS  ir           0.45 % VDD, 0.44 % VSS
    PASS  routing, drc, lvs, equiv, rtl, gatesim, bench, coverage, mutants
    ERROR frozen       openroad exited with 1: [WARNING ODB-0092] error:
          unknown library cell referenced (fakeram7_128x64) for instance
          (u_tag_bank_0.u_ram)
    ERROR record       runs/signoff.csv has no row for kokanee_txc_32k
    SIGNOFF FAIL kokanee_txc_32k (not signed off): 28 passed; failed:
    frozen, record; not applicable: antenna, rebuilt, levels, faults

Own checks (``build/signoff/32k_own_checks.txt`` of that run)::

    PASS scan_shift: 7_eco: 16 chains, 13114 flops, 13120 bits compared
    PASS reset_x: rtl and synth: no unknown control output in 450 cycles
    PASS slvt_share: synth 4.2 %; 7_eco: 9033 SLVT of 65173 cells, 13.9 %
    FAIL rc_correlation: capacitance 8.5 % mean error, 91.0 % within 20 %;
         worst sink delay 21.2 % mean error, 54.0 % within 20 %
    FAIL stage_margins: in2reg clock_tree to global_route lost 75.2 ps of 40
    PASS timer_agreement: within 3.0 ps at every stage
    FAIL power_target: 101.57 mW (95.2 pJ a cycle) over 98.0 mW (91.8 pJ),
         SRAMs 67.4 mW of it
    PASS decoders8: 500 quads per thousand cycles, hit latency 11 cycles
    PASS changed_coverage: all reached, 17 changed code lines in 3 files
    FAIL changed_mutants: 4 of 38 mutants of the changed lines survive
    PASS capacity: 0 misses in the second visit of 1536 blocks
    PASS spare_cells: 40 groups, 680 cells, all 8 checks passed

What each failure called for:

- frozen: the start, release 1.2's routed DEF, places release 1.2's
  fakeram7_128x64 tags, whose views the derivative does not read. The start
  is now that DEF without those four instances and without nets
  (``derivative/frozen_start.py``, commit fd0e46c). Read that way, the
  check then failed eleven pins of 22a's layout: spread evenly over the
  longer edges, ``scan_out[3]``, ``scan_in[4]`` and ``scan_out[4]`` had
  turned onto the north edge and ``scan_out[11]`` onto the east edge,
  ``req_data[292]`` onto the notch's west edge, and the point of the notch's
  south edge where the check's nearest side changes fell one pin further
  west. Each edge piece now takes release 1.2's number of pins (commit
  5ff4a2a), and the check passes (22b and 22c).
- changed_mutants: the four survivors (each way's SRAM address reversed,
  each way's enable without the wrapper's) change nothing at the ports.
  A check of the data bank's pins (``derivative/32k/data_bank_check.sv``),
  compiled beside the bench by the mutants check, catches them: 38 of 38
  from commit 7a97eb1 on. Sign-off's bench stays at the ports, since it
  rejects a bench that reaches inside the design.
- stage_margins: the worst input path at global route was ``rst_n`` to
  ``u_fill_buffer.port_valid``, where hold repair at global route had put a
  95.9 ps delay cell behind a chain of twelve repair buffers; detailed
  routing gave 34 ps back (+57.8 ps) and sign-off read +59.3 ps. It is
  listed, not mended (see 22c).
- record: the derivative's rows come with its signing run, as the grade's
  did in run 20.
- rc_correlation and power_target: listed in ``signoff/pending`` (see the
  figures of 22c).

The derivative: 22b, pins a piece of edge, commit fd0e46c
---------------------------------------------------------

The layout with release 1.2's pin counts placed at -9.2 ps (the reset
feed-through) and routed at +2.8 ps; the ECO stage added 55 cells on
``rst_n`` to ``miss_valid`` and left +8.0 ps at SS and +10.2 ps of hold at
FF. The same commit laid out again in a clean clone gave the same figures
at every stage (DEF md5 8bd35bb4 there; the signed DEF was overwritten before
its md5 was taken). Sign-off::

    PASS  frozen       1 of 1: pin_order 0 changes
    PASS  slack        setup SS +8.1 ps, hold FF +7.5 ps
    FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or
          pad between: rst_n
    ERROR mutants      the bench did not start: prlimit: failed to execute
          .../mutants/bench0/test=backpressure,sets=256.sh: Text file busy
    ERROR record       no row for kokanee_txc_32k
    SIGNOFF FAIL kokanee_txc_32k (not signed off): 27 passed; failed:
    mutants, electrical, record

The mutants group ran again on its own (``--only mutants``) and passed, 30
of 30 caught; its error was the command failing to start a bench script,
not a finding. The port-buffer failure was a real one: placement's timing
repair had taken ``rst_n``'s input buffer away before the feed-through
gates were built, so ``rst_n`` met the reset AND gate directly. 22b's own
checks were not read: a second layout overwrote the stage databases while
they ran, so their verdicts mix two layouts.

The derivative: 22c, input nets held, commit 79eba68
----------------------------------------------------

With the input ports' nets held during placement's repair
(``hold_input_nets``, the derivative's settings), the feed-through gates
were built as in 22a (``rst_n`` to ``miss_valid`` +3.8 ps placed), and the
layout routed at +4.3 ps at SS and +9.2 ps of hold at FF by the router's
timer, with nothing for the ECO stage to repair. The same commit laid out
in a clean clone gave the same DEF (md5 751a6ddb). Sign-off::

    PASS  slack        36 of 36 items passed
          setup func SS +4.5 ps (rst_n to miss_valid; rst_n to
          u_fill_buffer.port_valid +15.5 ps), TT +22.0, FF +32.0;
          hold func SS +29.0, TT +19.1, FF +9.0 ps; shift setup +3,791 ps
    PASS  clocks       10 of 10: slew 40.5 ps at TT, skew 25.3 ps, port skew
          14.7 ps (at most 46.9), mean arrival 293.5 / 221.5 / 181.5 ps
    PASS  electrical   13 of 13 (port_buffers: 0 ports meet logic unbuffered)
    PASS  frozen       1 of 1: pin_order 0 changes
    PASS  power        101.83 mW at TT on the workload (macros 67.35 mW,
          clock 5.42 mW, leakage 1.87 mW)
    PASS  ir           0.46 % VDD (3.25 mV), 0.44 % VSS
    PASS  routing      656,774 um, 702,137 vias, 0 violations, nothing above M7
    PASS  drc 0, lvs, equiv and rtl (13,114 registers proved), gatesim 24,
          bench 15, coverage 100 % lines and branches, mutants 30 of 30
    PASS  goals        1000 quads a kcycle, hit latency 10 cycles
    ERROR record       runs/signoff.csv has no row for kokanee_txc_32k
    SIGNOFF FAIL kokanee_txc_32k (not signed off): 29 passed; failed: record;
    not applicable: antenna, rebuilt, levels, faults

Own checks on 22c's layout (``build/signoff/32k_own_checks.txt``; the
stage databases and layout netlists were made anew for this layout)::

    PASS scan_shift: 7_eco: 16 chains, 13114 flops, 13120 bits compared
    PASS reset_x: rtl and synth: no unknown control output in 450 cycles,
         24 beats, 32 misses
    PASS slvt_share: synth: 2106 SLVT of 49971 cells, 4.2 %; 7_eco: 6679
         SLVT of 67099 cells, 10.0 % (limit 25 %)
    FAIL rc_correlation: capacitance 8.5 % mean error, 90.7 % of nets within
         20 %; worst sink delay 21.4 % mean error, 52.7 % within 20 % (pending)
    FAIL stage_margins: in2reg clock_tree to global_route lost 43.1 ps of 40,
         3.1 ps over (pending)
    PASS timer_agreement: worst slack, feed-through and port ends within
         3.0 ps at every stage
    FAIL power_target: 101.83 mW (95.4 pJ a cycle) over 98.0 mW (91.8 pJ),
         SRAMs 67.4 mW of it (pending)
    PASS decoders8: 500 quads per thousand cycles, hit latency 11 cycles
         (+decoders=8, +sets=256)
    PASS changed_coverage: all reached, 17 changed code lines in 3 files
    PASS changed_mutants: all 38 mutants of the changed lines caught by the
         12 runs each at 0.937 ns
    PASS capacity: 0 misses in the second visit of 1536 blocks (+sets=256)
    PASS spare_cells: 7_eco: 40 groups, 680 cells, all 8 checks passed

Stage slack by path group (ps, sign-off's timer at SS on each stage's
extraction)::

                     placement  tree   global  detailed  sign-off
    register-register   +24.2   +5.4    +24.0    +58.9     +56.4
    input-register      +62.1  +57.0    +13.9    +18.0     +15.5
    register-output    +111.6  +78.7   +110.2   +107.5    +110.7
    input-output         +3.5   +4.1     +4.2     +4.3      +4.5

The input group's loss at global route is hold repair: two delay cells of
about 110 ps each on ``fill_valid`` to ``u_fill_buffer.port_valid`` (that
stage's report). The path keeps +15.5 ps at sign-off.

The derivative's hand-off views (``make derivative_handoff``) were written
from 22c's layout: mean clock arrival at the registers 277.2 ps at SS and
173.7 ps at FF.

RTL freeze
----------

No report of the first pass called for an RTL change: every path group met
at sign-off, the tag-to-enable path among them (run 21: +157.5 ps routed),
and no check of 22a to 22c failed on the RTL. The derivative's RTL is
frozen at its patch of commit 97d2120 with its outline: 311.040 x
207.360 um, notch 124.416 x 92.880 um, 64,497.3 um2 by sign-off's measure
and 52,941.5 um2 of L. ``DERIVATIVE_OUTLINE`` pins the four numbers from
commit 614243e on, so every layout of this run was made with them.

Release 1.2 and the derivative
------------------------------

Release 1.2's column is the ECO's, from this run (equal to run 18's). Energy
a cycle is power times period.

====================================  ==================  ==================
Figure                                Release 1.2         Derivative (22c)
====================================  ==================  ==================
SRAMs                                 10                  14
Die, bounding (um)                    262.224 x 174.960   311.040 x 207.360
Setup WNS at SS / TT / FF (ps)        +4.3 / +21.9 /      +4.5 / +22.0 /
                                      +32.0               +32.0
Hold WNS at SS / TT / FF (ps)         +29.0 / +17.7 /     +29.0 / +19.1 /
                                      +7.5                +9.0
Clock skew, slew at TT (ps)           18.0, 46.7          25.3, 40.5
Clock latency, mean, SS / FF (ps)     223.5 / 139.6       277.2 / 173.7
                                                          (hand-off)
Power at TT (mW)                      83.99               101.83
  SRAMs (Liberty and estimates)       52.5                67.35
  the rest                            31.5                34.48
Energy a cycle (pJ)                   78.7                95.4
Cells synthesized / placed            49,316 / 62,591     49,971 / 67,099
Flops                                 13,081              13,114
SLVT share routed                     6.5%                10.0%
Cell area (um2)                       8,989.0             9,385.6
Wire length (um), vias                501,016, 641,170    656,774, 702,137
Static IR drop                        0.77% / 0.79%       0.46% / 0.44%
====================================  ==================  ==================

The derivative's power misses its aim by 3.8 mW: the SRAMs take 0.65 mW
more than the aim allows for them and the logic, tree and wires 3.0 mW
more than release 1.2's, since the die is 19% wider and taller. The routed
SLVT share is 10.0% against 4.2% synthesized: the repairs after the tree
swapped cells to SLVT on the longer paths of the wider die.

What failed or went unchecked
-----------------------------

- The derivative is not signed off. Sign-off's record check fails until
  its signing run writes its rows, and three of the project's targets miss
  on 22c, each listed in ``signoff/pending``: the power aim (101.83 mW
  against 98.0 mW), RC correlation of worst sink delay (21.4% mean error,
  52.7% within 20%), and the input group's stage margin from the clock tree
  to global route (43.1 ps against 40 ps).
- 22b's own checks ran while a second layout overwrote the stage databases,
  and some of their layout netlists and stage files were then reused by
  22c's first own-check run; those verdicts were thrown away, the derived
  files deleted, and 22c's own checks run again from scratch (above). Its
  sign-off ran on one layout only.
- The flow marks the placed and routed databases as made when the own
  checks run (make's ``-o``), so a layout redone under a check folder
  leaves that folder's derived files stale. This weakness of the check
  rules is listed, not mended.
- The mutants group of 22b stopped with an error when the command could not
  start one bench script (``Text file busy``). Run again on its own it
  passed; 22c's whole run passed it.
- The data-bank pin check is a white-box check that sign-off's bench
  cannot hold, since sign-off rejects a bench that reaches inside the
  design; it runs only inside the changed-code mutants check.
- ``make derivative_streams`` (release 1.2's twelve bench runs byte-equal
  with the derivative's bench patches at the default set count) ran in
  this run's development tree and passed, with its bad input failing all
  twelve; it is not in CI.
- The derivative's hand-off views were written but not read in a parent
  design, and no scan patterns were generated (no ATPG in the flow).
- ``make derivative_own_faults`` saw each design-dependent bad input fail
  in the derivative's context on 22b's layout (scan shift with a chain
  broken, reset X, 8 decoders, the three stage-margin tables, both
  changed-code checks, the power target on a report of 102.4 mW, the
  capacity case on release 1.2, and the spare-cell check on four bad
  layouts), and again on 22c's, where every one of them failed again.
