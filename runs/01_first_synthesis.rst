01 First synthesis
==================

Synthesis of the full RTL at commit 18bd4c2, with the slow-corner Liberty of
all three Vts, the functional SDC, registers kept by name and the clock gates
of the RTL only. 8 threads, 13.5 s, 0.5 GB.

=================  ========  ========
Item               16 dec.   8 dec.
=================  ========  ========
Standard cells     49,039    43,440
Flip-flops         13,005    12,401
Clock gates        110       102
SLVT share         6.1%      5.7%
=================  ========  ========

``DECODERS`` stays at 16, which comes nearer 50,000 cells and is the only
value that meets the throughput goal. The 8-decoder count is from a copy of
the top with the parameter changed, synthesized with the same script.

The synthesis estimate of the layout (wires by fan-out, a modelled tree and
an 80 ps margin on register paths) showed these paths::

     -40.7  rst_n -> miss_valid
     -39.3  rst_n -> tex_valid
     -13.6  rst_n -> req_ready
      -6.5  u_input_buffer/head_data[89] -> u_merge/quad_last
      -3.2  u_merge/quad_block[189] -> u_merge/unserved[6]

The three ``rst_n`` paths carry no margin, since the margin applies to
register paths. They are the reset feed-throughs that the specification asks
for (the valid and ready outputs ANDed with ``rst_n``). ``rst_n`` to
``miss_valid`` has 937 - 30 - 328 - 516 = 63 ps for the port, an input
buffer, the AND gate and an output buffer, which makes it the tightest path
of the block. It was left to placement. The register paths were 73 ps or
more inside the period after the margin is taken off.

The synthesized netlist was proved equal to the RTL (26 s). A netlist with
AND cells swapped for OR was reported not equal.
