27 Signing run of a1cd763
==========================

A clean clone of a1cd763 beside the locked limits, with its build folder
empty, ran ``make signoff SIGNOFF_FLAGS=--record`` at 8 threads from 01:26
UTC on 2026-12-23 and ended with exit 0 at 02:20. It laid the four
configurations out from RTL with the flow changes of run 26 and signed them.
It was not released: it found the derivative's register group losing more
than the detailed route's margin to sign-off, which run 28 mends. Timing and
power rest on the SRAMs' typical-only views and the specification's SRAM
powers, so they are estimates.

Results
-------

All four gave SIGNOFF PASS: the base with 28 checks, the ECO, the grade and
the derivative with 29. Every own-check summary passed, each miss on its
pending row::

    base        FAIL rc_sink_delay: 21.4 % mean error, 53.0 % within 20 % (pending)
                FAIL stage_margins: reg2out synthesis to placement lost 88.4 ps of 80 (pending)
    ECO         FAIL rc_sink_delay: 21.4 %, 52.8 % (pending)
                FAIL stage_margins: reg2out synthesis to placement lost 88.4 ps of 80 (pending)
    grade       FAIL rc_sink_delay: 21.4 %, 52.5 % (pending)
    derivative  FAIL rc_sink_delay: 20.9 %, 53.9 % (pending)
                FAIL stage_margins: reg2out synthesis to placement lost 87.5 ps of 80, 7.5 ps
                over; reg2reg detailed_route to signoff lost 11.7 ps of 10, 1.7 ps over (pending)

The routed DEFs (md5, first eight digits) were 580fdb60 (base), 864a1d2f (ECO,
``8_bc1_rgb.def``), 2c01c3f1 (grade) and 1806863d (derivative). The base's,
grade's and derivative's equal those of the trials of run 26 with the same
settings. The power at TT was 83.39 (base), 83.43 (ECO), 93.66 (grade) and
84.84 mW (derivative).

The derivative's stage table, worst setup slack by path group at SS in ps
(synthesis's row is its estimate with its 80 ps margin added back):

==============  =======  ======  =======  ======
Stage           reg2reg  in2reg  reg2out  in2out
==============  =======  ======  =======  ======
synthesis       80.3     82.2    210.8    -29.6
placement       33.6     89.0    123.3    3.3
clock tree      43.0     54.8    82.0     3.7
global route    49.8     89.0    115.9    3.8
detailed route  76.2     91.6     98.9    4.2
sign-off        64.5     95.0    106.0    4.4
==============  =======  ======  =======  ======

The loss from the detailed route to sign-off
--------------------------------------------

The detailed route's worst register path ended at
``u_back_end.u_crossbar.g_tap[15].color_index_q[1]`` with 76.2 ps; sign-off's
at ``g_tap[2].color_index_q[1]`` with 64.5 ps. The same path from
``u_data_bank_1.u_way0/rd_out[33]`` was timed on both sets of parasitics with
sign-off's timer on the same DEF: 86.9 ps of slack on the detailed route's
extraction and 64.5 ps on sign-off's. All but 1 ps of the difference is on
the SRAM's read-data net: 60.9 ps of wire delay against 94.5. The net runs
148 um on M5 from the SRAM in the west leg to its mux by the crossbar, for
3.2 kOhm in all. Sign-off's extraction writes that run as one resistor of
2,817 Ohm between two nodes, eight resistors for the net; the router's writes
the net as 67 resistors. Both give the net about 34 fF, most of it coupling,
and the same 3.2 kOhm from the SRAM's pin to the mux. The router's extraction
with its resistor limit raised until the run was one resistor still gave the
path 86.1 ps, so the difference is not in the totals nor in the count of
resistors alone; how the two networks differ beyond that was not traced. Run
28 buffers the derivative's wires over 100 um at placement, which shortens
every such run.
