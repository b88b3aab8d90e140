29 Reference pins and long runs
===============================

Run 29 traced the two faults that release 1.6's signing run (run 28) left
on the derivative, its timer agreement at the tree and its long SRAM
read-data runs, and tried the mends on layouts before the signing run of
release 1.7 (run 30). All layouts ran at 8 threads from a clean build folder.
Timing and power figures rest on the SRAMs' typical-only views, so they are
estimates.

The layouts of 3379eb6 came out as in run 28 (routed DEFs 580fdb60 base,
864a1d2f ECO, 2c01c3f1 grade, 7ae1dd04 derivative). The derivative laid out
with ``max_wire_length`` at 0 came out as in run 27 (1806863d), which is the
layout that the long run was traced on.

Port ends at the tree
---------------------

On the derivative's tree of run 28, the stage file that the timer agreement
check reads, the router's timer and sign-off's timer chose different
registers as the port delays' reference pin:

==============================================================  =================  =================
Register (clock pin)                                            SS, early:late     FF, early:late
==============================================================  =================  =================
``u_tag_ctrl.stage[164]$_DFFE_PP_``, the router's pick           257.16:296.86 ps   160.50:184.62 ps
``u_back_end.g_decoder[10].u_decoder.alpha_span[0]$_DFF_P_``,    252.83:300.90 ps
sign-off's pick at SS
``u_fifo.g_head[0].entry0[91]$_DFF_P_``, sign-off's pick at FF                      159.18:185.88 ps
==============================================================  =================  =================

Both lie within 0.1 ps of the mean midway arrival at SS (276.94 ps in the
router, 276.86 ps in sign-off's timer), but the router's pick has 39.7 ps from
early to late and sign-off's 48.1 ps. The late arrivals that the setup
reading counts from are 296.86 and 300.90 ps, 4.0 ps apart, which is the
offset that every port end showed (mean -4.1 ps). The router chooses the
register nearest the mean at both corners at once, while sign-off's timer,
with one corner loaded, chooses the nearest at that corner. It would differ
at one corner too: over the 13,114 registers that both count, the router's
midway arrival stands +0.075 ps from sign-off's on average (spread 0.043 ps,
from -0.020 to +0.182 ps), while the five registers nearest sign-off's mean
lie within 0.003 ps of it. The router's own list also holds the 14 SRAM clock
pins, which sign-off's leaves out. The pick is a near tie between registers
whose early and late arrivals differ, so any change of the layout can move
it; placement's long-wire buffers changed the tree, and with it which
register won. At the global route and the detailed route of run 28 the two
picks happened to lie within 0.6 ps.

Mend (85d9875): the flow lets sign-off's timer pick the pin at each corner on
the router's layout and parasitics (``flow/reference_pins.tcl``) and restates
the port delays from that register's arrival in the router's timer. On the
same stage files the port ends then read, router less sign-off, -0.22 to
+0.22 ps at SS and -0.10 to +0.08 ps at FF; worst slack 4.02 against 4.02 ps.

The long run
------------

Run 27 found the derivative's register group losing 11.7 ps of the detailed
route's 10 to sign-off on ``u_data_bank_1.u_way0/rd_out[33]`` (net
``_07758_``), with 94.5 ps of wire delay at sign-off against 60.9 ps on the
router's extraction. On that layout, extracted as sign-off extracts it, the
net's 148 um M5 run is one resistor of 2,816.95 Ohm between its nodes 14 and
16, and its capacitance lies so:

=======================  ===========  ==========
Node                     Ground (fF)  Coupling (fF)
=======================  ===========  ==========
14, near the SRAM's pin  2.71         0.08
16, far end of the run   2.63         25.51
others (4 nodes)         0.66         1.72
=======================  ===========  ==========

Sign-off's extraction splits the run's ground capacitance between its ends
but puts its coupling on the far node, so that 25.5 fF of the net's 27.3 fF
of coupling stands behind the whole 2.8 kOhm. The router's extraction writes
the same net as 67 resistors, with the capacitance spread along the run
(9.0 fF ground, 25.6 fF coupling). Lumping that coupling at the far end adds
about R C / 2 = 2,817 x 25.5 fF / 2 = 35.9 ps of Elmore delay, which is the
33.6 ps found. For a run of length L with r ohm and c farad of coupling a um
the excess is r c L^2 / 2; on M5, with 19 Ohm and 0.17 fF a um, that is
16.4 ps at 100 um and 10.3 ps at 80 um.

Trials
------

Each was judged on the stage-margin table of its layout (worst setup slack by
group at SS in ps: register to register, input to register, register to
output, input to output).

a. Long wires buffered by the repair after the global route, over 80 um
   (5d946fe). The repair found 1,275 long wires and put 1,209 buffers on
   1,038 nets. Derivative, with sign-off from the same layout:

   ==============  =======  ======  =======  ======
   Stage           reg2reg  in2reg  reg2out  in2out
   ==============  =======  ======  =======  ======
   synthesis       80.3     82.2    210.8    -29.6
   placement       33.6     89.0    123.3    3.3
   clock tree      47.0     68.4    141.0    3.5
   global route    28.3     58.9    156.7    3.5
   detailed route  13.9     70.6    145.0    3.8
   sign-off        19.7     77.2    149.7    4.0
   ==============  =======  ======  =======  ======

   Every loss from placement on is within its margin, the closest the input
   group's from placement to the tree, 20.6 ps of 50. The register group
   gains 5.8 ps from the detailed route to sign-off. Placement is run 27's,
   so the register-to-output group loses 87.5 ps from synthesis. Sign-off
   passed, with +4.0 ps of setup at SS, +6.4 ps of hold at FF and 85.20 mW.
   Timer agreement: port ends -0.32 to +0.17 ps at every stage. But the
   worst-sink-delay correlation fell to 21.5 % mean error with 52.9 % of nets
   within 20 % (bias -9.9 %), worse than release 1.4's 21.2 % and 53.5 %: the
   995 nets that feed the new buffers read 22.1 % against sign-off's
   parasitics and the other 11,719 nets 21.4 %. Dropped for d.
b. Long wires buffered by the repair after the tree, over 100 um: 690
   buffers on 601 nets. Tree 53.9 / 54.9 / 102.4 / 3.3, global route 40.8 /
   72.4 / 125.7 / 3.5, detailed route 51.2 / 45.2 / 105.6 / 3.9. The input
   group lost 27.2 ps of the global route's 25 to the detailed route.
   Dropped.
c. The base's placement without the power steps of placement's setup repair
   (``tools/pnr_hooks.tcl``), to see how much of the register-to-output loss
   from synthesis they cause. The group kept 133.2 ps at placement (a loss
   of 69.4 ps, within 80) and the register group 20.4 ps, but sign-off's
   power at TT on the workload rose to 84.50 mW, over the base's aim of
   83.8 mW. With the power steps of global placement off too, placement gave
   128.9 ps and 22.6 ps. Dropped: the aim is a target of the specification.
d. As a, over 100 um (e9076e4): 611 long wires, 552 buffers on 494 nets.
   Sign-off's timing and parasitics (``--only slack,parasitics``) on the
   same layout:

   ==============  =======  ======  =======  ======
   Stage           reg2reg  in2reg  reg2out  in2out
   ==============  =======  ======  =======  ======
   placement       33.6     89.0    123.3    3.3
   clock tree      47.0     68.4    141.0    3.5
   global route    45.6     57.8    157.7    3.6
   detailed route  45.6     47.1    136.0    3.9
   sign-off        57.6     50.2    140.5    4.0
   ==============  =======  ======  =======  ======

   Every loss from placement on is within its margin, the closest the
   register-to-output group's from the global route to the detailed route,
   21.7 ps of 25; from the detailed route to sign-off every group gains, the
   register group by 12.0 ps. Setup at SS +4.0 ps, hold at FF +4.7 ps. Worst
   sink delay 21.2 % mean error, 53.6 % of nets within 20 % (bias -9.2 %).
   Kept, and signed in run 30.

The base's placement is unchanged by either mend, so its register-to-output
loss from synthesis stays 88.4 ps (114.2 ps at placement against synthesis's
202.6 ps). Release 1.5 listed 88.3 ps; the 0.1 ps came with the flow of run
26, and trial c shows that the power steps at placement make up most of the
loss.
