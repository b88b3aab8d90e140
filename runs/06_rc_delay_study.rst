06 Why the worst sink delay misses its RC correlation bars
==========================================================

Run 05 met the capacitance half of the RC correlation target but not the
worst-sink-delay half (21.4% mean error, 56.0% of nets within 20%, against
10% and 90%). We took run 05's routed database (commit 9136d5c) and traced the
error to its cause. The check's own figures on that database were reproduced
exactly before any experiment.

The measurement itself holds up. The extraction's resistance of each net
equals its routed length by layer times the layer's resistance plus its vias
times the via resistance, within 0.3% on every net. The estimate follows the
global route within 4.1% on the path to the worst sink, with pins at their
own positions (placing them at global-route cell centres is worse, 22.7%),
and it includes via and pin-access resistance. Both trees are read alike by
the check: every capacitance node is reached, couplings count on both sides
and the same 77,455 load pins are matched.

The error comes from the router's layer choice. On the path from driver to
worst sink, over 9,754 nets:

=========================================  ==========  ===============
Global route against routed wire           Mean error  Within 20%
=========================================  ==========  ===============
Length                                     4.0%        97.4%
Wire resistance (layers)                   20.0%       57.8%
Via count                                  33.4%       36.8%
Total resistance                           18.7%       59.4%
Routed layers with global-route vias       9.5%        87.8%
Global-route layers with routed vias       14.4%       72.6%
=========================================  ==========  ===============

- The router keeps the global route's footprint (99.8% of the wire within one
  global-route cell of its guide) but picks each run's layer itself. Only 62%
  of the wire lies on the guide's layer. Runs of 10 to 20 um go 73% to M5
  and runs over 50 um 83% to M6 and M7, while the global router spreads runs
  over a direction's layers by capacity.
- With the guides held to M2 to M5, the router still laid 81.5 mm on M6 and
  78.1 mm on M7.
- It adds pin-access and jog vias: 14.7 on the path to the worst sink against
  11.0 in the global route.
- With the routed wires fed in as the global route, the same estimate and
  table give 10.9% mean error with 85.3% within 20%. Even a perfect
  prediction of the routes would leave the estimate just outside the bars.

Levers tried (capacitance, then delay, as mean error and share within 20%):

===============================================  =============  =============
Change                                           Capacitance    Delay
===============================================  =============  =============
Run 05 as built                                  7.2% / 94.0%   21.4% / 56.0%
Layer adjustments matched to the router's        7.9% / 92.0%   22.5% / 56.3%
layer totals
Signal layers M2 to M6 (new global and           7.3% / 93.7%   19.9% / 61.0%
detailed route)
Per-layer R and C refitted to global-route       6.9% / 94.6%   19.7% / 60.7%
lengths
===============================================  =============  =============

The global router ignored a cell grid written into the database, and neither
layer nor via resistance, nor turning off timing-driven global routing, moved
its layer choice. Via resistance is not free to tune, because the same
setting drives the flow's own extraction, and its values equal sign-off's.

No flow file was changed, since no lever gains more than two points. The
delay half stays in ``signoff/pending`` with this cause. Meeting it needs a
router that keeps the guides' layers, or an estimate that models the
router's layer choice per run. Neither exists in this flow.
