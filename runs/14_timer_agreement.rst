14 The router's timer against sign-off's
=========================================

The router read the reset feed-through about 40 ps worse than sign-off after
the clock tree, and port hold at FF about 20 ps worse, so its repairs chased
misses that sign-off did not see. We timed the routed layout of run 12's
design (a clean build of commit c5991c0, the same figures as run 12) in the
router's session, as the flow loads it, with sign-off's own SPEF, and
compared every endpoint with sign-off's per-endpoint slack:

=====================================  ==============  ==============  ===================  =====================
Router setting                         Feed-through    Hold at FF      Port ends, setup     Port ends, hold at FF
                                       setup at SS     (worst end)     at SS, router less   router less sign-off
                                                                       sign-off
=====================================  ==============  ==============  ===================  =====================
As the flow ran it                     -38.8 ps        -9.3 ps         -22.5 to -43.5 ps    -17.6 to -26.0 ps
``set_signoff_aim`` (defaults)         -41.5 ps        -52.4 ps        not dumped           not dumped
``set_signoff_aim`` with factors of 1  -38.8 ps        -9.3 ps         unchanged            unchanged
Ports on a virtual clock, aligned,     -114.2 ps       -102.2 ps       -118.8 to -127.3 ps  -113.0 to -118.8 ps
without port clock derates
The same with ``-late_arrivals``       -126.0 ps       -114.0 ps       -126.9 to -130.7 ps  -124.8 to -130.7 ps
A mode a corner, port delays restated  +4.65 ps        +8.6 ps         0.0 to +2.7 ps       0.0 to +0.2 ps
Sign-off                               +4.66 ps        +8.6 ps
=====================================  ==============  ==============  ===================  =====================

Register ends agreed already: the worst register path read +49.8 ps against
+49.7 ps, and the worst hold end at FF (``u_fifo.g_head[0].entry1[14]``, SI)
+8.62 ps against +8.62 ps, with the same 17.1 ps of reconvergence credit in
both. So the router does remove clock reconvergence pessimism, and hold
between registers was never the problem. The disagreement lies at the port
delays alone.

The router takes the reference pin's clock latency late at one end of a
port path and early at the other (300.2 ps at launch, 256.7 ps at capture on
the feed-through), where sign-off takes the same arrival at both ends. The
small case ``tests/cases/port_reference`` shows it on two flops and three
clock buffers: paths between registers agree within 0.02 ps, the
feed-through differs by exactly the reference pin's spread of late and
early latency (10.8 ps for setup, 5.1 ps for hold). ``set_signoff_aim``
scales data delays and does not touch port latencies (at its default share
of 1.15 it read the worst register path at -287.1 ps).
``align_virtual_clocks -follow -no_port_clock_derates`` needs the ports on a
virtual clock, and with both corners in one session it gave them latencies
about 100 ps off.

The flow now times each corner in a mode of its own (``func_ss``, ``func_ff``)
and restates every port delay as a number from the reference pin's arrival at
that corner, with the network latency included (``flow/port_delays.tcl``).
The constraints are read again after each new estimate of the wires. The
feed-through then reads +4.65 ps against +4.66 ps. Output ports read up to
2.7 ps better than sign-off at SS, because the router picks its reference pin
over both corners and sign-off at one.

The flow change alone (attempt 1 of the power work) was laid out from RTL on
the same netlist and judged by ``signoff run --only power,slack``:

=======================  ===============  ==================
Figure                   Run 12 design    Attempt 1 (flow)
=======================  ===============  ==================
Power at TT              88.20 mW         88.17 mW
Hold buffers             6,713, 0.34 mW   6,476, 0.35 mW
Setup repair buffers     4,419, 4.10 mW   4,429, 4.09 mW
Combinational logic      7.62 mW          7.79 mW
Setup SS / TT / FF       4.7 / 22.1 /     3.8 / 21.6 / 31.7
                         32.1 ps          ps
Hold SS / TT / FF        32.1 / 19.9 /    32.8 / 18.8 / 7.1
                         8.6 ps           ps
SLVT share               9.3%             10.0%
Overflow after repair    3                1
=======================  ===============  ==================

The repairs that the disagreement caused were cheap: hold buffers drew
0.34 mW in all, and the feed-through's cells sit at its pins. The timer fix
therefore saves no power by itself. It is kept, since every later margin and
repair rests on the flow reading what sign-off reads; ``make
timer_agreement`` judges it at every stage after the tree (runs 16 and 17).

Not checked: the study's ``set_signoff_aim`` rows were read on the worst
path and the worst end only.
