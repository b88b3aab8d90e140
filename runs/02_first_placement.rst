02 First placement on the designed floorplan
============================================

Netlist of run 01, floorplan, power grid, scan swap, global placement, scan
stitch, detailed placement and repair at commit 8863217, 8 threads, about
50 s in all.

The outline was computed from the netlist's cell area (6,945.8 um2 by
Liberty) and the SRAMs' LEF area (10,174.7 um2) at 47% utilization: a
bounding rectangle of 262.224 x 174.960 um with a notch of 104.976 x
77.760 um. The L's core is 36,577.6 um2. After placement, with taps and
repair buffers, utilization over the L was 51.09%.

==========================  ===============================
Item                        Value
==========================  ===============================
WNS, TNS                    -8.6 ps, -8.6 ps (one endpoint)
Cells                       60,280 (LVT 11.6%, RVT 83.9%, SLVT 4.5%)
Scan chains                 16, of 812 to 813 flops
Placer overflow at the end  0.099
Trial global route          no overflow, 14% usage
Floorplan check             passed; 13 of 23 items failed on the faulty copy
==========================  ===============================

The only failing endpoint was the reset feed-through::

     328.00  328.00 v input external delay
      13.75  341.75 v rst_n (in)
      22.00           input buffer
      18.00           AND gate
      19.00  ...      output buffer
     -516.00  391.00  output external delay
     slack -8.6

Everything else met the 50 ps placement margin but the decoder's alpha
division (``alpha_span`` to ``quotient``, +25 ps). The tag SRAM to data SRAM
address paths had 75 to 200 ps.

The cause is the plan's budget, not the layout: the two port budgets leave
63 ps for three cells. The fix tried next is to feed the AND gate straight
from the ``rst_n`` port (the rest of the design keeps its input buffer) and
to let the AND gate drive the port's output buffer from beside the pins. In
a trial placement this gave +7.4 ps::

      13.75  341.75 v rst_n (in)
      22.86  364.61 v AND2x4_ASAP7_75t_SL
      18.71  383.32 v BUFx6f_ASAP7_75t_SL
             391.00   data required time
               7.37   slack (MET)

Whether sign-off's electrical check accepts the port without an input
buffer on that branch is not known yet, because it needs a routed design.
