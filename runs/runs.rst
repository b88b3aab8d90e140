Runs
====

One row per run that decided something. Times are at the slow corner (SS,
0.63 V, 100 C) in the ``func`` mode with 5% derates, 10% on the SRAMs and
30 ps of setup uncertainty. Figures that rest on the SRAMs' typical-only
timing views are estimates. Area is standard cells with taps and buffers,
without the 10,174.7 um2 of SRAMs (17,157.0 um2 in the 32 KB derivative's rows).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01 first synthesis
     - 18bd4c2
     - synthesis
     - -40.7 (estimate)
     - n/a
     - not timed
     - n/a
     - n/a
     - 6,685.6
   * - 02 first placement
     - 8863217
     - detailed placement
     - -8.6
     - -8.6
     - not timed
     - 0.099 (placer)
     - not routed
     - 8,514.5
   * - 03 first whole sign-off
     - 9a64920
     - sign-off
     - +3.9
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 8,979.3
   * - 04 clean-checkout sign-off
     - 9a64920
     - SIGNOFF PASS
     - +3.9
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 8,979.3
   * - 05 signing run, fitted RC
     - 9136d5c
     - SIGNOFF PASS
     - +4.5
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 8,817.1
   * - 06 RC delay study
     - 9136d5c
     - analysis of run 05, one trial route
     - as run 05
     - as run 05
     - as run 05
     - as run 05
     - as run 05
     - as run 05
   * - 07 signing run, drain and upper bits
     - f58acca
     - SIGNOFF PASS
     - +4.5
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 8,805.5
   * - 08 signing run, owed fill from the port register
     - 89265cf
     - SIGNOFF PASS
     - +4.7
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 8,870.1
   * - 09 router markers at the notch's pins
     - 2929762
     - route, with small cases
     - -42.3 (router's timer)
     - -42.3
     - not timed
     - 0
     - 1,032 markers (notch pins)
     - as run 08
   * - 10 router held to the guides' layers (trials)
     - ca371e4
     - route, three trials
     - -47.9 (router's timer)
     - -47.9
     - -16.1 (FF, router's timer)
     - 0
     - 1,032 markers (notch pins)
     - as run 08
   * - 11 layer plan by length class (trial)
     - ca371e4
     - route
     - -41.9 (router's timer)
     - -41.9
     - -10.6 (FF, router's timer)
     - 0 (1,222 and 129 in two variants)
     - 1,032 markers (notch pins)
     - as run 08
   * - 12 signing run, hold repaired to 10 ps
     - bb29aa5
     - SIGNOFF PASS
     - +4.7
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 8,923.7
   * - 13 release 1.0
     - 34bea69
     - SIGNOFF PASS, release bars pass
     - +4.7
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 8,923.7

   * - 14 timer agreement, attempt 1
     - 5617752 on the RTL of c5991c0
     - signoff --only power,slack
     - +3.8
     - 0
     - +7.1 (FF)
     - 1
     - not run
     - not measured
   * - 15 clock gates, attempt 2
     - 53b01fc with the flow of c5991c0
     - signoff --only power,slack
     - +4.6
     - 0
     - +8.2 (FF)
     - 3
     - not run
     - not measured
   * - 16 power steps, attempt 3
     - 53b01fc and four steps on it
     - signoff --only power,slack; one layout also routing, drc
     - +4.0 to +4.4
     - 0
     - +7.6 to +11.2 (FF)
     - 0 to 4
     - 2 (M6.S.2, hold padded in the ECO stage)
     - not measured
   * - 17 release 1.1
     - 8f76a01
     - SIGNOFF PASS, release bars pass
     - +4.3
     - 0
     - +8.3 (FF)
     - 2
     - 0
     - 8,977.1
   * - 18 release 1.2, base
     - 4cc8dae
     - SIGNOFF PASS, release bars pass
     - +4.3
     - 0
     - +8.3 (FF)
     - 2
     - 0
     - 8,977.1
   * - 18 release 1.2, ECO
     - 43b22d8
     - SIGNOFF PASS, release bars pass
     - +4.3
     - 0
     - +7.5 (FF)
     - none added
     - 0
     - 8,989.0
   * - 19 grade 1200, trial placement
     - de22ff0
     - detailed placement
     - +3.7
     - 0
     - not timed
     - 0.10 (placer)
     - not routed
     - 8,533.1
   * - 19 grade 1200, first full pass
     - de22ff0
     - sign-off, all but the record row
     - +4.5
     - 0
     - +8.5 (FF)
     - 3
     - 0
     - 9,025.8
   * - 20 release 1.3, grade
     - 70de84e
     - SIGNOFF PASS
     - +4.5
     - 0
     - +8.5 (FF)
     - 3
     - 0
     - 9,025.8
   * - 20 release 1.3, base and ECO
     - 70de84e
     - SIGNOFF PASS, equal to run 18
     - +4.3
     - 0
     - +8.3 / +7.5 (FF)
     - 2
     - 0
     - 8,977.1 / 8,989.0
   * - 21 derivative 32k, trial placement
     - 97d2120
     - routed, ECO stage, GDS
     - +2.4 placed, +4.1 routed
     - 0
     - +2.3 (FF, router's timer)
     - 0
     - not run
     - 8,787.0 placed
   * - 22a derivative 32k, first full pass
     - 614243e
     - sign-off: frozen and record fail
     - +4.2
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 9,267.4
   * - 22b derivative 32k, pins a piece of edge
     - fd0e46c
     - sign-off: electrical, record fail (mutants error, passed rerun)
     - +8.1
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 9,353.7
   * - 22c derivative 32k, input nets held
     - 79eba68
     - sign-off: record fails only
     - +4.5
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 9,385.6
   * - 22 releases 1.1 to 1.3 signed again
     - 614243e
     - SIGNOFF PASS, equal to run 20
     - +4.3 / +4.3 / +4.5
     - 0
     - +8.3 / +7.5 / +8.5 (FF)
     - 2 / 2 / 3
     - 0
     - 8,977.1 / 8,989.0 / 9,025.8
   * - 23a derivative 32k, hold padding only where missed
     - 5ffbf64
     - sign-off: record fails only; stage margins met
     - +4.5
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 9,222.7
   * - 23b derivative 32k, way clock gates
     - 3cd16bb
     - sign-off: record fails only; 85.38 mW
     - +4.0
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 9,273.6
   * - 23c derivative 32k, closure layout (23b's DEF)
     - e1f0970
     - sign-off: record fails only; own checks pass but RC delay (pending)
     - +4.0
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 9,273.6
   * - 23 releases 1.1 to 1.3 laid out again
     - e1f0970
     - routed DEFs equal to run 20's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 24 release 1.4 signing run, derivative 32k
     - 6782b7c (clone of 00c6c62)
     - SIGNOFF PASS with its first record rows; --release PASS; DEF equal to 23c's
     - +4.0
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 9,273.6
   * - 24 releases 1.1 to 1.3 signed again
     - 6782b7c (clone of 00c6c62)
     - SIGNOFF PASS, equal to run 20; --release PASS
     - +4.3 / +4.3 / +4.5
     - 0
     - +8.3 / +7.5 / +8.5 (FF)
     - 2 / 2 / 3
     - 0
     - 8,977.1 / 8,989.0 / 9,025.8
   * - 25 release 1.5 signing run, fill buffer mended, base / ECO / grade
     - 1e9e35c (clone of b1a60d9, then 64bcc01)
     - SIGNOFF PASS; --release PASS; stage margins and RC delay missed (pending)
     - +3.9 / +3.9 / +4.2
     - 0
     - +6.4 / +6.4 / +2.2 (FF)
     - 2 / 2 / 3
     - 0
     - 8,852.0 / 8,867.5 / 8,897.0
   * - 25 release 1.5 signing run, derivative 32k
     - 1e9e35c (clone of b1a60d9, then 64bcc01)
     - SIGNOFF PASS; --release PASS; stage margins and RC delay missed (pending)
     - +4.4
     - 0
     - +3.6 (FF)
     - 2
     - 0
     - 9,218.3
   * - 26 stage-margin trials, base / derivative / grade
     - 56756d7 to 066395e, with work-tree settings
     - placement to the detailed route; power-only sign-off runs
     - see ``runs/26_stage_margin_trials.rst``
     - n/a
     - not timed
     - n/a
     - n/a
     - n/a
   * - 27 signing run of a1cd763, base / ECO / grade
     - a1cd763
     - SIGNOFF PASS; stage margins (reg2out from synthesis) and RC delay missed (pending); not released
     - +4.5 / +4.5 / +3.2
     - 0
     - +7.3 / +4.3 / +6.5 (FF)
     - 3 / 3 / 2
     - 0
     - 8,753.0 / 8,765.5 / 8,809.4
   * - 27 signing run of a1cd763, derivative 32k
     - a1cd763
     - SIGNOFF PASS; stage margins (reg2out from synthesis, reg2reg detailed route to sign-off) and RC delay missed (pending); not released
     - +4.4
     - 0
     - +2.8 (FF)
     - 1
     - 0
     - 9,195.6
   * - 28 release 1.6 signing run, base / ECO / grade
     - 236730c (clone of 40e0885)
     - SIGNOFF PASS; --release PASS; stage margins (reg2out from synthesis) and RC delay missed (pending)
     - +4.5 / +4.5 / +3.2
     - 0
     - +7.3 / +4.3 / +6.5 (FF)
     - 3 / 3 / 2
     - 0
     - 8,753.0 / 8,765.5 / 8,809.4
   * - 28 release 1.6 signing run, derivative 32k
     - 236730c (clone of 40e0885)
     - SIGNOFF PASS; --release PASS; stage margins (reg2out from synthesis), RC delay and timer agreement at the tree missed (pending)
     - +4.6
     - 0
     - +3.8 (FF)
     - 3
     - 0
     - 9,137.4

RTL freeze
----------

The RTL was frozen at commit 18bd4c2. No run called for an RTL change: the
one miss that the RTL decided, the reset feed-through to ``miss_valid``, was
closed in the layout. A second review of the plan then found two faults that
failing bench cases confirmed on the frozen RTL (R8 and R9 in the plan review
table), and commit 6923f17 changed the RTL for them: the FIFO path is drained
after the last owed fill, and each slot has two upper index bits. The change
added 373 cells (49,096 at the next synthesis, against 48,723 in run 05), and
the outline stayed frozen, at 46.84% utilization. Commit 89265cf then took
``rst_n`` off the owed-fill count that run 07's worst register path went
through, without a change of behaviour (48,955 cells).

The outline is frozen at the figures of the first synthesis (49,039 cells,
6,945.8 um2 of cells and 10,174.7 um2 of SRAMs at 47%): a bounding rectangle
of 262.224 x 174.960 um with a notch of 104.976 x 77.760 um at (157.248,
97.200). It is pinned in the layout's make include. Later RTL changes need a
reason from a report, a review or a failing test. Commits 53b01fc and
85b387e put three registers behind clock gates for power, with the power
report as their reason (plan review R14, runs 15 and 16); the outline did
not move.

Records
-------

.. toctree::

   01_first_synthesis
   02_first_placement
   03_first_signoff
   04_clean_signoff
   05_signing_run
   06_rc_delay_study
   07_signing_run
   08_signing_run
   09_notch_pins
   10_rc_guide_layers
   11_rc_layer_plan
   12_signing_run
   13_release_1_0
   14_timer_agreement
   15_clock_gating
   16_power_steps
   17_release_1_1
   18_release_1_2
   19_grade_first_pass
   20_release_1_3
   21_derivative_trial
   22_derivative_first_pass
   23_derivative_closure
   24_release_1_4
   25_release_1_5
   26_stage_margin_trials
   27_signing_run
   28_release_1_6
   29_reference_pins_and_long_runs
   30_release_1_7
