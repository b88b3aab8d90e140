26 Stage-margin trials
======================

Release 1.5's layouts (run 25) lost more than a stage's margin in the input
group of the grade (global route to detailed route, 25.9 ps of 25) and of the
derivative (placement to the tree, 60.8 ps of 50), and the base's and ECO's
power rose to 84.18 and 84.23 mW. These trials looked for the cause and the
flow change that mends it. Each ran the flow from RTL at 8 threads in a build
folder of its own, from commits 56756d7 to 066395e with the settings named
below changed in the work tree, and timed each stage as ``make
stage_margins`` does (synthesis's row is its own estimate). Power is sign-off's
figure at TT on the workload from ``signoff run --only power``; no trial had a
whole sign-off, so the detailed route to sign-off step is not in these
tables. Timing and power rest on the SRAMs' typical-only views, so they are
estimates.

With both options off, the three layouts were run 25's to the routed DEF's
checksum (25b50858, b9ff592a, 1364fefe).

What the input group loses
--------------------------

Behind its input buffer ``rst_n`` reaches 227 gate inputs (148 that read it
true, 79 inverted, and the gates on three outputs) through 34 buffers and
inverters from synthesis, which placement's repair grows to 77. They are the
synchronous resets of the control registers and the enables of the clock
gates, not the 13,000 loads that run 25's record states.

Placement times with ideal clocks, so the enable of a clock gate is timed
against the same clock edge as the registers. The tree then clocks each gate
ahead of its registers by the insertion of the gate's own branch. On run 25's
base, at SS after the tree, the 113 gates' clock pins arrive 51 to 147 ps
before the mean register arrival, and the more registers a gate clocks the
earlier it is:

=================  =====  ==============  ============
Registers a gate   Gates  Mean early (ps)  Range (ps)
=================  =====  ==============  ============
9 to 26            4      90.2            56.2 to 124.4
32                 16     76.0            50.9 to 95.6
53 to 54           48     87.7            59.8 to 96.0
128                37     112.1           78.1 to 121.6
162 to 520         8      121.9           85.1 to 147.3
=================  =====  ==============  ============

About 40 + 14 ln N ps for N registers fits them within about 30 ps. An input
path that ends at a gate's enable therefore loses that much at the tree,
whatever drives it, and ``rst_n`` and ``tex_ready`` end at such enables. On
the derivative the worst end after the tree was
``u_back_end.g_stage[1].u_gate``'s enable (run 25).

Trials
------

Losses in ps from placement on, with their margins (placement 50, tree 40,
global route 25); an asterisk marks a loss over its margin. "in2reg P-T" is
the input group from placement to the tree, and so on.

1. Reset tree, built before repair with its branches held, the input
   buffer's net free: base in2reg P-T 67.5*, G-D 32.5*; derivative in2reg
   P-T 66.4*; grade within its margins. A faster ``rst_n`` raises the input
   group at placement, while the gates' early clock sets it after the tree.
2. Reset tree after repair and the feed-through step, every net and cell of
   it held: the derivative's placement ended at -115.3 ps. A branch buffer
   drove 48.6 fF of wire across half the die in 170 ps, where repair's chains
   of repeaters had kept each wire short.
3. Reset tree as in 1 with every clock gate's clock pin 90 ps ahead at
   placement: base in2reg P-T 66.8* (its worst gate is 150 ps early, and
   repair strung three repeaters ahead of the tree), reg2reg G-D 27.2*; the
   derivative within its margins; the grade missed setup by 11.4 ps after
   routing.
4. No reset tree, each gate's clock pin 40 + 14 ln N ps ahead at placement:
   derivative and grade within their margins; base in2reg T-G 44.5*. The
   global route's repair gave 57 ps of a gate's enable path back for power
   (a NAND2x1p5 to xp5 and two BUFx12f to x6f), which the tree's 40 ps
   margin does not cover. Base power 84.18 mW.
5. As 4 with 30 + 14 ln N: base within its margins, 84.28 mW. With 50 +
   14 ln N: base reg2reg T-G 46.3*, 84.29 mW. As 4 with no power steps in
   the global route's repair: base within its margins with every later loss
   a gain, 84.19 mW.
6. Power, on 5's last flow: the power weighting of repair doubled, 84.21 mW;
   the tree's slew aim 70 ps in place of 60, 84.27 mW and reg2out G-D 40.2*;
   its skew aim 30 ps in place of 20, 83.35 mW and reg2reg G-D 37.2*; skew
   aim 25 ps, 83.39 mW, base within its margins. The same skew aims with
   30 + 14 ln N gave reg2out G-D 30.8* (skew 30, 83.10 mW) and 84.12 mW
   (skew 25).

The skew aim sets how far the tree builder balances its leaves: at 20 ps it
added buffers that drew 0.8 mW. Sign-off's clock checks passed at 30 ps
(clocks, slack and electrical on the base, ``signoff run --only``).

The flow taken
--------------

Commit 066395e: each clock gate's clock pin 40 + 14 ln N ps ahead at
placement, in its repair and in the stage-margin check's placement row
(``flow/clock_gate_model.tcl``); no power steps in the global route's setup
repair; the tree's skew aim 25 ps; the reset tree an option, off. Its losses,
in ps, from that commit's layouts before sign-off:

=====================  ======  =======  =======  =======  =======
Step (margin)          Config  reg2reg  in2reg   reg2out  in2out
=====================  ======  =======  =======  =======  =======
Placement to tree (50)  base   -0.3     -44.1    -17.3    -0.4
Tree to global (40)     base   15.6     -6.5     0.9      0.0
Global to detailed (25) base   -8.5     -2.9     7.6      -0.2
Placement to tree (50)  grade  24.4     33.6     24.4     -0.1
Tree to global (40)     grade  -21.0    22.0     -8.0     0.0
Global to detailed (25) grade  -2.3     -30.6    16.5     0.1
Placement to tree (50)  deriv  -9.4     34.2     41.3     -0.4
Tree to global (40)     deriv  -6.8     -34.2    -33.9    -0.1
Global to detailed (25) deriv  -26.4    -2.6     17.0     -0.4
=====================  ======  =======  =======  =======  =======

Synthesis to placement still loses more than 80 ps in the register-to-output
group (base 88.4, derivative 87.5), which this work did not address. The
derivative's worst-sink-delay correlation on its own extraction was 20.6 %
mean error with 56.3 % of nets within 20 % (trial 4's layout, which the
derivative kept in 5 and 6). The signing run is run 27.
