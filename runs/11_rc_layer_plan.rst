11 A layer plan by length class
================================

The second attempt at the worst-sink-delay correlation held each net to one
horizontal and one vertical layer, chosen by its length, so that the global
route, the estimate and the detailed route would all see the same layers.
The classes follow where the router put each length in run 06 and on the
layout of commit c03e17d (share of routed wire by pin box):

==============  =====  ==================================================
Pin box         Nets   Routed layers before the plan
==============  =====  ==================================================
10 to 20 um     3,601  M2 16%, M3 37%, M4 31%, M5 14%, M6 2%
20 to 40 um     3,346  M2 11%, M3 20%, M4 27%, M5 24%, M6 17%, M7 2%
40 to 80 um     2,096  M2 8%, M3 12%, M4 22%, M5 23%, M6 28%, M7 7%
over 80 um        534  M2 2%, M3 4%, M4 9%, M5 15%, M6 51%, M7 20%
==============  =====  ==================================================

The plan holds nets of 10 to 40 um to M4 and M5 and longer ones to M6 and
M7. We judged it at the global route first, on three variants:

=================================================  ========  =================================
Variant                                            Overflow  Where
=================================================  ========  =================================
Also nets under 10 um to M2 and M3, ports held     1,222     M2 at the FIFO SRAMs' pins, M4
Nets under 10 um free, ports held                  129       M4 along the notch's request pins
Nets under 10 um and port nets free                0
=================================================  ========  =================================

The first two variants ran from a copy of the hook at commit c03e17d and are
not kept. The third is ``TRIAL=layer_plan`` in ``tools/route_trials.tcl``.
Its global route had no overflow and the same timing as the flow's (router's
setup WNS -41.0 ps against -40.5 ps, hold at FF -10.4 ps against -10.2 ps),
so it went on to a full route on the layout of commit ca371e4:

=============================  ===============  ===============
Figure                         Flow             Layer plan
=============================  ===============  ===============
Capacitance                    7.2% / 93.9%     9.6% / 88.0%
Worst sink delay               21.1% / 55.4%    20.1% / 56.6%
Capacitance, forecast          6.5% / 95.4%     8.2% / 92.6%
Worst sink delay, forecast     19.6% / 59.0%    19.2% / 59.3%
Delay bias                     -5.7%            -14.2%
Setup WNS at SS (router)       -42.5 ps         -41.9 ps
Hold WNS at FF (router)        -11.6 ps         -10.6 ps
Wire                           493,868 um       524,643 um
Router markers, first rounds   6,654 / 1,888    245,592 / 216,050 / 178,741
Detailed route time            58 s             1,702 s
=============================  ===============  ===============

Correlation figures are against the router's extraction, as in run 10.

The plan did what it was meant to on layers, but the error did not follow.
The router reached the pins of held nets with via stacks and detours, the
wire grew 6.4%, and the estimate now reads low on the long classes (bias
-17% on 40 to 80 um, -20% over 80 um). The spread per net stayed at about
20%, in both directions. In a first run of the same plan on the layout of
commit c03e17d, some nets to the SRAMs' pins read twice their routed wire in
the estimate (``u_data_bank_1._012_``, 9.5 fF against 4.8 fF), so the global
route detours there more than the router does. The capacitance half then fails its 90% bar, and the
detailed route takes 29 times as long.

The plan is not adopted, and the specification keeps the signal layers
free from M2 to M7. Together with run 10 this leaves no lever in the flow
that brings the delay half within reach. The row stays in
``signoff/pending``.

Not checked: sign-off was not run on the trial layout.
