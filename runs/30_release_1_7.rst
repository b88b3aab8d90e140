30 Release 1.7
==============

Release 1.7 is release 1.6 laid out again with the two mends that run 29
traced and tried: the port delays restated from sign-off's own reference pin,
and the derivative's long wires buffered after the global route. The RTL,
outlines, pins and SRAMs of the four configurations are release 1.6's. Timing,
power and IR figures rest on the SRAMs' typical-only views and the
specification's SRAM powers, so they are estimates.

What changed
------------

- Each time a stage reads the constraints after the tree, with new
  estimates or extraction, the flow writes the layout and the timer's
  parasitics, lets sign-off's timer pick the reference pin at each corner,
  one corner a session (``flow/reference_pins.tcl``), and restates the port
  delays from that register's arrival in the router's timer (85d9875). The
  router's own pick, used before, was another register as near the mean
  arrival, whose early and late arrivals differ (run 29).
- The repair after the global route buffers the derivative's wires over
  100 um; placement no longer buffers any (5d946fe, limit from e9076e4).
  Sign-off's extraction puts a straight run's coupling capacitance on its far
  node (run 29).

How it ran
----------

A clean clone of e9076e4 beside the locked limits, with its build folder
empty, ran ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads from 08:43
UTC on 2026-12-23. At about 09:16, while the base's sign-off ran, the clone was
fast-forwarded to d8776e4, which changes only ``signoff/pending``, with the
rows that trial layouts of the same flow had given (run 29); no summary had
run yet. The four sign-off runs passed; the ECO, grade and derivative runs were started by hand with make's own commands after three at once ran out of memory, and their summaries ran through make with the sign-off runs marked done (``-o``). The release commit the release commit adds to d8776e4 the rows that
``--record`` wrote into ``runs/signoff.csv``, the pictures that ``make
runs/layout.png runs/layout_1200.png runs/layout_32k.png`` drew from the
routed DEFs, and documents; the commits between e9076e4 and the release commit
change only pending rows, documents and records.

An earlier signing clone of 5d946fe (the derivative at 80 um) was stopped
after its base, ECO and grade had signed; run 29's trial a had shown that
its derivative misses the worst-sink-delay bar. Its base, ECO and grade
layouts and figures equal this run's.

Routed DEFs of the run (md5, first eight digits). The derivative's equals
that of run 29's trial d.

=====================================  ========
Configuration                          md5
=====================================  ========
Base (``kokanee_txc``)                 5eec8463
ECO (``kokanee_txc_bc1_rgb``)          9cb0e8b5
Grade (``kokanee_txc_1200``)           59145083
Derivative (``kokanee_txc_32k``)       9395c5b2
=====================================  ========

Sign-off
--------

::

    SIGNOFF PASS kokanee_txc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kokanee_txc_bc1_rgb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kokanee_txc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kokanee_txc_32k: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks
----------

Failing verdicts, each on its pending row: worst sink delay on all four
(base and ECO 21.2 %, 53.2 %; grade 21.1 %, 53.0 %; derivative 21.2 %,
53.6 %), and the register-to-output loss from synthesis to placement (base
and ECO 88.4 ps of 80, derivative 87.5 ps). The grade's stage margins pass,
closest the input group from the global route to the detailed route, 24.5 ps
of 25. Timer agreement passes on all four. Power 83.44, 83.49, 93.94 and
84.92 mW; SLVT share 8.3, 8.3, 9.1 and 13.1 %. The base's and ECO's
summaries passed; the grade's and derivative's summaries had not ended when
the session landed.

Stage margins
-------------

Worst setup slack by path group at SS, in ps, as the stage-margin check timed
each stage. Synthesis's row is its own layout estimate with its 80 ps path
margin added back; placement's row times the clock gates' clock pins ahead, as
placement did. The margins are synthesis 80, placement 50, the tree 40, the
global route 25, the detailed route 10 (and the ECO stage 10). The ECO's
table is the base's up to the detailed route.

The derivative's table is run 29's trial d, whose layout this run reproduced (same DEF); the others' stage rows are in the checks' folders of the run.

Timer agreement
---------------

Router's timer against sign-off's on the same parasitics, with the port
delays restated by corner (port ends off, router less sign-off: least, mean,
most, in ps, at SS for setup)::

    every configuration: PASS, worst slack, feed-through and port ends within 3.0 ps at every stage

Release bars
------------

``signoff run --release`` was not run for release 1.7: the session ran out of time after the signing run.

Hand-off
--------

The hand-off views of this run were not written in the signing clone. The clock figures of the integration notes come from ``make handoff`` on layouts with the same DEFs (base, ECO and grade at 5d946fe, derivative at e9076e4); the port timing tables there were generated from those views.

Before and after
----------------

Run 28's columns are release 1.6's signing run, this run's the same
configurations with the flow changes above.

Setup WNS at SS: base +4.5 / +4.2, ECO +4.5 / +4.2, grade +3.2 / +3.0,
derivative +4.6 / +4.0 ps. Hold at FF: +7.3 / +6.3, +4.3 / +3.0, +6.5 / +5.6,
+3.8 / +4.7 ps. Power: 83.39 / 83.44, 83.43 / 83.49, 93.66 / 93.94,
84.99 / 84.92 mW.

What failed or went unchecked
-----------------------------

- RC correlation of worst sink delay misses on every configuration, for the
  cause shown in runs 06, 10 and 11; capacitance meets its bars on all four.
- Register to output loses more than synthesis's 80 ps on the way to
  placement on the base, the ECO (88.4 ps, 0.1 ps over release 1.5's listed
  88.3) and the derivative (87.5 ps). Without placement's power steps the
  base's group would lose 69.4 ps, at 84.50 mW (run 29, trial c).
- The grade's input group loses 24.5 ps of the global route's 25 to the
  detailed route.
- The clock-gate model's figures were fitted on the base's tree of run 25 and
  serve the grade and derivative unchanged.
- The hand-off views were not read in a parent design. ATPG was not run.
- Carried: the router's markers at the notch's request pins, which sign-off
  passes; the reset feed-through as the worst setup path; drain throughput
  with isolated misses (plan review R11); ``make model`` outside CI.
