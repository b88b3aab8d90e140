09 Router markers at the notch's request pins
=============================================

The 516 request pins (``req_data``, ``req_valid``, ``req_ready``, ``clk`` and
``scan_en``) sit on the notch's west edge on M4 (219 pins) and its south edge
on M5 (297 pins). Each is a 0.5 x 0.024 um shape on a track, with its outer
end on the die edge, as on every other edge of the block. Every routed layout
has left two router markers at each of these pins, 1,032 in all, while
sign-off's routing, DRC and LVS checks report none.

Cause
-----

The router fills the notch with an obstruction on every routing layer and
checks the pins against it. A pin that touches the notch edge is then a
short, and its line end faces wide metal at no distance, which breaks the
end-of-line rule. The report of the routed design (commit 2929762, 4 threads)
holds exactly one pair per request pin and nothing else::

    violation type: Lef58SpacingEndOfLine
        srcs: net:req_data[293] obstruction:
        bbox = (157.2480, 97.2080) - (157.2480, 97.3120) on Layer M4
    violation type: Short
        srcs: net:req_data[293] obstruction:
        bbox = (157.2470, 97.2480) - (157.2490, 97.2720) on Layer M4

The pin shapes are right. In the routed DEF the die's notch corner is at
(157248, 97200), ``req_data[511]`` spans x 156748 to 157248 on M4, and
``req_data[0]`` spans y 96700 to 97200 on M5. ``scan_in[15]`` has the same
M4 shape against the east edge (x 261724 to 262224) and leaves no marker.
The router's own check, with pairs of fixed shapes left out, finds no
violation in the routed design, so no wire is involved.

Small cases
-----------

A row of 32 flops is fed by 33 pins (17 on the horizontal pin layer, 16 on
the vertical one) on a 43.2 x 32.4 um die, with the block's pin settings.
The L has a 17.28 x 12.96 um notch at its north-east corner. The cases are in
``tests/cases/notch_pins`` (commit b6d7754) and run by
``make -f tests/cases/notch_pins/Makefile notch_pins``, which checks each
count.

=========================================  ===================  =======
Case                                       Pins                 Markers
=========================================  ===================  =======
Rectangle, east and north edges            touching the edge    0
L, notch's west and south edges            touching the edge    66
L, outer east and north edges              touching the edge    0
L, notch's edges                           0.048 um back        33
L, notch's edges                           0.072 um back        0
=========================================  ===================  =======

At 0.048 um each pin keeps one spacing marker. The notch counts as wide
metal, and the kit's technology LEF asks 0.072 um between wide and minimum
metal on M4 and M5. We also tried, by hand and not kept as cases, pins of
0.096 and 1.0 um length, pins 0.048 um wide, pins on M2 and M3, on M6 and M7
or on the other layer of each edge, and pins 0.012 um over the edge. All of
them still leave one or two markers per pin. The router's own pin placer,
asked to use the notch's edges, lays its pins the same way and they are
marked too.

Full design
-----------

Both layouts were run from floorplan to route at commit 2929762 with 4
threads, from the same netlist. The second one had the request pins set
0.072 um back from the notch's edges as a trial. It was run in a separate
clone and not committed.

=================================  ===============  ===================
Figure                             Pins on edge     Pins 0.072 um back
=================================  ===============  ===================
Router markers                     1,032            0
Floorplan check                    23 passed        21 passed, 2 failed
Wire                               493,569 um       491,183 um
Setup WNS at SS, routed            -42.3 ps         -42.2 ps
=================================  ===============  ===================

The trial fails the floorplan check's ``pins_requests`` (514 request pins off
the notch's inner edges) and ``pins_boundary`` (516 pins off the die's
edges). No flow file was changed. The pins stay on the edges, because a pin
set back from the notch is no longer on the edge that the address unit
abuts, and the chip team routes to that edge. The markers remain until the
router leaves the notch free or the hand-off takes them as the router's own.

What was not checked: sign-off was not run on either layout, and no abstract
was written for the trial, so a chip-level route to pins set back from the
edge was not tried. The small cases have no power grid and no timing. Only
one router version was seen. The -42.3 ps at SS is the ``rst_n`` to
``miss_valid`` feed-through, the same in both layouts, and was not looked
into here.
