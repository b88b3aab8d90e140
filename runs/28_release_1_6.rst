28 Release 1.6
==============

Release 1.6 is release 1.5 laid out again with a flow that keeps the stage
margins after placement, and with an own-check summary whose pending rows
excuse only the misses that they state. The RTL, outlines, pins and SRAMs of
the four configurations are release 1.5's. Timing, power and IR figures rest on
the SRAMs' typical-only views and the specification's SRAM powers, so they are
estimates.

What changed
------------

- The own-check summary (``checks/own_summary.sh``) excuses a failing verdict
  only where every miss that it names equals, in full, a miss that the
  check's pending row states in double quotes. The stage-margin check gives
  each loss over its margin, and each missing figure, as a miss of its own,
  joined by "; ". Before, a row that stated the worst loss excused a verdict
  that named a second loss in parentheses. The bad inputs in CI
  (``checks/own_summary_faults.sh``) hold that form for the base's and the
  derivative's rows, and build from each configuration's own row a verdict
  with one loss more; the release 1.5 summary passed both of the first two.
- Placement times each clock gate's clock pin 40 + 14 ln N ps ahead of its N
  registers, as the tree will clock it, in its repair and in the stage-margin
  check's placement row (``flow/clock_gate_model.tcl``, derived in run 26).
- The global route's setup repair and the functional ECO's keep the slack
  that they find (no power steps there).
- The clock tree's skew aim is 25 ps, from 20, which took 0.8 mW off the base.
- The functional ECO takes each path group's worst slack on the base's
  extracted wires before the new netlist, holds ``rst_n``'s buffer network
  where it gives it no new loads, and sizes new cells on paths that fall more
  than the detailed route's margin below their group
  (``flow/eco_margins.tcl``). Without it the ECO's repairs strung a buffer
  into ``rst_n``'s network while trying to reach the feed-through's margin,
  and its new reset path to ``u_merge.slot_bc1_opaque`` stood 22.1 ps below
  the input group.
- Placement buffers the derivative's wires longer than 100 um
  (``max_wire_length``; no limit on the other three). Run 27 traced the
  derivative's loss of 11.7 ps of 10 from the detailed route to sign-off to
  an SRAM read-data net with a 148 um run on M5, which sign-off's parasitics
  read 33.6 ps slower than the router's.
- A buffer tree of ``rst_n``'s own (``flow/reset_tree.tcl``) is an option,
  off: it did not keep the margins (run 26).

How it ran
----------

A clean clone of 40e0885 beside the locked limits, with its build folder
empty, ran ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads from 02:23
UTC on 2026-12-23. It laid the four configurations out from RTL and signed
them. The four layouts ran side by side and all four routed DEFs stood
at 02:27; sign-off ended at 02:35 (base), 02:45 (ECO), 02:54 (grade) and
03:06 (derivative), one at a time, each configuration's own checks beside the
next sign-off run, and the derivative's own checks ended at 03:14. The base's, ECO's and grade's summaries passed. The
derivative's failed, with exit 2, on three misses that its pending rows did
not state: its register-to-output loss from synthesis (91.3 ps of 80, 87.5 in
run 27), its worst sink delay (20.8%, 54.9%), and a new one, its timer
agreement at the tree (port ends 4.4 ps off, against 3). Commit 4bb54c1 added
those rows with the figures as the run printed them, and ``make signoff_32k``
with the four sign-off runs left as they were (make's ``-o``) then passed
the derivative's summary at 03:19. The release commit 236730c adds to
4bb54c1 the rows that ``--record`` wrote into ``runs/signoff.csv`` and the
pictures that ``make runs/layout.png runs/layout_1200.png
runs/layout_32k.png`` drew from the routed DEFs. The commits between 40e0885
and 236730c change only pending rows, documents and records.

Routed DEFs of the run (md5, first eight digits). The base's, the ECO's and
the grade's are run 27's, as their settings did not change; the derivative's
equals that of a trial layout made at the same commit before the run.

=====================================  ========
Configuration                          md5
=====================================  ========
Base (``kokanee_txc``)                 580fdb60
ECO (``kokanee_txc_bc1_rgb``)          864a1d2f
Grade (``kokanee_txc_1200``)           2c01c3f1
Derivative (``kokanee_txc_32k``)       7ae1dd04
=====================================  ========

Sign-off
--------

::

    SIGNOFF PASS kokanee_txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kokanee_txc_bc1_rgb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kokanee_txc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kokanee_txc_32k: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks
----------

Each summary passed; its failing verdicts, each on its pending row::

    base        FAIL rc_sink_delay: 7_eco: worst sink delay 21.4 % mean error, 53.0 % of nets
                within 20 % (bias -9.4 %) (pending)
                FAIL stage_margins: losses: reg2out synthesis to placement lost 88.4 ps of 80,
                8.4 ps over (pending)
    ECO         FAIL rc_sink_delay: 8_bc1_rgb: ... 21.4 % mean error, 52.8 % ... (pending)
                FAIL stage_margins: the base's loss, 88.4 ps of 80 (pending)
    grade       FAIL rc_sink_delay: 7_eco: ... 21.4 % mean error, 52.5 % ... (pending)
                PASS stage_margins: losses: worst reg2out global_route to detailed_route lost
                16.5 ps of 25, 8.5 ps to spare
    derivative  FAIL rc_sink_delay: 7_eco: worst sink delay 20.8 % mean error, 54.9 % of nets
                within 20 % (bias -8.1 %) (pending)
                FAIL stage_margins: losses: reg2out synthesis to placement lost 91.3 ps of 80,
                11.3 ps over (pending)
                FAIL timer_agreement: agreement: clock_tree ss_max port endpoints off by -4.4 to
                0.1 ps (pending)

The other checks passed: 9 of the base's, 9 of the ECO's, 10 of the grade's
and 15 of the derivative's. Capacitance meets its bars on all four (7.8%,
7.8%, 8.1% and 8.5% mean error; 92.4%, 92.4%, 91.7% and 90.8% within 20%).
SLVT share, routed: 5.9%, 5.9%, 6.4% and 20.1%. Power at TT on the workload:
83.39, 83.43, 93.66 and 84.99 mW.

Stage margins
-------------

Worst setup slack by path group at SS, in ps, as the stage-margin check timed
each stage. Synthesis's row is its own layout estimate with its 80 ps path
margin added back; placement's row times the clock gates' clock pins ahead, as
placement did. The margins are synthesis 80, placement 50, the tree 40, the
global route 25, the detailed route 10 (and the ECO stage 10). The ECO's
table is the base's up to the detailed route.

==============  =======  ======  =======  ======
Base            reg2reg  in2reg  reg2out  in2out
==============  =======  ======  =======  ======
synthesis       84.3     72.6    202.6    -32.9
placement       45.5     84.9    114.2    3.8
clock tree      45.8     129.0   131.5    4.2
global route    30.2     135.5   130.6    4.2
detailed route  38.7     138.4   123.0    4.4
sign-off        45.1     141.8   126.6    4.5
==============  =======  ======  =======  ======

==============  =======  ======  =======  ======
Grade           reg2reg  in2reg  reg2out  in2out
==============  =======  ======  =======  ======
synthesis       74.5     65.1    154.0    -45.7
placement       28.4     86.6    96.1     2.9
clock tree      4.0      53.0    71.7     3.0
global route    25.0     31.0    79.7     3.0
detailed route  27.3     61.6    63.2     2.9
sign-off        32.8     66.0    69.3     3.2
==============  =======  ======  =======  ======

==============  =======  ======  =======  ======
Derivative      reg2reg  in2reg  reg2out  in2out
==============  =======  ======  =======  ======
synthesis       80.3     82.2    210.8    -29.6
placement       44.5     88.8    119.5    4.1
clock tree      57.2     51.1    83.3     4.0
global route    54.4     60.0    103.7    4.2
detailed route  61.1     90.3    100.7    4.5
sign-off        70.8     91.5    107.2    4.6
==============  =======  ======  =======  ======

The ECO's rows after the detailed route: ECO stage 38.7 / 133.3 / 123.2 / 4.4,
sign-off 45.1 / 139.3 / 124.7 / 4.5; its input group loses 5.1 ps of 10
from the detailed route to the ECO stage. A loss is judged against the margin of the stage that it
leaves. The closest to a margin from placement on: base, register group from
the tree to the global route, 15.6 ps of 40; grade, register-to-output group
from the global route to the detailed route, 16.5 ps of 25, and input group
from placement to the tree, 33.6 ps of 50; derivative, input group from
placement to the tree, 37.7 ps of 50. From the detailed route to sign-off
every group of every configuration gains, the derivative's register group by
9.7 ps, where run 27 lost 11.7.

Timer agreement
---------------

The derivative's check, router's timer against sign-off's on the same
parasitics with the port delays restated by corner (slack in ps; port ends
off, router less sign-off: least, mean, most)::

    clock_tree     ss_max  restated   4.0 / 4.0   port ends  -4.4  -4.1   0.1
    global_route   ss_max  restated   4.2 / 4.2   port ends  -0.3  -0.1   0.2
    detailed_route ss_max  restated   4.5 / 4.5   port ends   0.0   0.4   0.6

In run 27 the same row at the tree read -0.1, 0.1 and 0.5. The offset is near
4 ps at every port, input and output alike, while the register ends agree
(median 0.0), which points at the clock arrival at the port delays'
reference pin; that was not traced further.

Release bars
------------

``signoff run --release`` judged each configuration after the hand-off
views, in the signing clone at 236730c with a clean work tree, with every
recorded figure compared with ``runs/signoff.csv`` at that commit, the
derivative and the base side by side from 03:20 to 03:40 UTC, then the ECO
and the grade to 04:01::

    kokanee_txc_32k (derivative)
    PASS  frozen       1 of 1 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc_32k: 30 passed; not applicable: antenna, rebuilt, levels, faults

    kokanee_txc (base)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    kokanee_txc_bc1_rgb (ECO)
    PASS  frozen       5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc_bc1_rgb: 30 passed; not applicable: antenna, rebuilt, levels, faults

    kokanee_txc_1200 (grade)
    PASS  frozen       3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off command's release bars pass on every configuration, while the
project's own misses above keep each one from counting as signed off.

Hand-off
--------

``make handoff``, ``make eco_handoff``, ``make grade_handoff`` and ``make
derivative_handoff`` wrote the four blocks' views at 236730c in the signing
clone, with a clean work tree, from 03:19 to 03:20 UTC, without laying any
layout out again. Their lines (clock latency is the mean arrival at the
registers in the hand-off views)::

    base        ss 215.5 ps, ff 134.7 ps
    ECO         ss 215.5 ps, ff 134.8 ps
    grade       ss 234.4 ps, ff 146.3 ps
    derivative  ss 262.8 ps, ff 164.3 ps; 40 spare groups listed
    each        abstract with 40 obstructions inside the L, notch left free;
                manifest of 10 views at commit 236730c, work tree clean

Before and after
----------------

Run 25's columns are release 1.5's signing run, this run's the same
configurations with the flow changes above.

=====================================  ================  ================  ================  ================
Figure                                 Base 25 / 28      ECO 25 / 28       Grade 25 / 28     Derivative 25 / 28
=====================================  ================  ================  ================  ================
Setup WNS at SS (ps)                   +3.9 / +4.5       +3.9 / +4.5       +4.2 / +3.2       +4.4 / +4.6
Hold WNS at FF (ps)                    +6.4 / +7.3       +6.4 / +4.3       +2.2 / +6.5       +3.6 / +3.8
Hold WNS at SS (ps)                    +23.8 / +25.6     +23.8 / +19.4     +11.2 / +20.4     +24.3 / +27.3
Clock slew at TT (ps)                  33.0 / 37.9       54.9 / 37.8       40.9 / 41.3       34.5 / 42.7
Port skew (ps)                         7.5 / 12.9        12.5 / 12.9       7.5 / 10.0        8.6 / 12.3
Power at TT (mW)                       84.18 / 83.39     84.23 / 83.43     94.50 / 93.66     84.70 / 84.99
Cells placed                           60,526 / 59,244   60,667 / 59,343   61,545 / 60,462   64,200 / 62,753
SLVT share, routed                     6.4 / 5.9%        6.4 / 5.9%        6.9 / 6.4%        9.5 / 20.1%
Static IR drop                         0.79 / 0.79%      0.79 / 0.79%      0.89 / 0.89%      0.44 / 0.42%
RC capacitance, mean error             8.1 / 7.8%        8.1 / 7.8%        8.2 / 8.1%        8.4 / 8.5%
RC worst sink delay, mean error        21.2 / 21.4%      21.2 / 21.4%      21.5 / 21.4%      21.5 / 20.8%
RC worst sink delay, within 20%        53.6 / 53.0%      53.6 / 52.8%      52.9 / 52.5%      52.8 / 54.9%
=====================================  ================  ================  ================  ================

The base's worst-sink-delay figures are 0.2 points worse in mean error and
0.6 points in share than in run 25, and the ECO's and grade's share too; the
derivative's are better. The derivative's power rose by 0.29 mW with its
buffers on long wires, and its SLVT share by 10.6 points.

What failed or went unchecked
-----------------------------

- RC correlation of worst sink delay misses on every configuration, for the
  cause shown in runs 06, 10 and 11; capacitance meets its bars on all four.
- Register to output loses more than synthesis's 80 ps on the way to
  placement on the base, the ECO (88.4 ps) and the derivative (91.3 ps).
  Synthesis's estimate does not see how far the output registers stand from
  the ports, and placement's repair gives slack beyond its own margin back
  for power. This run did not address it.
- The derivative's timer agreement at the tree, 4.4 ps against 3, above.
- Why sign-off's parasitics read the long M5 run of run 27 33.6 ps slower
  than the router's was not traced beyond the resistor counts; the 100 um
  limit was set from that one net and not fitted.
- The clock-gate model's figures were fitted on the base's tree of run 25 and
  serve the grade and derivative unchanged; the earliest gates run about 30 ps
  ahead of the fit.
- The hand-off views were not read in a parent design. ATPG was not run.
- Carried: the router's markers at the notch's request pins, which sign-off
  passes; the reset feed-through as the worst setup path; drain throughput
  with isolated misses (plan review R11); ``make model`` outside CI.
