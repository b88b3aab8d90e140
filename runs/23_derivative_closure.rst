23 32 KB derivative: closure of the stage margin and the power aim
====================================================================

Run 22 left the derivative (``kokanee_txc_32k``) with every sign-off check
passing but the record, and with three misses of the project's own checks:
the input group's stage margin from the clock tree to the global route
(43.1 ps lost of 40), the power aim (101.83 mW against 98.0 mW) and the RC
correlation of worst sink delay. This run traced the first two to their
causes, mended them, and laid the derivative out and signed it again. Timing,
power and IR figures rest on the SRAMs' typical-only views and the
specification's SRAM powers, so they are estimates.

How it ran
----------

- 23a. Run 22c's RTL with the global route's hold change (the flow of commit
  5ffbf64), laid out in a clone of its own at 8 threads and signed with the
  whole sign-off command; the stage-margin check ran on its layout.
- 23b. 23a with a clock gate in front of each data way's SRAM (the RTL of
  commit 3cd16bb, with the bench before its ``+scan_reset`` run), laid out
  and signed the same way.
- 23c. Commit e1f0970 in the development tree: ``make derivative_layout``
  gave 23b's DEF byte for byte (md5 a21f4f1c), then ``make signoff_32k`` ran
  the sign-off command, the derivative's own checks and the checks that moved
  out of CI (floorplan, early run, placed equivalence, streams). The figures
  below are 23c's unless a line names another run.
- Releases 1.1, 1.2 and 1.3 were laid out again in a clone with the flow
  scripts of commit e1f0970: their routed DEFs are byte-identical to run
  20's (md5 7c74c900, 26e986db and 7a6dc088).

Stage margin of the input group
-------------------------------

In 22c the input group's worst path at global route was ``fill_valid`` to
``u_fill_buffer.port_valid``, with two delay cells behind the reset AND gate
that the global route's hold repair had added::

    469.0  795.1 v input external delay
     63.4  884.1 v rebuffer7910/Y (BUFx2_ASAP7_75t_L)
     59.8  944.0 v u_fill_buffer._0656_/Y (AND2x2_ASAP7_75t_L)
    108.7 1052.6 v hold26195/Y (HB4xp67_ASAP7_75t_R)
    109.6 1162.3 v hold28871/Y (HB4xp67_ASAP7_75t_R)
          1162.3   data arrival time
            13.9   slack (MET)          global route, SS

The repair steps of the global route were replayed on 22c's tree database,
with this end's slack printed after each step. Its hold slack at FF was
22.2 ps after the global route and stayed there through repair_design and
setup repair, against the hold margin of 10.1 ps, and its setup slack at SS
was 222.6 ps. The hold repair then padded it to 100.4 ps of hold slack and
took its setup slack down to 12.5 ps. This end never missed the margin: the
router's hold repair keeps slack in hand beyond the margin wherever setup
slack allows, unless told to pad only the ends that miss it. On 22c that
step inserted 3,179 hold buffers, against 741 when it pads only the ends
under the margin. Timed as sign-off times it, one corner a session, the
end's hold slack at FF was 41.5 ps at the tree stage and 100.0 ps at the
global route, so its capture clock, 35 ps ahead of the port budget's
reference register, never made it a hold risk. In release 1.1 (run 23's
rebuilt base) the same end has 20.4 ps and 23.6 ps of hold slack at FF at
those stages, 221.2 and 206.6 ps of setup slack at SS, and no delay cell;
its input group's worst use there is 28.1 ps of 40, on ``rst_n`` to a FIFO
head's clock gate.

The fix is a setting, ``hold_in_hand``, that the released configurations
keep at 1 and the derivative sets to 0, so that the global route's hold
repair pads only the ends that miss the margin (commits ff3b113 and
5ffbf64). The locked budgets and the stage margins are unchanged. After it,
the same end at global route (23c)::

    469.0  801.5 ^ input external delay
     44.2  858.2 ^ input9792/Y (BUFx5_ASAP7_75t_L)
     74.4  932.5 ^ u_fill_buffer._0653_/Y (AND2x2_ASAP7_75t_R)
            238.1   slack (MET)          global route, SS
             12.0   slack (MET)          hold, global route, FF

The input group's worst path at global route is now ``tex_ready`` to the
output stage's clock gate, +70.6 ps. Stage slack by group (SS, ps)::

    WNS (ps)          reg2reg  in2reg  reg2out  in2out      22c in2reg
    placement            11.7    78.8     76.9     3.7            62.1
    clock_tree           44.0    49.5     44.2     3.8            57.0
    global_route         30.5    70.6     82.9     3.9            13.9
    detailed_route       67.7    61.0     91.4     3.9            18.0
    signoff              80.1    65.5     96.0     4.0            15.5

    PASS stage_margins: losses: worst in2out detailed_route to signoff
         lost -0.1 ps of 10, 10.1 ps to spare

23a, with the hold change alone, passed the check too (input group 57.0 ps
at the tree, 79.6 ps at global route). Sign-off's hold at FF fell from
+9.0 ps (22c) to +4.3 ps (23a) and +5.7 ps (23c), still met: the margin was
set to cover what the global route's reading overstates, and nothing more.

Power
-----

22c's breakdown against release 1.2's (run 18), mW at TT on the workload:

=============================  ============  =========  =========  =========
Kind                           Release 1.2   22c        23a        23c
=============================  ============  =========  =========  =========
SRAMs by Liberty               30.465        43.353     43.354     27.288
  of it clock pin internal     28.715        40.186     40.186     24.580
SRAM estimates                 22.000        24.000     24.000     24.000
Clock tree buffers             4.805         5.212      5.210      5.265
Clock gates                    0.231         0.208      0.208      0.221
Flops                          13.780        13.800     13.802     13.762
Setup repair buffers           3.916         5.271      5.270      4.922
Hold buffers                   0.542         0.641      0.430      0.507
Port buffers                   0.860         0.956      0.963      0.912
Other logic                    7.392         8.392      8.390      8.503
Sign-off power                 83.994        101.834    101.628    85.379
Budget, SRAMs counted once     53.940        59.774     59.569     58.926
=============================  ============  =========  =========  =========

Other logic is the combinational cells with the remapped gates and the slew
repair. The whole breakdown of 23c is ``runs/23_power_breakdown.txt``.

What was looked at in 22c's layout:

- The long horizontal runs across the west leg's columns in run 22's
  picture are the fill block's write data and the data banks' addresses
  (``wd_in`` and ``addr_in`` of the eight data SRAMs, nets of 150 to 370 um
  with up to eight loads). The write data moves only on a fill, so they cost
  wire but little power.
- The setup repair's buffers drew 1.35 mW more than in release 1.2. 2.58 mW
  of the 5.27 mW sits on the crossbar's registers' fan-out to the sixteen
  decoders, which spread along the south band of a die 19% wider.
- The clock tree drew 0.41 mW more, with the mean arrival at 293.5 ps
  against 223.4 ps: a deeper tree in the larger die.
- The SRAMs' clock pins drew 40.19 mW. The Liberty views charge 1.345 pJ a
  clock edge whether or not the SRAM is enabled, and the data ways are
  enabled in 16% (way 1) to 49% (way 0) of the workload's cycles.

Attempts:

1. Hold padding (23a). The global route's hold change above took 2,438 hold
   buffers out and 0.21 mW (101.63 mW). Kept, for the stage margin.
2. Threshold-voltage and power recovery. ``repair_timing -recover_power
   100`` after the global route's repairs, tried on 22c's tree database,
   changed no cell: the router's power steps already give the slack beyond
   each margin back for power (run 16), and all of the logic's leakage at TT
   is 0.07 mW. Not laid out. The routed SLVT share rose from 10.0% to 12.0%
   in 23c, within the limit of 25%.
3. Way clock gates (23b, 23c). The RTL change of commit 3cd16bb puts each
   data way's SRAM behind a clock gate whose enable is the way's chip
   enable, with the power report above as its reason. Sign-off's power fell
   from 101.63 to 85.38 mW (80.0 pJ a cycle), under the aim of 98.0 mW. Of
   the 16.25 mW saved, 15.61 mW is the Liberty clock energy of idle SRAMs,
   which sign-off counts on top of the specification's SRAM estimates; 0.46
   mW is the switching of the nets that the SRAMs drive, whose read data no
   longer turns to X between reads, and 0.18 mW is the logic. Against the
   budget that counts the SRAMs once, the change took 0.64 mW off, and the
   derivative stands 4.99 mW above release 1.2 on that measure, in a die 19%
   larger each way. Release 1.1 left its idle FIFO SRAMs ungated because
   that would cut only the doubly counted energy (``signoff/pending``); the
   derivative's aim is stated on sign-off's figure, which counts the SRAMs
   as it does for release 1.1, so the split above belongs to the result. The gates' enable meets its setup with +164.2 ps at
   placement and +106.9 ps at sign-off; the tag-to-enable path to the SRAMs'
   chip enables has +137.5 ps at placement. The worst read path from a data
   SRAM has +80.1 ps at sign-off (+56.4 ps in 22c).

The clock tree's structure was not changed: no report tied its 0.41 mW over
release 1.2 (22c) to a cause that a setting would remove.

Before this layout, the gated RTL passed the bench at 16 decoders (1,000
quads a kcycle, hit latency 10 cycles), the changed-code coverage of its 36
lines and all 62 mutants of them, and the equivalence proofs of the
synthesized and placed netlists. The bench alone left six mutants alive,
each holding a way gate's test enable low, since no run raised ``scan_en``.
The reset run now holds ``scan_en`` high for the first two cycles of its
power-on reset (``+scan_reset=2``, none by default), and the data-bank check
adds the way-clock rules: with both, 62 of 62 are caught. Release 1.2's
twelve runs still give byte-equal logs with and without the derivative's
bench patches, and the bad input still fails all twelve. The check's two way-clock
counters were folded into one task afterwards (commit 7032a11), and the
changed-code mutants check then caught 62 of 62 again.

Sign-off, 23c
-------------

::

    PASS  slack        36 of 36 items passed
          setup func SS +4.0 ps (rst_n to miss_valid), TT +21.7, FF +31.7;
          hold func SS +15.2, TT +10.8, FF +5.7 ps; shift setup +3,735 ps
    PASS  clocks       slew 37.2 ps at TT, skew 25.0 ps, port skew 12.0 ps,
          mean arrival 294.9 / 222.7 / 182.5 ps
    PASS  power        85.38 mW at TT on the workload (macros 51.29 mW)
    PASS  ir           0.45 %
    PASS  routing      662,415 um, 697,750 vias, 0 violations; drc 0
    PASS  frozen, lvs, equiv, rtl, gatesim 24, bench 15, coverage, mutants
    PASS  goals        1000 quads a kcycle, hit latency 10, die area 64,497.3 um2
    ERROR record       runs/signoff.csv has no row for kokanee_txc_32k
    SIGNOFF FAIL kokanee_txc_32k (not signed off): 29 passed; failed: record;
    not applicable: antenna, rebuilt, levels, faults

Own checks and the checks that moved out of CI, on 23c's layout
(``build/signoff/32k_own_checks.txt``)::

    PASS scan_shift: 7_eco: 16 chains, 13114 flops, 13120 bits compared
    PASS reset_x: rtl and synth: no unknown control output in 450 cycles,
         24 beats, 32 misses
    PASS slvt_share: synth: 2204 SLVT of 49913 cells, 4.4 %; 7_eco: 7773
         SLVT of 64928 cells, 12.0 % (limit 25 %)
    FAIL rc_correlation: capacitance 8.5 % mean error (bias +3.1 %), 90.9 %
         of nets within 20 %; worst sink delay 21.2 % mean error (bias
         -8.5 %), 53.5 % of nets within 20 % (pending)
    PASS stage_margins: worst in2out detailed_route to signoff lost -0.1 ps
         of 10, 10.1 ps to spare
    PASS timer_agreement: worst slack, feed-through and port ends within
         3.0 ps at every stage
    PASS power_target: 85.38 mW (80.0 pJ a cycle at 0.937 ns) at TT on the
         workload, at most 98.0 mW (91.8 pJ), SRAMs 51.3 mW of it
    PASS decoders8: 500 quads per thousand cycles, hit latency 11 cycles
    PASS changed_coverage: all reached, 36 changed code lines in 4 files
    PASS changed_mutants: all 62 mutants of the changed lines caught by the
         12 runs each at 0.937 ns
    PASS capacity: 0 misses in the second visit of 1536 blocks
    PASS spare_cells: 7_eco: 40 groups, 680 cells, all 8 checks passed
    PASS floorplan_check, floorplan_faults, early_signoff,
         placed_equivalence (EQUIVALENT), same_streams (12 runs byte-equal,
         its bad input 12 of 12 different)

Own checks and CI
-----------------

- Layout files. The own checks' makes take the layout databases as made
  (make's ``-o``), so a layout redone under an existing check folder had
  left run 22's layout netlists and stage files in place. Each file made
  from a layout file now depends on a stamp that holds that file's hash and
  changes only with its content (commit 78a0f32). Shown on 23a's clone: its
  check folder held 23a's stage files and stamps, the derivative was laid
  out again there with the way clock gates (23c's DEF, md5 a21f4f1c), and
  the stage-margin check then made all four stages' DEF and parasitics anew
  (clock tree input group 57.0 ps before, 49.5 ps after, 23c's figure). In
  the development tree the first own-check run after the new layout made
  the layout netlist anew as well.
- CI runs in five lanes side by side after the set-up and the patched
  copies: the four configurations' function groups with their changed-code
  checks, and the base's flow through placement with its guards,
  equivalence, early run, floorplan checks and router cases. The
  derivative's flow through placement, floorplan check, early run and
  placed equivalence, and the streams check, moved into ``make signoff``
  with its own checks (above). A clean clone of e1f0970 with an empty HOME
  passed ``.ci/run`` in 1,078 s (25 steps), on a machine also running 23c's
  own checks, and a clean clone of 733fcea, with this record, in 1,103 s;
  the last landings took 1,501 and 1,760 s.
- The request pins' edge pieces in ``flow/floorplan.tcl`` are built as one
  list and placed by one call. With that and the hold setting in place, the
  three released configurations were laid out again with their DEFs equal
  to run 20's.

Before and after
----------------

======================================  ================  ================  ================
Figure                                  Release 1.2       22c               23c
======================================  ================  ================  ================
Setup WNS at SS, whole block (ps)       +4.3              +4.5              +4.0
Input group at SS, sign-off (ps)        not recorded      +15.5             +65.5
Register group at SS, sign-off (ps)     +67.9             +56.4             +80.1
Hold WNS at FF (ps)                     +7.5              +9.0              +5.7
Power at TT (mW)                        83.99             101.83            85.38
Energy a cycle (pJ)                     78.7              95.4              80.0
Mean clock arrival SS / FF (ps)         223.4 / n/a       293.5 / 181.5     294.9 / 182.5
Clock slew at TT, skew (ps)             46.7, 18.0        40.5, 25.3        37.2, 25.0
Wire length (um)                        501,016           656,774           662,415
SLVT share routed                       6.5%              10.0%             12.0%
Static IR drop                          0.79%             0.46%             0.45%
Cells synthesized / placed (sign-off)   49,316 / 62,591   49,971 / 67,099   49,913 / 64,928
Hold buffers                            7,619             9,423             6,930
Capacity case, second-visit misses      784               0                 0
======================================  ================  ================  ================

The register group of release 1.2 is run 18's figure for register paths.
Its input group at sign-off and its mean arrival at FF by sign-off's
measure were not recorded.

Open
----

- RC correlation of worst sink delay, for the cause shown on the base (runs
  06, 10 and 11): 21.2 % mean error and 53.5 % of nets within 20 % (22c:
  21.4 % and 52.7 %), with the capacitance half met. The derivative's
  figures point to no other cause, so it was not tried again.
- Sign-off's record rows and the hand-off views come with the signing run.
