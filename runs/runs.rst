Runs
====

One row per run that decided something. Times are at the slow corner (SS,
0.63 V, 100 C) in the ``func`` mode with 5% derates, 10% on the SRAMs and
30 ps of setup uncertainty. Figures that rest on the SRAMs' typical-only
timing views are estimates. Area is standard cells with taps and buffers,
without the 10,174.7 um2 of SRAMs.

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

Records
-------

.. toctree::

   01_first_synthesis
   02_first_placement
