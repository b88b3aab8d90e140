Releases
========

A release is named by its commit. The repository that made a release may
also carry a tag for it, but a tag does not travel with every copy, so the
tag is a convenience and the commit is the name.

.. list-table::
   :header-rows: 1
   :widths: 6 14 20 20 30 10

   * - Release
     - Commit
     - Signing run
     - Verdict
     - Open items
     - Date
   * - 1.0
     - 34bea6980f94
     - Run 13, a clean clone of the commit beside the locked limits
       (``runs/13_release_1_0.rst``). Run 12, a clean clone of bb29aa5 with
       the same design, gave the same figures.
     - SIGNOFF PASS, 28 checks. ``signoff run --release`` PASS, 29 checks.
       Not signed off, because the project's RC correlation check misses.
     - RC correlation of worst sink delay (21.5% mean error, 52.3% within
       20%, in ``signoff/pending``). Router markers at the notch's request
       pins. Feed-through setup +4.7 ps and FF hold +8.6 ps. Drain throughput
       with isolated misses (plan review R11).
     - 2026-12-20
   * - 1.1
     - 8f76a01
     - Run 17, a clean clone of the commit beside the locked limits
       (``runs/17_release_1_1.rst``).
     - SIGNOFF PASS, 28 checks. ``signoff run --release`` PASS, 29 checks.
       Not signed off: the project's RC correlation and power target checks
       miss.
     - Power 83.96 mW against the aim of 83.8 mW, and RC correlation of
       worst sink delay (21.5% mean error, 52.0% within 20%), both in
       ``signoff/pending``. Router markers at the notch's request pins.
       Feed-through setup +4.3 ps. Drain throughput with isolated misses
       (plan review R11).
     - 2026-12-20

   * - 1.2
     - 43b22d8
     - Run 18, a clean clone beside the locked limits
       (``runs/18_release_1_2.rst``): the base's part at 4cc8dae, the ECO's
       at 43b22d8, which changed the ECO stage alone. Release 1.2 is a
       functional ECO on release 1.1's routed layout, signed under
       ``signoff/kokanee_txc_bc1_rgb.toml``; release 1.1 is rebuilt and
       signed beside it.
     - SIGNOFF PASS, 29 checks (ECO) and 28 (base). ``signoff run
       --release`` PASS on both, 30 and 29 checks. Not signed off: the project's RC correlation
       and power target checks miss.
     - Power 83.99 mW against the aim of 83.8 mW (the change's own share
       0.035 mW), and RC correlation of worst sink delay (21.5% mean error,
       52.0% within 20%), both in ``signoff/pending``. Worst hold at FF
       +7.5 ps and clock slew 46.7 ps at one new flop that stands away from
       its clock leaf. Router markers at the notch's request pins.
     - 2026-12-20

   * - 1.3
     - 70de84e
     - Run 20, a clean clone of the commit beside the locked limits
       (``runs/20_release_1_3.rst``). Release 1.3 is the 1.2 GHz speed
       grade of release 1.2, signed under
       ``signoff/kokanee_txc_1200.toml`` at 0.833 ns; releases 1.1 and 1.2
       are rebuilt byte for byte and signed beside it.
     - SIGNOFF PASS, 29 checks (grade), 29 (ECO) and 28 (base). ``signoff
       run --release`` PASS on all three, 30, 30 and 29 checks. Not signed
       off: the project's RC correlation check misses on the grade, and its
       power target check on releases 1.1 and 1.2.
     - RC correlation of worst sink delay (21.6% mean error, 52.3% within
       20%) in ``signoff/pending``. Feed-through setup +4.5 ps and FF hold
       +8.5 ps. Router markers at the notch's request pins.
     - 2026-12-21

Building a release
------------------

Every result of a release is rebuilt from its commit and the installed tools
at the versions that ``tools/README.rst`` of that commit names. For release
1.0 (release 1.1 alike, with its own commit):

.. code-block:: sh

   git clone REPOSITORY kokanee_txc
   cd kokanee_txc
   git checkout 34bea6980f94
   make signoff
   make handoff

``make signoff`` builds the layout from RTL at eight threads, runs the
sign-off command into ``build/signoff/full`` and the project's own checks,
and ``make handoff`` writes the views and their manifest into
``build/handoff``. From release 1.2 on, ``make signoff`` also builds the
ECO from its patches and signs it into ``build/signoff/bc1_rgb``, and ``make
eco_handoff`` writes the ECO'd block's views into ``build/bc1_rgb/handoff``. From release 1.3 on, it
also builds the 1.2 GHz grade and signs it into ``build/signoff/1200``, and ``make grade_handoff``
writes the grade's views into ``build/1200/handoff``. The figures repeat exactly at eight threads. Sign-off's
lock check compares the project's limits, testbench and reference model with
the owner's locked copies where those are in place (runs 13 and 17), and is
left out elsewhere (run 12).
