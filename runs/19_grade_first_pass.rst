19 Speed grade 1200: trial placement and first full pass
========================================================

The 1.2 GHz grade (configuration ``kokanee_txc_1200``) takes release 1.2's
patched sources and its period patch, and runs the released flow at
0.833 ns in ``build/1200`` with the grade's functional SDC (commit de22ff0,
8 threads). The flow's settings and margins are the base's: the grade names
no settings or margins file of its own. Figures of paths that touch an SRAM
rest on the SRAMs' typical-only timing views and are estimates.

Synthesis
---------

Synthesis at 0.833 ns gave 49,871 cells (49,171 for release 1.1 at
0.937 ns), 13,081 flops and 113 clock gates, with LVT 17.8%, RVT 75.7% and
SLVT 6.5% (release 1.1: 6.7%, 88.4%, 5.0%). Its layout estimate missed the
clock by 75 ps, led by the reset feed-throughs, which no synthesis margin
can speed up, and by two register paths at the 80 ps synthesis margin::

    -75.5  rst_n -> tex_valid
    -42.9  u_input_buffer/head_data[191] -> u_merge/quad_last
    -42.5  u_tag_bank_1/u_ram/rd_out[25] -> u_tag_ctrl/stage[235]

Trial placement
---------------

The placed layouts were timed at SS in ``func`` by the open timer with the
grade's SDC, on placement estimates, in seven groups (``make
grade_trial_placement``, script ``grade/trial_paths.tcl``). Paths that start
or end at an SRAM pin form groups of their own. "Before" is release 1.1's
own placement and routed layout, which release 1.2 keeps, timed at
0.833 ns. "After" is the grade's own placement, repaired by the released
flow at 0.833 ns.

::

    Worst slack (ps), failing endpoints   release 1.1 at 0.833 ns      grade
                                          placed        routed         placed     routed
    SRAM to register                      -0.2 (1)      -38.1 (57)     +71.6      +61.5
    register to SRAM                      +10.2         +20.2          +74.2      +36.5
    register to register                  -62.0 (152)   -34.1 (23)     +16.0      +11.4
    input to register                     +61.9         +38.6          +95.9      +51.0
    register to output                    +75.1         +48.2          +88.7      +49.3
    input to output (feed-through)        +3.5          +4.1           +3.7       +4.5

On release 1.1's routed layout the worst SRAM path is the one that the plan
review names (R22): tag bank 0's read data through the compare and the
all-bank hit into the tag stage (``u_tag_bank_0.u_ram/rd_out[19]`` to
``u_tag_ctrl.stage[17]``), -38.1 ps at 0.833 ns against +65.9 ps at
0.937 ns. The worst register paths are the decoders' alpha division and
colour residue. Repaired at the grade's clock, the same RTL places with
every group met: the tag path has +71.6 ps at placement, the decoders
+16.0 ps, and the block's worst path is the reset feed-through at +3.7 ps,
whose budget was set for it. Placed slack at SS is therefore well inside 5%
of the period (-42 ps), and no report of the grade calls for an RTL change.
The grade carries no RTL patch, and the stay, leave and bypass rule, the
way select and the latency stay release 1.2's.

The repair did it with cells. The grade placed 60,420 cells (release 1.1:
59,205) over 8,533.1 um2 with taps and buffers (8,445.7), 51.15% of the L
(50.91%).

::

    Vt mix        synthesis              placement
                  LVT    RVT    SLVT     LVT    RVT    SLVT
    release 1.1   6.7%   88.4%  5.0%     9.8%   87.0%  3.2%
    grade         17.8%  75.7%  6.5%     12.6%  82.1%  5.3%

First full pass
---------------

The rest of the flow (clock tree, route, the ECO stage, fill, GDS) ran on
at once, in 462 s of stage time. The router's own timing at each stage::

    Stage        SS setup   SS hold   FF setup   FF hold   SS mean clock arrival
    clock tree   +4.1       +26.8     +32.0      +10.1     273.0 ps (release 1.1: 258.0)
    route        +4.4       +28.6     +32.0      +8.8
    ECO stage    +4.5       +28.6     +32.0      +8.8

The route left the same 1,032 router markers at the notch's request pins as
release 1.1 (none in sign-off's DRC), 506,713 um of wire (release 1.1:
500,790), and the ECO stage found no marker away from the notch to reroute.

Whole sign-off on that layout (``signoff run signoff/kokanee_txc_1200.toml``)
passed every check but the record, which has no row for the grade until a
run writes one with ``--record``::

    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       runs/signoff.csv has no row for kokanee_txc_1200
    SIGNOFF FAIL kokanee_txc_1200 (not signed off): 29 passed; failed: record

==============================  ===================================
Figure                          First pass
==============================  ===================================
Setup, func, SS / TT / FF       +4.5 / +22.1 / +32.1 ps
Hold, func, SS / TT / FF        +28.0 / +18.3 / +8.5 ps
Setup, shift, SS                +3,757.3 ps
Clock skew, slew at TT          25.8 ps, 37.2 ps
Port skew                       9.0 ps
Mean clock arrival, SS / FF     270.0 / 158.8 ps
Power at TT on the workload     94.74 mW (78.9 pJ a cycle, estimate)
Static IR drop                  0.89% (estimate)
Cells placed, cell area         63,291, 9,025.8 um2
Wire                            506,055 um, 646,740 vias
Throughput, hit latency         1000 quads per 1000 cycles, 10 cycles
==============================  ===================================

Not run in this pass: the project's own checks on the grade, the hand-off
views and the release bars.
