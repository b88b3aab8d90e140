25 Release 1.5
===============

Release 1.5 is releases 1.1 to 1.4 with the fill buffer mended, each laid
out again from RTL and signed. The four configurations keep their names,
outlines, pins and SRAMs. Timing, power and IR figures rest on the SRAMs'
typical-only views and the specification's SRAM powers, so they are
estimates.

The fault
---------

The locked testbench now also sends a fill while a taken quad's misses are
still inside the block, whenever no miss is outstanding at the port and none
shows on ``miss_valid`` in that cycle. On release 1.4's RTL its runs
``test=misses`` with seed 1 and ``test=config`` failed, and on releases 1.1
and 1.2 both ``test=misses`` seeds and ``test=config``::

    quad f8 texel 0 is ffbd147b, expected ff297131
    33 misses outstanding

The fill buffer's count of outstanding misses rose with ``miss_issue``, at
the edge that loads the miss register, one edge before the miss shows on
``miss_valid``, and a fill was written whenever that count was not zero. A
fill sampled at that edge was taken as the first miss's answer, each later
fill then answered the miss before its own until a reset, and the block
counted one miss fewer than the L2 held, so under load it let a 33rd miss
out.

The mend
--------

The port register now takes a fill only while the count, less a fill
written at the same edge, holds a miss that has already shown, and drops any
other. Every fill that the register holds is then written, so the write is
the register's valid alone, and the count and the owed-fill count that the
drain reads stay exact (commits fd1f4d9 and e7b89c5). The interface now says
that a miss counts as outstanding from the edge at which ``miss_valid``
shows it. The RTL change is the same in all four configurations, and the
ECO, grade and derivative patches apply to it unchanged.

Before layout, the locked bench's runs passed on each configuration's copy.
On the base, the mend's two changed code lines are reached and its ten
mutants are caught, with ``test=misses`` at seed 15 added to the mutant
check's runs (seeds 1 and 2 never send a stray fill in the cycle after the
last fill while a new miss loads, which the mutant that holds the write low
needs). Equivalence
of each placed netlist and the throughput and latency runs pass in the
sign-off runs below.

A functional ECO on the released layouts was not taken: the base's ECO
stage would have had to change the fill buffer's counters and port register
under release 1.2's ECO, the grade and the derivative, which each start
from the base or release 1.2. A new run from RTL redoes all four with the
flow that signed them, and the frozen checks of the later three hold them to
the new base.

Flow changes on the way
-----------------------

The new RTL gave new netlists, and their first layouts showed five faults of
the flow, each mended before the signing run:

- Feed-through gates. Synthesis of the mended fill buffer built the
  derivative's ``miss_valid`` as a NOR of the miss register's QN and an
  inverted ``rst_n``, and placement's repair put two inverters between
  ``rst_n``'s input buffer and the gate. The feed-through step now passes
  inverter pairs and buffers on its way back to the port, turns a NOR or
  NAND that reads the port inverted into the other kind with an inverter on
  its register input, moves the gate, its buffer and the output's driver
  next to the input's buffer, and sizes them for the output port's own
  path. Global placement had left the derivative's gate 78 um from the two
  ports, and the path missed by 82.8 ps at placement; it now meets there.
  An output that meets timing at placement keeps its gate, since each
  rebuilt gate loads the port net ahead of ``rst_n``'s buffer tree.
- The inverter that the step puts on a register input had its net's name,
  which the netlist cannot hold: the derivative's gate-level simulation,
  equivalence, power and IR runs stopped. The net now has a name of its
  own.
- Hold repair at the global route. With slack in hand, it put three delay
  cells of about 80 ps on ``fill_data`` inputs to ``u_fill_buffer.port_data``
  on the base, and the input group lost 58.2 ps from the tree to the global
  route against that stage's 40 ps. ``hold_in_hand`` is now 0 in every
  configuration, as it had been on the derivative since run 23.
- The derivative's repair after the tree took ``tex_ready``'s input buffer
  away (sign-off's port-buffer rule). The data input nets are held again
  after the feed-through step, without ``clk``, which the tree builder must
  rewire.
- The release 1.2 ECO's hold repair after routing put a buffer beside a
  start cell of the base, and the repair's own legalization moved that cell
  one site (sign-off's frozen check). The start cells now stay locked from
  the ECO's netlist to its end.

Own checks
----------

Two checks judged less than they claimed, and one stage was never judged:

- The RC correlation check gave one verdict for capacitance and worst sink
  delay, and its pending rows named the whole check, so a capacitance miss
  would have passed ``make signoff``. It now gives ``rc_capacitance`` and
  ``rc_sink_delay``, and the rows name the delay half alone.
- The summary of ``make signoff`` excused any failing check with a row of
  its name, so any power figure passed under ``power_target``. A row now
  states, in double quotes, the figure that it excuses, and the summary
  excuses a miss only where the verdict begins with it. Its bad input
  (``tests/cases/own_summary``) gives a capacitance miss and a power figure
  that no row states, with each configuration's rows, and fails.
- The stage-margin check starts from synthesis. Its rows come from
  synthesis's own layout estimate of each path group, with the 80 ps margin
  that synthesis puts on the path added back. A bad table that loses 96 ps
  of 80 from synthesis to placement fails it, and the estimate's reader
  refuses a path line that it can't read.

How it ran
----------

A clean clone of b1a60d9 beside the locked limits, with its build folder
empty, ran ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads. It built
the base from RTL, the release 1.2 ECO on it, the grade and the derivative,
and signed them one after another, with each configuration's own checks
beside the next sign-off run. It ended with exit 2, as the derivative's two
own misses had no pending rows. Commit 64bcc01 added those rows, with their
figures as the run printed them, and ``make signoff_base signoff_bc1_rgb
signoff_1200 signoff_32k`` with the four sign-off runs left as they were
(make's ``-o``) then passed every summary. The release commit 1e9e35c adds
to 64bcc01 only the rows that ``--record`` wrote into ``runs/signoff.csv``.
``make handoff``, ``make eco_handoff``, ``make grade_handoff`` and ``make
derivative_handoff`` wrote the four blocks' views at 1e9e35c with a clean
work tree, and ``signoff run --release`` judged each configuration, two at a
time.

Times of the run (UTC, 8 threads, 15 cores): start 14:57; the four layouts
from RTL to GDS ran side by side, and all four DEFs stood at 15:06;
sign-off ended at 15:24 (base), 15:49 (ECO), 16:11 (grade) and 16:37
(derivative), one at a time; the derivative's own checks ended at 16:50.

Routed DEFs of the run:

=====================================  ========
Configuration                          md5
=====================================  ========
Base (``kokanee_txc``)                 25b50858
ECO (``kokanee_txc_bc1_rgb``)          65ecc2ad
Grade (``kokanee_txc_1200``)           1364fefe
Derivative (``kokanee_txc_32k``)       b9ff592a
=====================================  ========

Sign-off
--------

Each configuration's last lines, from ``build/signoff/*.log``::

    kokanee_txc (base)
    PASS  slack        36 of 36 items passed
          setup func SS +3.9 ps (rst_n to miss_valid), TT +21.6, FF +31.6;
          hold func SS +23.8, TT +12.7, FF +6.4 ps
    PASS  power        84.18 mW on the run test=workload, mode func, corner TT
    PASS  ir           VDD 0.77 %, VSS 0.79 % (at most 3)
    PASS  routing      0 of 64319 signal nets open, 0 violations, 0 shorts
    SIGNOFF PASS kokanee_txc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    kokanee_txc_bc1_rgb (ECO)
    PASS  frozen       placement, pins, pin order, outline: 0 changes
    PASS  clocks       slew 54.9 ps at TT (at most 60), u_head_ctrl.pass_info[122]
    PASS  power        84.23 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS kokanee_txc_bc1_rgb: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

    kokanee_txc_1200 (grade)
    PASS  slack        setup func SS +4.2 ps (rst_n to miss_valid);
          hold func FF +2.2 ps (u_fill_buffer.g_entry[1].block[28] to
          u_fill_buffer.g_entry[11].block[78]/SI)
    PASS  power        94.5 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS kokanee_txc_1200: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

    kokanee_txc_32k (derivative)
    PASS  slack        setup func SS +4.4 ps (rst_n to miss_valid);
          hold func FF +3.6 ps (req_data[6] to u_input_buffer.spare_data[6])
    PASS  power        84.7 mW on the run test=workload,sets=256, mode
          func, corner TT
    PASS  ir           VDD 0.41 %, VSS 0.44 % (at most 3)
    SIGNOFF PASS kokanee_txc_32k: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Own checks
~~~~~~~~~~

The base's (``build/signoff/own_checks.txt``)::

    PASS scan_shift: 7_eco: 16 chains, 13062 flops, 13072 bits compared
    PASS slvt_share: 7_eco: 3873 SLVT of 60526 cells, 6.4 % (limit 25 %)
    PASS rc_capacitance: 7_eco: capacitance 8.1 % mean error, 91.6 % of
         nets within 20 % (bias +3.4 %)
    FAIL rc_sink_delay: 7_eco: worst sink delay 21.2 % mean error, 53.6 %
         of nets within 20 % (bias -8.9 %) (pending)
    FAIL stage_margins: losses: reg2out synthesis to placement lost 88.3 ps
         of 80, 8.3 ps over (pending)
    PASS timer_agreement: worst slack, feed-through and port ends within
         3.0 ps at every stage
    FAIL power_target: 84.18 mW (78.9 pJ a cycle at 0.937 ns) at TT on the
         workload, over 83.8 mW (78.5 pJ), SRAMs 52.4 mW of it (pending)
    PASS changed_coverage: all reached, 2 changed code lines in 1 file
    PASS changed_mutants: all 10 mutants of the changed lines caught by the
         12 runs each at 0.937 ns

The others differ in these lines::

    ECO         FAIL rc_sink_delay 21.2 %, 53.6 % (pending); FAIL
                stage_margins as the base's (pending); FAIL power_target
                84.23 mW (pending); PASS changed_mutants: all 30 caught
    grade       PASS rc_capacitance 8.2 %, 91.5 %; FAIL rc_sink_delay
                21.5 %, 52.9 % (pending); FAIL stage_margins: in2reg
                global_route to detailed_route lost 25.9 ps of 25, 0.9 ps
                over (pending); PASS power_target 94.50 mW, at most 98.9
    derivative  PASS rc_capacitance 8.4 %, 91.0 %; FAIL rc_sink_delay
                21.5 %, 52.8 % (pending); FAIL stage_margins: in2reg
                placement to clock_tree lost 60.8 ps of 50, 10.8 ps over
                (2 losses over their margin: reg2out synthesis to
                placement lost 87.8 ps of 80) (pending); PASS power_target
                84.70 mW, at most 98.0; PASS changed_mutants: all 62
                caught; PASS capacity, spare_cells, floorplan_check,
                early_signoff, placed_equivalence, same_streams

Every other own check passed on every configuration.

Stage margins
-------------

Worst setup slack by path group at SS, in ps, as the stage-margin check
timed each stage. Synthesis's row is its own layout estimate with its
80 ps path margin added back. The margins are synthesis 80, placement 50,
the tree 40, the global route 25 and the detailed route 10.

Base (the ECO's rows are the same up to the detailed route; its ECO stage
gives 30.8, 134.2, 111.7 and 3.8 and its sign-off 35.4, 135.6, 115.7 and
3.9):

==============  ========  ========  ========  ========
Stage           reg2reg   in2reg    reg2out   in2out
==============  ========  ========  ========  ========
Synthesis       84.3      72.6      202.6     -32.9
Placement       40.5      138.8     114.3     3.6
Clock tree      45.4      96.2      111.4     3.7
Global route    28.0      109.3     109.4     3.4
Detailed route  33.5      128.7     111.1     3.8
Sign-off        38.8      127.8     116.6     3.9
==============  ========  ========  ========  ========

Grade (0.833 ns):

==============  ========  ========  ========  ========
Stage           reg2reg   in2reg    reg2out   in2out
==============  ========  ========  ========  ========
Synthesis       74.5      65.1      154.0     -45.7
Placement       26.4      88.5      99.8      2.5
Clock tree      3.0       71.2      76.7      4.1
Global route    25.6      68.2      89.4      3.9
Detailed route  9.6       42.3      70.6      4.0
Sign-off        14.5      44.7      83.9      4.2
==============  ========  ========  ========  ========

Derivative:

==============  ========  ========  ========  ========
Stage           reg2reg   in2reg    reg2out   in2out
==============  ========  ========  ========  ========
Synthesis       80.3      82.2      210.8     -29.6
Placement       56.7      117.0     123.0     4.2
Clock tree      44.0      56.2      104.5     3.8
Global route    33.0      63.2      89.0      4.0
Detailed route  10.6      49.4      103.9     4.3
Sign-off        18.6      48.5      108.1     4.4
==============  ========  ========  ========  ========

Four losses exceed their stage's margin:

- Register to output, synthesis to placement, on the base and the ECO
  (88.3 ps of 80) and the derivative (87.8 ps). Synthesis's estimate
  places nothing, so it does not see how far the output registers stand
  from the ports, and placement's setup repair gives slack beyond its own
  50 ps margin back for power. The group keeps more than 100 ps at every
  later stage.
- Input to register on the grade, global route to detailed route (25.9 ps
  of 25), on ``rst_n``'s paths into register resets and clock-gate
  enables. Placement's repair builds ``rst_n``'s fan-out of some 13,000
  loads as chains of rebuffered inverters up to ten deep, whose wires the
  global route underestimates.
- Input to register on the derivative, placement to the tree (60.8 ps of
  50). Placement times with ideal clocks, and the port budgets count from
  the mean clock arrival at the registers. The worst end at the tree is the
  enable of ``u_back_end.g_stage[1].u_gate``, reached by ``rst_n`` through
  the same chains, whose clock pin arrives at 221.9 ps at SS against the
  budget's reference register at 351.1 ps::

     328.0  679.1 v input external delay
      32.5  725.3 v input10623/Y (BUFx2_ASAP7_75t_SL)
      ...   nine rebuffered inverters and buffers
      44.4 1022.3 ^ u_back_end.g_stage[1].u_gate._02_/Y (NAND2x1p5_ASAP7_75t_SL)
       7.5 1029.8 ^ u_back_end.g_stage[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_SL)
             56.2   slack (MET)      clock tree, SS

A planned buffer tree for ``rst_n``, balanced to the clock gates' early
clock, is the fix that the last two point to. It was not built in this
run. The synthesis figure needs either a placement-aware estimate or a
placement that keeps the slack that it is given; neither was tried.

Release bars
------------

``signoff run --release`` judged each configuration after the hand-off
views, with every recorded figure compared with ``runs/signoff.csv`` at the
release commit's content, the derivative and the base side by side, then
the ECO and the grade::

    kokanee_txc_32k (derivative)
    PASS  frozen       1 of 1 items passed
    PASS  record       19 of 19 items passed
          power_mw 84.697, recorded as 84.697; setup_slack_ns 0.004355,
          recorded as 0.004355; hold_slack_ns 0.003582, recorded as 0.003582
    SIGNOFF PASS kokanee_txc_32k: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

    kokanee_txc (base)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

    kokanee_txc_bc1_rgb (ECO)
    PASS  frozen       5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc_bc1_rgb: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

    kokanee_txc_1200 (grade)
    PASS  frozen       3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS kokanee_txc_1200: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

The four runs ended at 17:59 (derivative and base, 43 minutes side by side)
and 18:37 (ECO and grade).
The sign-off command's release bars pass on every configuration, while the
project's own misses above keep each one from counting as signed off.

Hand-off
--------

The four hand-offs' lines (clock latency is the mean arrival at the
registers in the hand-off views)::

    base        ss 239.8 ps, ff 149.8 ps
    ECO         ss 239.9 ps, ff 149.9 ps
    grade       ss 212.7 ps, ff 133.6 ps
    derivative  ss 298.8 ps, ff 184.5 ps; 40 spare groups listed
    each        manifest of 10 views at commit 1e9e35c, work tree clean

Before and after
----------------

Run 24's columns are the signing run of releases 1.1 to 1.4, this run's the
same configurations with the fill buffer mended and the flow changes above.

=====================================  ================  ================  ================  ================
Figure                                 Base 24 / 25      ECO 24 / 25       Grade 24 / 25     Derivative 24 / 25
=====================================  ================  ================  ================  ================
Setup WNS at SS (ps)                   +4.3 / +3.9       +4.3 / +3.9       +4.5 / +4.2       +4.0 / +4.4
Hold WNS at FF (ps)                    +8.3 / +6.4       +7.5 / +6.4       +8.5 / +2.2       +5.7 / +3.6
Hold WNS at SS (ps)                    +29.0 / +23.8     +29.0 / +23.8     +28.0 / +11.2     +15.2 / +24.3
Clock slew at TT (ps)                  39.5 / 33.0       46.7 / 54.9       37.2 / 40.9       37.2 / 34.5
Port skew (ps)                         9.4 / 7.5         9.4 / 12.5        9.0 / 7.5         12.0 / 8.6
Power at TT (mW)                       83.96 / 84.18     83.99 / 84.23     94.74 / 94.50     85.38 / 84.70
Cells placed                           62,501 / 60,526   62,591 / 60,667   63,291 / 61,545   64,928 / 64,200
SLVT share, routed                     6.5 / 6.4%        6.5 / 6.4%        5.4 / 6.9%        12.0 / 9.5%
Static IR drop                         0.79 / 0.79%      0.79 / 0.79%      0.89 / 0.89%      0.45 / 0.44%
RC capacitance, mean error             7.9 / 8.1%        7.9 / 8.1%        7.9 / 8.2%        8.5 / 8.4%
RC worst sink delay, mean error        21.5 / 21.2%      21.5 / 21.2%      21.6 / 21.5%      21.2 / 21.5%
=====================================  ================  ================  ================  ================

The base lost 0.4 ps of setup at SS on the feed-through and 1.9 ps of hold
at FF, and gained 0.22 mW. Against release 1.2's breakdown of run 24, this
run's ECO draws 0.28 mW more in the clock tree and 0.09 mW more in the
flops, and 0.14 mW less in hold buffers, with 1,924 fewer placed cells; the
fill buffer's own power is unchanged (0.094 mW). The run 24 column's stage
margins were judged from placement on, so its "met" does not compare with
this run's table.

What failed or went unchecked
-----------------------------

- RC correlation of worst sink delay misses on every configuration, for the
  cause shown in runs 06, 10 and 11. Capacitance, now judged on its own,
  meets its bars on all four.
- The stage margins miss on every configuration (above), and the power aim
  on the base and the ECO (84.18 and 84.23 mW against 83.8 mW). Each stands
  in ``signoff/pending`` with the figure it excuses.
- The grade's hold at FF is +2.2 ps, on a scan path between fill-buffer
  entries, and the ECO's clock slew is 54.9 ps at TT at
  ``u_head_ctrl.pass_info[122]`` against the base's 33.0 ps. Both meet
  their limits; the cause of the ECO's slew was not traced.
- The first ``make signoff`` of the run failed the derivative's summary,
  which had no rows for its two new misses; the rows were written from the
  run's own figures.
- ``rst_n``'s fan-out is left to placement's repair, and no buffer tree for
  it is planned.
- Carried and not changed here: the router's markers at the notch's
  request pins, which sign-off passes; the reset feed-through as the worst
  path on every configuration; drain throughput with isolated misses (plan
  review R11); ``make model`` outside CI.
- Not checked: the hand-off views in a parent design, and ATPG.
