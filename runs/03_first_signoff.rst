03 First routed layout and whole sign-off
=========================================

The placed design of run 02 went through the clock tree, routing, the ECO
stage and the GDS merge, and then through the whole sign-off. The flow is
the one committed as 9a64920, 8 threads. The sign-off run took 1,404 s and
7.8 GB.

Before this run, four problems were found and fixed on the way:

- ``rst_n`` to ``miss_valid``. Feeding the AND gate straight from the port
  passed timing (+3.8 ps) but failed sign-off's port-buffer rule on
  ``rst_n``. The feed-through now has its own buffer on the port net, a
  NAND and an inverter at the port (+3.1 ps at placement). The input buffer
  of the rest of the design is kept from growing, because a larger one
  loads the port net.
- The router's timer shows that feed-through 44 ps worse after the tree,
  because it derates the clock latency of the port delay's reference pin
  early at one end and late at the other. Sign-off's timer does not. The
  flow's repair therefore chases a miss that sign-off does not see.
- The tree builder put the SRAMs on a copy of the nearest leaf buffer, and
  tag bank 3 came 59 ps after the mean. The SRAM clock pins are now taken
  off before the tree and hung back with buffers sized to their neighbours'
  arrival, within 7 ps of them.
- A branch of the ``scan_en`` tree had 380 ps of slew against 320. The
  router's repair sees the net as constant under case analysis and passed
  it by. Repair now runs with that case analysis lifted.

Sign-off result::

    structure    fail  unread_input: req_data[508] .. req_data[511]
    record       error runs/signoff.csv has no row for kokanee_txc
    every other check passed or was not applicable

    output_setup/func/SS   0.003865 ns, rst_n to miss_valid
    setup/func/SS          0.076205 ns, decoder 8 second_color to decoder 8
    hold/func/FF           0.003141 ns, scan_in[6] to fill buffer entry 16
    port_skew/func/SS/clk  0.011972 ns (at most 0.04685)
    slew/func/TT           30.678 ps (at most 60)
    drop/VSS               0.79371 % (at most 3)
    routing                0 violations, 0 opens, 0 shorts, 0 nets above M7
    drc                    0 markers beyond the stock rules (99,752 stock)
    lvs                    0 shorts, 0 of 1235 ports unlabelled

The four unread inputs are the request packet's reserved bits, which the
interface note says are ignored. They are now listed under ``[[allow]]``
with that reason, and the structure check then passed. The record needs a
run with ``--record``, which run 04 makes.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Setup WNS                   +3.9 ps (SS, func)
Hold WNS                    +3.1 ps (FF, func)
Clock latency, skew         266 ps (SS), 24.7 ps
Port skew                   12.0 ps
Placed cells                62,200 (8,979 um2)
Wire                        492,088 um, 623,909 vias
Power                       88.6 mW at TT on the workload (estimate)
IR drop                     0.77% VDD, 0.79% VSS (estimate)
==========================  ==========================================

The power and drop figures rest on the SRAMs' typical-only views and the
macro powers of the specification, so they are estimates.

Not yet met: RC correlation (the fitted table is 64% over sign-off's
extraction) and stage margins (placement to clock tree loses 52.9 ps
against 50 ps, all of it the router's view of the feed-through). Both are
listed in ``signoff/pending``.
