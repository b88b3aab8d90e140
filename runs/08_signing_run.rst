08 Signing run with the owed fill counted from the port register
================================================================

Run 07's worst register path ran from the ``rst_n`` port through the fill
write's reset gate and the owed-fill compare of the drain into the tag
stage's load enable, with 74.8 ps to spare. The fill buffer now counts the
owed fill from its port register instead of the reset-gated write (commit
89265cf). Whenever ``rst_n`` is high the two are equal, and every register is
reset when it is low, so the behaviour is unchanged: bench, coverage and all
mutants of the default draw pass as before. Synthesis drops to 48,955 cells.

A fresh clone of commit 89265cf was built from RTL to GDS at 8 threads by one
``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``.

::

    PASS  slack        36 of 36 items passed
          output_setup/func/SS  0.004671 ns, rst_n to miss_valid
          setup/func/SS         0.071952 ns, rst_n to the output head clock gate's enable
          hold/func/FF          0.006263 ns, fill buffer entry 3 to entry 6 (scan input)
    PASS  clocks       skew 14.3 ps, port skew 6.9 ps, slew 32.2 ps at TT
    PASS  ir           drop/VDD 0.77 %, drop/VSS 0.79571 % (at most 3)
    PASS  routing, drc, lvs
    SIGNOFF PASS kokanee_txc: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

=========================  =============  =============
Figure                     Run 07         Run 08
=========================  =============  =============
Synthesis                  49,096 cells   48,955 cells
Setup WNS, feed-through    +4.5 ps        +4.7 ps
Setup WNS, register paths  +74.8 ps       +72.0 ps
Hold WNS at FF, SS         +6.4, +27.3    +6.3, +26.9
Clock skew, port skew      18.5, 9.6 ps   14.3, 6.9 ps
Placed cells               59,567         60,616
Wire                       495,584 um     492,942 um
Power at TT (estimate)     88.1 mW        88.2 mW
IR drop (estimate)         0.80%          0.80%
=========================  =============  =============

The path through the tag stage is gone. The worst register path is now
``rst_n`` into the enable of a clock gate, which is forced on during reset,
as in run 05; it has 72.0 ps.

The project's own checks, from the same target::

    PASS scan_shift: 7_eco: 16 chains, 13062 flops, 13072 bits compared
    PASS reset_x: rtl and synth: no unknown control output in 383 cycles
    PASS slvt_share: synth 5.2 %, 7_eco 9.5 % (limit 25 %)
    FAIL rc_correlation: capacitance 8.2 % mean error, 91.7 % within 20 %;
         worst sink delay 21.7 % mean error, 51.8 % within 20 % (pending)
    PASS stage_margins: placement 3.5, clock tree 4.2, global route 4.3,
         detailed route 4.6, sign-off 4.7 ps; no stage lost slack
    PASS decoders8: 500 quads per thousand cycles, hit latency 11 cycles

The global route ended with no overflow, and the router left its usual 1,032
markers at the request pins on the notch's edges. The drain run measured the
same figures as in run 07 (worst judged hit 11 cycles, 653 and 902 quads per
thousand cycles with isolated misses).

What was not checked: the router's markers at the notch's pins, which
sign-off's routing, DRC and LVS checks do not report.
