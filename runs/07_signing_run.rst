07 Signing run after the drain and upper-bit change
===================================================

A fresh clone of commit f58acca was built from RTL to GDS at 8 threads by one
``make signoff SIGNOFF_FLAGS=--record``, which ran the sign-off command and
the project's own checks on the final layout, and then ``make handoff``. It
is the first signing run of the RTL change for review rows R8 and R9 (the
drain of the FIFO path after the last owed fill, and two upper index bits a
slot), and of the flow's shared driver query and guarded SDC read from the
clock tree on. The whole target took 36.5 minutes: layout about 3 minutes,
sign-off 1,367 s, own checks the rest.

::

    PASS  slack        36 of 36 items passed
          output_setup/func/SS  0.004532 ns, rst_n to miss_valid
          setup/func/SS         0.0748 ns, rst_n to u_tag_ctrl.stage[3]
          hold/func/FF          0.006425 ns, fill buffer entry 0 to entry 1 (scan input)
    PASS  clocks       skew 18.5 ps, port skew 9.6 ps (at most 46.9), slew 32.8 ps at TT
    PASS  ir           drop/VDD 0.76986 %, drop/VSS 0.79514 % (at most 3)
    PASS  routing      0 opens, 0 shorts, 0 violations, 0 nets above M7
    PASS  drc, lvs
    SIGNOFF PASS kokanee_txc: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Synthesis                   49,096 cells, 13,062 flops
Setup WNS                   +4.5 ps (SS, func), +74.8 ps on register paths
Hold WNS                    +6.4 ps (FF, func), +27.3 ps (SS)
Clock latency, skew         267 ps (SS), 18.5 ps; port skew 9.6 ps
Placed cells                59,567 (8,805 um2)
Global route                0 overflow in the final congestion report
Wire                        495,584 um, 621,079 vias
Power                       88.1 mW at TT on the workload (estimate)
IR drop                     0.80% (estimate)
==========================  ==========================================

The project's own checks, from the same target::

    PASS scan_shift: 7_eco: 16 chains, 13062 flops, 13072 bits compared
    PASS reset_x: rtl and synth: no unknown control output in 383 cycles
    PASS slvt_share: synth 4.6 %, 7_eco 10.2 % (limit 25 %)
    FAIL rc_correlation: capacitance 8.1 % mean error, 91.5 % within 20 %;
         worst sink delay 21.3 % mean error, 53.0 % within 20 % (pending)
    PASS stage_margins: placement 4.1, clock tree 4.1, global route 4.2,
         detailed route 4.4, sign-off 4.5 ps; no stage lost slack
    PASS decoders8: 500 quads per thousand cycles, hit latency 11 cycles

The bench's drain run in the same sign-off judged 21,838 one-pass hits
against the latency rule, the worst at 11 cycles, and measured 653 and 902
quads per thousand cycles with one quad in 200 and in 1,000 missing.

Against run 05 the register paths lost 11 ps (85.7 to 74.8 ps), now led by
``rst_n`` into the tag stage: the fill write is gated by ``rst_n``, and the
owed-fill term of the drain, which discounts a fill in its write cycle, now
feeds the stage's load enable. It has 75 ps to spare. The reset feed-through is unchanged and hold at FF gained 2.6
ps. The RC correlation moved with the layout (capacitance 7.2% to 8.1%,
still met) and its delay half stays in ``signoff/pending`` for the cause
found in run 06.

After this run, ``make handoff`` in the same clone ran the ECO stage again,
because the stage copies the routed database with the source's file time and
make then found it older than its stamp. The copy is byte for byte the same,
so the layout did not change. The stage now gives its copies the time of the
copy (commit 9a7f95b), and a second ``make eco`` does nothing.

What was not checked: the router's own 1,032 markers at the request pins on
the notch's edges, which sign-off's routing, DRC and LVS checks do not
report, and a sign-off of the commit that carries the ECO stage's file-time
change, which leaves the database as it was.
