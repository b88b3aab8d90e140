04 Whole sign-off from a clean checkout
=======================================

A fresh clone of commit 9a64920 (the flow of run 03, with the reserved
request bits listed and the outline pinned) was built from RTL to GDS with
``make build/pnr/7_eco.gds`` at 8 threads, and then signed off with
``signoff run signoff/kokanee_txc.toml --record``. The layout took about
6 minutes and the sign-off 1,475 s.

::

    PASS  structure    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    ...
    N/A   lock         (no locked limits beside the clone, so nothing was compared)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kokanee_txc: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The lock was not applicable in that folder only because the clone had no
locked limits beside it; the lock check passes in the working tree and in CI.
The figures equal those of run 03 (setup +3.865 ps, hold +3.141 ps, 88.58 mW,
492,088 um of wire), so the flow repeats exactly from a clean checkout at a
fixed thread count.

The project's own checks on this layout: scan shift through all sixteen
chains (13,008 bits, none wrong), no unknown control output after reset on
the RTL and the synthesized netlist, SLVT 6.1% synthesized and 7.5% routed,
and the 8-decoder build at 500 quads per thousand cycles and 11 cycles. RC
correlation and stage margins were measured on the RC table of run 03 and
failed (see run 03). This run is therefore signed off by the sign-off
command, but not by the project's two flow figures.
