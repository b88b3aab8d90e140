12 Signing run with hold repaired to 10 ps
==========================================

Run 08 closed hold at FF with 6.3 ps, on a scan input beside its chain
neighbour, which the flow had repaired to 5 ps beyond the SDC. The flow now
repairs hold to 10 ps (commit ca371e4), and the route stage carries the
hooks of the correlation trials (runs 10 and 11), which the signed flow
leaves empty. A fresh clone of commit bb29aa5 was built from RTL to GDS at 8
threads by one ``make signoff SIGNOFF_FLAGS=--record`` and then ``make
handoff``.

::

    PASS  slack        36 of 36 items passed
          output_setup/func/SS  0.004656 ns, rst_n to miss_valid
          setup/func/SS         0.049735 ns, decoder 2 second_color[9] to residue[2]
          hold/func/FF          0.008615 ns, FIFO head 1 entry1[14] to head 0 (scan input)
          hold/func/SS          0.0321 ns
    PASS  clocks       skew 13.4 ps, port skew 6.5 ps, slew 32.3 ps at TT
    PASS  ir           drop/VDD 0.77 %, drop/VSS 0.79571 % (at most 3)
    PASS  goals        quads 1000 (at least 990), latency 10 (at most 13),
                       die_area_um2 45879 (at most 45879)
    SIGNOFF PASS kokanee_txc: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The clone lay outside the project's usual folder, so sign-off found no
locked limits to compare and left the lock check out. ``signoff lock`` in the
working checkout gives LOCK PASS.

==============================  ==============  ==============
Figure                          Run 08          Run 12
==============================  ==============  ==============
Setup WNS at SS, feed-through   +4.7 ps         +4.7 ps
Setup WNS at SS, registers      +72.0 ps        +49.7 ps
Hold WNS at FF, SS              +6.3, +26.9     +8.6, +32.1
Clock skew, port skew           14.3, 6.9 ps    13.4, 6.5 ps
Placed cells                    60,616          61,528
Cell area                       8,870.1 um2     8,923.7 um2
Wire                            492,942 um      493,236 um
Power at TT (estimate)          88.2 mW         88.2 mW
IR drop (estimate)              0.80%           0.80%
==============================  ==============  ==============

The larger hold margin inserted about 900 more cells, most of them hold
buffers at the clock-tree stage, and took 22 ps from the worst register path,
which still has 49.7 ps. Hold at FF gained 2.3 ps rather than the 5 ps of the
margin. The router's timer reads hold without clock reconvergence
pessimism removal, as its log states, and ended the clock-tree stage at -10.0
ps at FF by its own count, so it most likely spent the margin on paths that
sign-off already sees with more slack. This was not traced path by path.

The reset feed-through keeps its 4.7 ps. Its three cells sit within 1.5 um of
the ``rst_n`` and ``miss_valid`` pins, and the path is four SLVT stages: the
port's BUFx4 driver into 5 fF of outside load and the two input pins (13.2
ps), the feed buffer (21.0 ps), the NAND (12.4 ps) and the output inverter
(10.4 ps), 57 ps of its 63 ps gap before derates. Feeding the NAND straight
from the port met timing in run 03 but failed sign-off's rule of one buffer
at each input port, so the path keeps its own buffer. No layout change gains
more here, and the budgets and uncertainty stay as the specification sets
them.

Every target of the specification beside its figure on this run:

====================================  ==============================  =================================
Target                                Limit                           Run 12
====================================  ==============================  =================================
Sign-off verdict                      SIGNOFF PASS                    SIGNOFF PASS, 27 checks
Setup WNS, func, SS / TT / FF         >= 0                            +4.7 / +22.1 / +32.1 ps
Hold WNS, func, SS / TT / FF          >= 0                            +32.1 / +19.9 / +8.6 ps
Port skew                             <= 46.9 ps                      6.5 ps
Static IR drop, VDD / VSS (estimate)  <= 3%                           0.77% / 0.80%
SLVT share, synthesized / routed      <= 25%                          5.2% / 9.3%
Utilization of the L at the start     47%                             46.84%
Die area                              <= 45,878.8 um2                 45,878.7 um2
Hit throughput                        >= 990 quads per 1000 cycles    1000
Hit latency                           <= 13 cycles                    10
RC correlation, capacitance           10% mean, 90% within 20%        8.0%, 91.8% (met)
RC correlation, worst sink delay      10% mean, 90% within 20%        21.5%, 52.3% (not met)
Stage margins                         loss within each margin         no stage lost slack (met)
====================================  ==============================  =================================

The project's own checks, from the same target::

    PASS scan_shift: 7_eco: 16 chains, 13062 flops, 13072 bits compared
    PASS reset_x: rtl and synth: no unknown control output in 383 cycles
    PASS slvt_share: synth 5.2 %, 7_eco 9.3 % (limit 25 %)
    FAIL rc_correlation: capacitance 8.0 % mean error, 91.8 % within 20 %;
         worst sink delay 21.5 % mean error, 52.3 % within 20 % (pending)
    PASS stage_margins: placement 3.5, clock tree 4.2, global route 4.4,
         detailed route 4.6, sign-off 4.7 ps; no stage lost slack
    PASS decoders8: 500 quads per thousand cycles, hit latency 11 cycles

The global route ended with no overflow (14.6% of the routing resource used)
and the router left its 1,032 markers at the notch's request pins (run 09).
``make handoff`` wrote every view and its manifest, and the port timing of
the views is in the integration notes.

What was not checked: the router's markers at the notch's pins, which
sign-off's routing, DRC and LVS checks do not report, and ``signoff run
--release``, which run 13 makes on the release commit.
