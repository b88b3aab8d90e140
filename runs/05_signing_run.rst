05 Signing run on the fitted RC
===============================

A fresh clone of commit 9136d5c was built from RTL to GDS at 8 threads and
signed off with ``--record``; its figures are ``runs/signoff.csv``. Against
run 04 it carries the RC table fitted to sign-off's extraction, clock wires
estimated with the fitted clock RC, and SRAM clock nets named without the
hierarchy dot (a dotted name that extended the buffer's name lost its wire
when the parasitics were read back). The RC table moves synthesis too, to
48,723 cells. The outline is the frozen one. Layout about 6 minutes, sign-off
1,287 s.

::

    PASS  slack        36 of 36 items passed
          output_setup/func/SS  0.004546 ns, rst_n to miss_valid
          setup/func/SS         0.085702 ns, rst_n to a decoder clock gate
          hold/func/SS          0.02216 ns, scan_in[8] to fill buffer entry 18
    PASS  clocks       10 of 10 items passed
    PASS  ir           drop/VDD 0.76886 %, drop/VSS 0.79429 % (at most 3)
    PASS  drc, lvs, routing (0 violations, 0 opens, 0 shorts, 0 nets above M7)
    SIGNOFF PASS kokanee_txc: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Setup WNS                   +4.5 ps (SS, func), +85.7 ps on register paths
Hold WNS                    +3.8 ps (FF, func)
Clock latency, skew         267 ps (SS), 24.7 ps; port skew 9.1 ps
Clock slew                  32.5 ps at TT (at most 60)
Placed cells                59,687 (8,817 um2)
Wire                        491,767 um, 620,769 vias
Power                       88.0 mW at TT on the workload (estimate)
IR drop                     0.79% (estimate)
==========================  ==========================================

The project's own checks on the same layout (``make own_checks``, rebuilt
at 8 threads to the same 59,687 cells)::

    PASS scan_shift: 7_eco: 16 chains, 13005 flops, 13008 bits compared
    PASS reset_x: rtl and synth: no unknown control output in 383 cycles
    PASS slvt_share: synth 5.7 %, 7_eco 13.4 % (limit 25 %)
    FAIL rc_correlation: capacitance 7.2 % mean error, 94.0 % within 20 %;
         worst sink delay 21.4 % mean error, 56.0 % within 20 %
    PASS stage_margins: placement 4.1, clock tree 4.1, global route 4.2,
         detailed route 4.4, sign-off 4.5 ps; no stage lost slack
    PASS decoders8: 500 quads per thousand cycles, hit latency 11 cycles

These steps were run one after the other (layout, ``signoff run --record``,
``make own_checks``); ``make signoff``, which chains the same steps, was not
run as one target. The capacitance half of the RC correlation is met; the worst-sink-delay half
is not, and stands in ``signoff/pending`` with its figure. The lock was not applicable in the clone's folder only; it
passes in the working tree and in CI.

What was not checked: the router's own 1,032 markers at the request pins on
the notch's edges (end-of-line spacing and shorts against the die's notch)
are not confirmed by sign-off's routing, DRC or LVS checks, which found
none. Hold inside the block has only 3.8 ps at FF on a scan input, and the
reset feed-through 4.5 ps of setup.
