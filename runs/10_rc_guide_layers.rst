10 Worst sink delay with the router held to the guides' layers
==============================================================

Run 06 found that the router keeps the global route's footprint but picks
the layer of each run itself, so that the path resistance to a net's worst
sink differs from the estimate by about 19% a net. This run tried the two
levers that act on that choice directly, and a third one on the estimate
side, on the layout of commit ca371e4 (the flow as signed, with hold repaired
to 10 ps).

- ``guide_layers``: every signal net is routed first and without timing,
  which has the router keep its nets to the guides' layers.
- ``no_timing``: the whole detailed route without timing, which removes the
  router's own layer promotion of late nets.
- The forecast estimate: the estimates follow the kit's extraction rules in
  place of the fitted table (last two columns).

Each trial routes the clock-tree database again in a folder of its own, with
the hooks of ``tools/route_trials.tcl``, and runs the RC correlation check on
it (``make route_trial TRIAL=NAME``). Both tables are compared with the
router's own extraction. Sign-off's extraction of the flow's layout gave
8.0% / 91.8% and 21.5% / 52.3% in the same check.

==================  ===============  ===============  ===============  ===============
Route               Capacitance      Delay            Capacitance,     Delay,
                                                      forecast         forecast
==================  ===============  ===============  ===============  ===============
Flow                7.2% / 93.9%     21.1% / 55.4%    6.5% / 95.4%     19.6% / 59.0%
``guide_layers``    7.0% / 94.3%     21.0% / 59.4%    5.7% / 96.7%     19.4% / 61.9%
``no_timing``       7.4% / 94.2%     21.0% / 54.9%    6.6% / 95.5%     19.5% / 58.6%
==================  ===============  ===============  ===============  ===============

Figures are mean error and share of nets within 20%, against 10% and 90%.
The global route is the same in all three (no overflow, router's setup WNS
-40.5 ps and hold WNS -10.2 ps at FF before repair), so the trials were
judged on their detailed routes:

==================  ===========  ===========  ===========  ==========
Route               Setup WNS    Hold WNS     Wire (um)    Route time
                    at SS        at FF
==================  ===========  ===========  ===========  ==========
Flow                -42.5 ps     -11.6 ps     493,868      58 s
``guide_layers``    -47.9 ps     -16.1 ps     500,284      53 s
``no_timing``       -42.5 ps     -11.6 ps     493,785      75 s
==================  ===========  ===========  ===========  ==========

The setup figures are the router's timer, which reads the reset feed-through
about 40 ps worse than sign-off (run 05), so they compare the trials and
nothing more.

Holding the nets to the guides moved wire up, not onto the guides. In the
same trial on the layout of commit c03e17d, nets of 40 to 80 um put 50% of
their wire on M6 and M7 against 35% in the flow's route, and the share of
each net's wire on the layers of its guide stayed at 59 to 68%, as in the
flow's route. The delay error lost its bias (+2.5% against -5.7%) but
not its spread. Routing without timing alone changed almost nothing, so the
router's layer choice is not driven by slack on this block. The forecast
estimate gains one to two points in every row, on both halves.

None of the three comes near the bars, and ``guide_layers`` costs 5.4 ps of
setup and 4.5 ps of hold in the router's timer. The flow was not changed.
The best delay figure, 19.4% with 61.9% within 20%, is ``guide_layers`` with
the forecast estimate.

Not checked: sign-off was not run on the trial layouts, and the share of
wire on the guide's layers was read from the guide boxes, which also hold
the via stacks at each end, so it is a rough measure.
