16 Clock tree, power steps and the hold margin
===============================================

With the port restatement (run 14) and the first two gated registers (run
15) together, sign-off's power was 84.82 mW, 1.0 mW above the 83.8 mW aim.
The breakdown left the clock tree (5.17 mW), the flops' clock pins
(7.75 mW), setup repair (3.99 mW) and the tag stage's spare register as the
parts that could still move. Each step below was laid out from RTL and
judged by ``signoff run --only power,slack``; the layouts differ from each
other by the step named and nothing else.

- Slew aim of the tree 60 ps at SS (was 45 ps). Sign-off's limit is 60 ps at
  TT, and SS reads about 1.35 times TT on this tree. The leaves were bound
  by slew at 14 to 16 flops each in run 12.
- Power steps of the router (``tools/pnr_hooks.tcl``): setup repair gives the
  slack beyond its margin back, and placement draws each clock gate's
  registers together.
- The tag stage's spare pass register (235 flops) behind a clock gate, loaded
  only in the cycle in which it becomes valid. A second independent review,
  with a lockstep simulation over ten seeds, found no functional fault and
  one timing risk: the enable comes through the tag compare. The repaired
  layout meets it with room (the gate's enable check at SS has +103.9 ps at
  sign-off, from ``u_tag_bank_0`` read data), and the enable now shares
  ``spare_valid_next`` with the valid bit, as the review advised.
- Hold margin from the measured disagreement (below).

==========================  =========  =========  =========  ===========  ============
Figure                      Run 14+15  Slew 60    Power      All three    Hold 5.6 ps,
                            together              steps                   ECO 6.8 ps
==========================  =========  =========  =========  ===========  ============
Power at TT                 84.82 mW   84.52 mW   84.33 mW   83.95 mW     83.98 mW
Clock tree                  928,       915,       1,011,     941,         1,035,
                            5.17 mW    5.15 mW    5.01 mW    4.97 mW      4.79 mW
Flops                       14.10 mW   14.09 mW   14.12 mW   13.76 mW     13.75 mW
Setup repair buffers        4,808,     4,653,     4,600,     4,453,       4,968,
                            3.99 mW    3.89 mW    3.84 mW    3.58 mW      4.01 mW
Hold buffers                6,648,     6,760,     7,333,     7,741,       8,268,
                            0.48 mW    0.50 mW    0.50 mW    0.57 mW      0.55 mW
Combinational logic         7.41 mW    7.08 mW    7.31 mW    7.46 mW      7.27 mW
Cells, less taps and fill   61,567     61,641     62,113     62,393       63,402
SLVT share                  10.5%      6.9%       5.3%       5.3%         6.5%
Setup SS / TT / FF (ps)     4.3 /      4.4 /      4.4 /      4.0 /        4.2 /
                            22.0 /     22.0 /     22.0 /     21.7 /       21.9 /
                            32.0       32.1       32.0       31.8         31.9
Hold SS / TT / FF (ps)      22.3 /     29.8 /     27.0 /     27.8 /       29.0 /
                            18.0 /     18.4 /     17.7 /     18.5 /       18.7 /
                            7.6        8.1        8.6        8.4          11.2
Overflow after repair       4          0          1          2            3
Wire (um)                   488,959    488,103    494,485    495,684      500,705
==========================  =========  =========  =========  ===========  ============

The first column is commit 53b01fc, the flow of run 14 with the two gated
registers of run 15. The next two add one step each. "All three" adds both
steps and the tag spare together, which is the release's design but for the
hold margin. The last column adds the hold margins of the first derivation
below.
The slew aim bought 0.3 mW, most of it in combinational logic and repair
rather than in the tree, whose leaves stayed at 915 buffers: they are bound
by the clustering, not by slew, at this aim. The power steps shortened the
clock wire (switching in the tree 3.01 to 2.88 mW) but added 80 buffers.

Hold margin
-----------

The timer agreement check (``make timer_agreement``) compares each stage's
hold reading at FF with sign-off's on the finished layout, over the 12,789
ends that sign-off finds within 30 ps, on the layout of commit 53b01fc:

==============  ======  =====  =====  =====
Stage reading   Median  95%    99%    Most
==============  ======  =====  =====  =====
Clock tree      0.1     2.4    11.5   78.5
Global route    0.5     3.3    5.6    18.5
Detailed route  0.6     1.7    2.8    6.8
==============  ======  =====  =====  =====

A positive figure is how far the stage's reading runs ahead of sign-off's.
Hold is repaired at the clock tree and the global route with one margin,
and at the ECO stage on extracted wires. A first derivation took the global
route's 99th percentile, 5.6 ps, and had the ECO stage pad every end within
the routed reading's largest gap, 6.8 ps (was 0 ps, misses only). Sign-off
then read 11.2 ps at FF, but the ECO stage put 1,976 hold buffers into the
routed database, and its incremental route left three markers between two
request-port nets (``net7775``, ``net7812``) on M6 at (156.0, 95.5) um. Sign-off's
routing and DRC checks failed on them (rule M6.S.2, 40 nm spacing):

::

    FAIL  drc          fail rule/M6.S.2: 2 of 'Min. horizontal spacing between M6 : 40nm'
                       at (156.02, 95.50) in kokanee_txc, (155.99, 95.50)
    FAIL  routing      fail rules/Lef58SpacingEndOfLine/M6: 1 ... net7775 and net7812

The ECO stage therefore mends misses only, as before, and the margin at the
tree and the global route covers the global route's overstatement at its
99.9th percentile, 10.1 ps. Thirteen of the 12,789 ends lie beyond it, for
the ECO stage to catch if they miss. That is close to the round 10 ps of run
12, now with a measurement behind it, and it keeps the hold buffers of the
"All three" column.

The same check judged the timers on the same parasitics: the router's worst
slack, the feed-through and every port end agree with sign-off's within 3 ps
at every stage (largest gap 1.7 ps), against 41.9 to 48.3 ps before the
restatement.

Stage margins by path group
---------------------------

The stage-margin check now judges each path group. Register paths stayed
within every margin on both layouts that it ran on, but input-to-register
paths lost more than the clock tree's 40 ps at the global route:

==========================  =======  =======  =======  =======  ========
Layout, group               Place    Tree     Global   Routed   Sign-off
==========================  =======  =======  =======  =======  ========
53b01fc, reg2reg            44.2     83.2     45.2     71.9     87.9
53b01fc, in2reg             127.8    130.7    67.2     78.8     80.3
Hold 5.6 ps, reg2reg        42.0     60.5     41.9     60.9     72.3
Hold 5.6 ps, in2reg         118.9    118.4    45.4     75.9     81.4
==========================  =======  =======  =======  =======  ========

The in2reg losses from the tree to the global route were 63.5 ps and 73.0
ps, on the reset's buffer tree: ``rst_n`` to ``u_fill_buffer.outstanding[5]``
on the first layout, and to the fill entries' clock-gate enables on the
second, where an INVx1 and an AO32x1 on long wires take 72 and 98 ps. The
placement estimate reads that tree's long nets short, the same cause as the
open worst-sink-delay correlation, and on the second layout the router's
power step also gave back slack beyond the global route's margin on these
paths, which keep 45 ps there. The check failed on both. On the release
layout, with the hold margin at 10.1 ps, the same step lost 28.1 ps of 40 and
the check passes (run 17), so no row stands in ``signoff/pending``.

Not checked here: sign-off's routing and DRC checks on the first four
layouts. The release run (run 17) carries the "All three" design with the
10.1 ps margin.
