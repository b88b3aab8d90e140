13 Release 1.0
==============

Release 1.0 is commit 34bea69, tagged ``v1.0``. It holds the design and flow
of run 12, with the hand-off abstract now blocking every layer over the L
and the pin procs in a file of their own, which leaves the floorplan
database unchanged. A fresh clone of the tag, in a folder beside the locked
limits so that sign-off compared them, was built from RTL to GDS at 8
threads by one ``make signoff SIGNOFF_FLAGS=--record``, then ``make
handoff``, then ``signoff run --release``.

::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
          output_setup/func/SS  0.004656 ns, rst_n to miss_valid
          hold/func/FF          0.008615 ns, FIFO head 1 entry1[14] to head 0 (scan input)
    PASS  goals        quads 1000, latency 10, die_area_um2 45879 (at most 45879)
    SIGNOFF PASS kokanee_txc: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``--record`` wrote the same 17 figures to ``runs/signoff.csv`` as run 12, so
the checkout stayed clean and the hand-off manifest names the commit without
changes. Every figure of the run equals run 12's, and the targets table of
record 12 holds for this run too.

The project's own checks, from the same target::

    PASS scan_shift, reset_x, slvt_share (5.2 % / 9.3 %), stage_margins,
         decoders8
    FAIL rc_correlation: capacitance 8.0 % mean error, 91.8 % within 20 %;
         worst sink delay 21.5 % mean error, 52.3 % within 20 % (pending)

``signoff run --release`` on the same build, as it printed::

    PASS  lock, placement, size, design, structure, grid, bench, coverage,
          macros, crossings, mutants, equiv, parasitics, electrical, rtl,
          slack, corners, lvs, routing, power, gatesim, ir, drc, exceptions,
          clocks, constrained, sdc, goals, record
    N/A   frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kokanee_txc: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The release bars judge the sign-off command's own checks, and every one of
them passes, the record check included (the 17 figures equal
``runs/signoff.csv``). The row in ``signoff/pending`` belongs to the
project's own RC correlation check, which the command does not run, so the
release verdict does not see it. The specification's flow figure still
misses, and release 1.0 is not signed off.

Hand-off
--------

``make handoff`` wrote this manifest (hashes cut to 16 characters here)::

    kokanee_txc hand-off views
    commit 34bea6980f944ddc6f85a7c66ee053ec51235aad
    work tree clean

    view               file                         bytes  sha256
    netlist            kokanee_txc.v             12115791  87c9a6b0ec5be6a8
    abstract           kokanee_txc.lef             191854  3059224ae3cdfaaa
    timing ss          kokanee_txc_ss.lib         3180628  e8eb1f7e522e90b5
    timing ff          kokanee_txc_ff.lib         3198542  8f6cb732be11dd86
    parasitics ss      kokanee_txc_ss.spef       80872517  8bc0031d96aa1d92
    parasitics ff      kokanee_txc_ff.spef       80872517  8bc0031d96aa1d92
    constraints func   kokanee_txc_func.sdc        579287  a871c0eebf8b6e35
    constraints shift  kokanee_txc_shift.sdc       580521  d61611ef869afa80
    layout             kokanee_txc.gds           98562534  4c3f552db21cfcf3
    scan chains        kokanee_txc_chains.txt      607551  d2808a03f350a10c

The netlist, both timing views, the SPEF, the SDCs and the scan chains are
byte for byte those of run 12. The GDS differs from run 12's only in the
date fields of its library and cell records. The abstract is new: it blocks
every layer over the L, where run 12's blocked each shape. The port timing
of the views is in the integration notes, section Port timing, and the
clock latency the parent balances to is 265.5 ps at SS and 166.2 ps at FF.

Open at release
---------------

- RC correlation of worst sink delay: 21.5% mean error with 52.3% of nets
  within 20%, against 10% and 90% (``signoff/pending``, runs 06, 10 and 11).
  The block is therefore not signed off.
- The router's 1,032 markers at the notch's request pins, which come from its
  obstruction in the notch (run 09) and which sign-off does not report.
- The reset feed-through closes with 4.7 ps and hold at FF with 8.6 ps.
- The router's timer reads the feed-through about 40 ps worse than sign-off.
- The drain's throughput cost with isolated misses (plan review R11).
- ``make model`` runs outside CI.

What was not checked: the hand-off views were not read into a parent design,
so the abstract and the timing views have not been used for a chip-level
route or timing run.
