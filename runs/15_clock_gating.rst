15 Clock gates on registers that load unread data
===================================================

The power breakdown of run 12 (``make power_breakdown``, from sign-off's
per-instance table at TT on the workload window) showed two registers that
loaded every cycle though nothing read them on the workload:

- The fill port's data register copied ``fill_data`` every cycle. The bench
  drives the idle fill bus with changing data, and the register's 128 bits
  fan out to the 4,096 inputs of the fill entries. The entries themselves are
  behind clock gates and were clocked on 3.7% of edges, but their data pins,
  the repeaters and the port register drew about 2.0 mW between them (1.08 mW
  in the entries' data pins, 0.87 mW in the register and repeaters).
- The input buffer's spare register (508 flops) loaded every request,
  though it is read only after a cycle in which the head was held. Its
  flops had no clock gate.

Both now sit behind clock gates (``txc_clock_gate``, test enable on
``scan_en``): the fill data loads with ``fill_valid``, the spare only in a
cycle in which the head is held. The output unit's spare register already
worked this way. The change is commit 53b01fc. An independent review worked
fills in and just after reset, back-to-back fills, held and re-held heads and
scan shift, with a lockstep simulation of the old and new RTL, and found no
fault (plan review R14).

Laid out from RTL with the flow of run 12 and judged by ``signoff run
--only power,slack``:

=======================  ================  ================
Figure                   Run 12 design     Attempt 2 (RTL)
=======================  ================  ================
Power at TT              88.20 mW          84.46 mW
Flops                    16.33 mW          14.10 mW
Clock tree               1,098 buffers,    928 buffers,
                         6.08 mW           5.17 mW
Setup repair buffers     4,419, 4.10 mW    4,567, 3.85 mW
Hold buffers             6,713, 0.34 mW    7,088, 0.52 mW
Combinational logic      7.62 mW           7.20 mW
Fill buffer              1.66 mW           0.09 mW
Input buffer             2.33 mW           1.40 mW
Setup SS / TT / FF       4.7 / 22.1 /      4.6 / 22.1 / 32.1
                         32.1 ps           ps
Hold SS / TT / FF        32.1 / 19.9 /     29.1 / 18.4 / 8.2
                         8.6 ps            ps
SLVT share               9.3%              5.9%
Overflow after repair    3                 3
=======================  ================  ================

The clock tree lost 170 buffers with the 636 flops that stopped. The bench's
eleven runs, coverage (100% of lines and branches) and the mutant draw (30 of
30 and 20 of 20 caught) pass on the new RTL (``signoff run --only
lock,design,bench,mutants,coverage``).

Not checked here: gate-level simulation, equivalence and the rest of
sign-off, which the signing run covers (run 17).
