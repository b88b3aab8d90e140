21 32 KB derivative: trial synthesis, outline and trial placement
=================================================================

The 32 KB derivative (configuration ``kokanee_txc_32k``) takes release 1.2's
patched sources with its own patches of ``derivative/32k/`` and runs the
released flow at 0.937 ns in ``build/32k``, with its own technology lists
(``fakeram_256x64`` for the tag banks), macro script, settings and spare
cells (commits 8d1936b to 97d2120, 8 threads). Scan flops, clock gates,
OCV derates and uncertainty are in from the floorplan on. Figures of paths
that touch an SRAM rest on the SRAMs' typical-only timing views and are
estimates.

Synthesis and outline
---------------------

Synthesis gave 49,985 cells (release 1.2: 49,326), 13,114 flops (13,081) and
113 clock gates, with LVT 13.2%, RVT 82.6% and SLVT 4.2%. Four of the 33
more flops are the registered way selects, the rest the wider set fields.
Its layout estimate missed
the clock by 67 ps, led as before by the reset feed-throughs::

    -49.6  rst_n -> tex_valid
    -48.9  rst_n -> miss_valid
    -13.1  u_data_bank_0/read_way -> u_back_end/u_crossbar/g_tap[6].color_index_q[0]

The floorplan sized the outline by the base's rule from that netlist:
7,049.4 um2 of cells by their Liberty area and 17,157.0 um2 of SRAMs need a
core of the L of 51,590.6 um2 at 46.92%, which gives a die of
311.040 x 207.360 um with a notch of 124.416 x 92.880 um from
(186.624, 114.480). The plan expected about 310 x 207 um.

Floorplan
---------

Four data columns and the tag column stand in the west leg at a pitch of
36.9 um, each SRAM at the east end of its share, so every channel in front
of the pins is about 20 um wide. The tags of the far banks 0 and 3 take the
slots whose read pins lie nearest the columns' middle. The FIFO SRAMs stand
under the merge in the east part. The floorplan check passes all 23 items
with the derivative's SRAM list, orientations and column arrangement.

The first routing stopped with DRT-0073 on 1,068 pins of the four mirrored
way-0 SRAMs: mirrored in y, a fakeram's M4 pins fall half a track (24 nm)
between the tracks when its origin sits on the 2.16 um macro grid. The macro
script now moves each mirrored SRAM by twice the tracks' offset less its
height (24 nm), with way 1 lowered one grid step to make room. Placement
timing was unchanged, and the layout then routed.

Trial placement
---------------

The placed layout was timed at SS in ``func`` by the open timer with the
functional SDC, on placement estimates, in eight groups (``make
derivative_trial_placement``, script ``flow/trial_paths.tcl``). SRAM-to-SRAM
paths, which hold the known risk from a tag bank's read data through the
compare to a way's chip enable, form a group of their own.

::

    Worst slack (ps), endpoints           placed    tree      routed
    SRAM to SRAM (tag to way enable)      +116.9    +157.2    +157.5     8 endpoints
    SRAM to register                      +101.8     +97.8     +60.1
    register to SRAM                      +125.7     +55.4     +82.6
    register to register                   +42.4     +70.8     +82.7
    input to register                      +79.0     +98.7     +57.8
    register to output                    +114.2    +101.7    +133.9
    input to output (feed-through)          +2.4      +3.5      +4.1

No group misses at any stage, so the placed slack at SS is well inside 5% of
the period (-47 ps), and nothing calls for a cell, floorplan or RTL fix. The
tag-to-enable path runs from tag bank 2 (third slot from the north) to bank
2's way 0 enable, 740 ps of arrival of which 240 ps are the tag SRAM's access
with its derate, and the register on the way select that the plan holds in
reserve is not needed. The worst register paths are the decoders' colour
residue, as in release 1.2, and the block's worst path is again the reset
feed-through to ``miss_valid``, whose cells sit by their pins.

Placement, cells and congestion
-------------------------------

Placement gave 65,074 cells with taps, buffers and the spare cells over
8,787.0 um2, 50.29% of the L, with LVT 12.2%, RVT 82.7% and SLVT 5.1%.
The spare stage added 40 groups of 17 cells (680, 1.22% of the 55,866 logic
cells) on the 36 um grid, moving none of the placed cells. Global routing
used 14.4% of the M2 to M7 resources with no overflow left on any layer. The
clock tree's mean arrival at the registers is 296.9 ps at SS and 186.1 ps at
FF, against 223 ps and 140 ps in release 1.1's smaller die.

What went unchecked at this stage: the router's own congestion map was read
as its summary only, and the routed layout's 1,036 markers were read from
the ECO stage's own count (none away from the notch), not one by one.
