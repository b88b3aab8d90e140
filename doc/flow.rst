Kokanee-TXC flow note
=====================

Kokanee-TXC is built flat as one level, ``kokanee_txc``, on the ASAP7 kit at
1.067 GHz (0.937 ns). It has about 49,000 standard cells and ten SRAMs in an
L-shaped outline. The flow that was brought up for it is meant to build the
next block on the same kit as well. The technology set-up, its cell lists, the
RC table and the stage margins carry over to it, while the outline,
floorplan, pins, macros, power grid and layer plan are this block's own and
are redone. Which tool runs each step, with its version, is given in Tools
(sections Versions and Steps), the note kept in ``tools/``.

Running the flow
----------------

Every rule writes below one build folder, given as ``BUILD=folder`` on each
``make`` command (``build`` when none is given). Each engineer works in a
folder of their own, and a signing run starts from a clean checkout and an
empty folder (runs 04, 05, 07, 08 and 12). A target builds whatever it needs
first, so ``make eco`` alone goes from the RTL to the routed GDS. In order:

=====================  ====================================================
Target                 Result
=====================  ====================================================
``make tech``          technology set-up in ``tech/``
``make synth``         netlist ``synth/kokanee_txc.v``
``make floorplan``     outline, SRAMs, pins, taps and scan flops
``make pdn``           power grid
``make global_place``  global placement and scan stitch
``make place``         detailed placement and repair at the slow corner
``make cts``           clock tree and repair at the slow and fast corners
``make route``         global route, repair, detailed route and fill
``make gds``           GDS of the routed layout
``make eco``           repair on extracted wires, routed again, and its GDS
``make handoff``       views for the level above in ``handoff/``
``make signoff``       the layout to the GDS, the sign-off command and the
                       project's own checks
=====================  ====================================================

The equivalence checks (``make equivalence`` after synthesis, ``make
equivalence_placed`` after placement) and ``make floorplan_check`` run
beside these. ``make ci`` is the landing test, which takes the flow through
placement.

- ``THREADS`` pins the thread count of every step (8 unless given). It is
  part of every stage's stamp, so a new count reruns the layout. The layout
  repeats exactly at a fixed count, as run 04 gave the figures of run 03 to
  the last digit. A signing run and its reruns therefore keep one count.
- Each stage has a content stamp, ``pnr/NAME.sha``, which holds the SHA-256
  of every input (scripts, settings, set-up files and the previous stage's
  database) and its setting words, such as ``THREADS`` and ``OUTLINE``. A
  stage runs again only when its stamp changes, whatever the file dates. The
  stamp is rewritten only when its content changes.
- The set-up's stamp, ``stamps/tech.sha``, holds the hashes of the three
  set-up sources and the kit's path. The kit is installed read-only, so its
  path stands for its content. A new kit in the same place must be followed
  by a clean build folder.
- When the ECO stage finds nothing to repair and no router marker away from
  the notch, it passes the routed database through as a copy with the time
  of the copy, so that make does not run it again (run 07).

Each stage saves its database and writes its log, its time (elapsed, peak
memory and threads) and its reports beside it in ``pnr/``:

=================  ==================================  =============================================
Stage              Saved                               Reports
=================  ==================================  =============================================
synthesis          ``synth/kokanee_txc.v``             ``synth/cell_count.txt``, ``timing.txt``,
                                                       ``paths.txt``, ``synth.log``
floorplan          ``1_floorplan.odb``                 ``outline.rpt``, ``1_floorplan.log``
power grid         ``2_pdn.odb``                       ``2_pdn.log``
global placement   ``3_gpl.odb``                       ``chains.txt``, ``3_gpl.log``
placement          ``4_place.odb``, ``.def``           ``4_place_paths.rpt``, ``4_place_timing.rpt``,
                                                       static IR drop in ``4_place.log``
clock tree         ``5_cts.odb``, ``.def``             ``5_cts_paths.rpt``, ``5_cts_timing.rpt``
route              ``6_final.odb``, ``.def``,          ``6_route_drc.rpt``, ``6_antenna.rpt``,
                   ``.gds``                            ``6_route_paths.rpt``, ``6_route_timing.rpt``,
                                                       congestion in ``6_route.log``
ECO                ``7_eco.odb``, ``.def``, ``.gds``   ``7_eco_paths.rpt``, ``7_eco_timing.rpt``,
                                                       ``7_eco_drc.rpt`` when routed again
hand-off           ``handoff/``                        ``handoff.log``, ``handoff_ss.log``,
                                                       ``handoff_ff.log``, and the manifest
                                                       and port timing in ``handoff/``
sign-off                                               ``signoff/full.log``,
                                                       ``signoff/full/report.json``,
                                                       ``signoff/own_checks.txt``,
                                                       ``checks/NAME.txt``
=================  ==================================  =============================================

Make prints the key lines of each stage log as it goes (``outline:``,
``place:``, ``cts:``, ``route:``, ``eco:``). Note that the clock tree and
later stages print setup slack as the router's timer sees it, which shows
the reset feed-through worse than sign-off does (44 ps worse in run 03). The
stage-margin check below times every stage as sign-off does.

Kit and block settings
----------------------

The settings below come with the kit and the flow. The next block takes them
as they are, and a change to one of them is a change for every block on the
kit.

=====================================  ==============================================
Setting                                Kept in
=====================================  ==============================================
Liberty flavours, corners, releases    ``flow/tech/cells.tcl``
Don't-use patterns and reasons         ``flow/tech/cells.tcl``
Clock, hold, tie, tap and fill cells   ``flow/tech/cells.tcl``
Port driver that the SDC names         ``flow/tech/cells.tcl``, for the check
RC table                               ``flow/tech/make_tech.tcl``, with the fitted
                                       figures in ``flow/tech/rc_fit.tcl``
Setup margin of each stage             ``flow/margins.tcl``
Hold margin at FF                      ``flow/settings.tcl``, CLOCK TREE
Site, tap distance, scan flop twins    ``flow/settings.tcl``
Via cut pitch, M6 to M7 and M8 to M9   ``flow/settings.tcl``, POWER
Port delays by corner                  ``flow/port_delays.tcl``
Router power steps                     ``tools/pnr_hooks.tcl``
=====================================  ==============================================

The wider cut pitch is kept because the default via arrays break the kit's
cut spacing (Kokanee-TXC specification, section Power grid). Taps stand every
25 um, inside the 30 um that the kit allows.

These settings belong to this block and are redone for the next one:

=====================================  ==============================================
Setting                                Kept in
=====================================  ==============================================
Outline, pinned at RTL freeze          ``OUTLINE`` in ``flow/flow.mk``
Utilization, notch and grids           ``flow/settings.tcl``, FLOORPLAN
SRAMs, slices, halos and channels      ``flow/settings.tcl``, MACROS, and the SRAM
                                       list in ``flow/tech/cells.tcl``
Pins                                   ``flow/settings.tcl``, PINS
Power grid                             ``flow/settings.tcl``, POWER, and
                                       ``flow/pdn.tcl``
Layer plan                             ``flow/settings.tcl``, ROUTING (signals M2 to
                                       M7, clock M4 to M7, power M8 and M9), and
                                       the layer lists in ``flow/tech/make_tech.tcl``
Placement density, scan chains         ``flow/settings.tcl``
Clock-tree skew and slew targets       ``flow/settings.tcl``, CLOCK TREE
Clock gates' early clock at placement  ``flow/settings.tcl``, CLOCK GATES BEFORE THE
                                       TREE, and ``flow/clock_gate_model.tcl``
Longest unbuffered wire                ``flow/settings.tcl``, LONG WIRES (none on the
                                       base; 100 um on the derivative), buffered after
                                       the global route
Constraints and port budgets           ``constraints/``
Reset feed-through repair              ``flow/feedthrough.tcl``
=====================================  ==============================================

Three items of the set-up are this block's as well. The SRAM list and the
layer lists name this block's macros and layer plan, and the figures of
``rc_fit.tcl`` were fitted on this block's first routed layout. The next block
should start from them and fit the RC table again on its own first route.

Technology set-up
-----------------

``make tech`` reads the installed kit (``$FLOW_HOME/platforms/asap7``) and
writes the set-up into ``tech/`` of the build folder. Nothing of the kit is
copied into the repository. Every list is made at build time and only
narrows the kit down.

==============================  ===============================================
File                            Contents
==============================  ===============================================
``lib_<vt>_<corner>.list``      Liberty files of LVT, RVT and SLVT at SS, TT
                                and FF, five groups each
``lib_macros.list``             the three SRAMs' Liberty, a typical view only
``lef.list``                    technology LEF, the three cell LEFs and the
                                SRAM LEFs
``dont_use.txt``                each don't-use pattern with its reason
``dont_use_cells.txt``          each barred cell of the lists read, with the
                                pattern that bars it
``clock_cells.txt``             clock buffers, inverters and the clock gate
``hold_cells.txt``              cells that hold repair may use
``tie_cells.txt``               tie-high and tie-low cells with their pins
``tap_cell.txt``                the tap cell
``fill_cells.txt``              decap and filler cells
``rc_table.csv``                each layer's geometry, resistance and
                                capacitance, and each via's resistance
``rc.tcl``                      layer, via and wire RC as the stages read it
``tech.tcl``                    all lists as variables for synthesis and
                                the stages
==============================  ===============================================

The set-up checks the kit as it writes. It fails, and names every problem,
when a kit file is missing, a listed cell has no LEF or lacks a corner in
Liberty, a don't-use pattern matches no cell of the kit, a pattern bars a
listed clock or tie cell, a layer lacks a pitch, width, direction or
extraction table, an occupancy lies outside 0 to 1, or the wire mix does not
add up. It then leaves the previous ``tech/`` as it was. ``make tech_fault``
runs the set-up on a test case that adds a pattern that matches no cell and
one that bars a clock buffer, and passes only when the set-up refuses it and
names both faults.

The patterns bar 189 cells at present, which ``make tech`` prints. Two of
them, the multi-bit flops and the SRAM flavour, bar none of the libraries
read. They stay in the list so that a block that adds those libraries does
not pick the cells up by accident. The delay cells (``HB*``) are barred and
freed for hold repair only.

Synthesis and every layout stage hash ``tech.tcl`` and ``rc.tcl``. The
clock tree and later stages also hash ``hold_cells.txt`` and
``fill_cells.txt``, and the GDS merge ``lef.list``. A change to any of them
reruns synthesis or the layout from that stage on. When a set-up change should
leave the layout alone, we compare these files with ``cmp`` against the
previous build. The stage-margin check's rules follow ``tech.tcl`` and
``rc.tcl`` by date, so they run again whenever the set-up is rebuilt.

The SRAMs have one typical view, which serves both corners. Every timing
figure that involves them is an estimate.

RC table
--------

The stages estimate wires before the detailed route from the RC table, so the
table decides how much the later stages lose. It is derived from the kit's
extraction rules as follows:

- Width and pitch of each layer come from the technology LEF, and the
  spacing is the pitch less the width.
- A crowded wire lies between the layers below and above, with a neighbour at
  minimum spacing on either side. A lone wire has no neighbour and only the
  layer below. Both capacitances come from the rules' tables.
- Each layer takes a fitted share, its occupancy, of the way from lone to
  crowded. A layer without a fitted share stays crowded.
- Wire resistance comes from the rules. The rules have no cuts, so via
  resistance comes from the kit's own RC settings, which are the values that
  sign-off extracts with.
- Placement estimates have neither layers nor cuts. Their wire takes the
  routed mix of layers, and its resistance holds the cuts that a routed wire
  passes per um.

The occupancies and the mix were fitted with ``flow/tech/fit_rc.py`` against
sign-off's extraction at SS, on the first routed layout, which came before
run 03 added the feed-through's own buffer (9,808 signal nets over 10 um and
1,263 clock nets). It fits each signal net's extracted capacitance on its
routed length by layer, by least squares, and fits clock wires as one. A refit on run 03 came within 4% of these figures. The script
is run as ``fit_rc.py ROUTED.def REFERENCE.spef tech/rc_table.csv``, and its
Tcl lines replace those of ``rc_fit.tcl``. A fitted occupancy outside 0 to 1
is clipped, and the script says so. M2 runs over the cells' pins and rails,
so it comes out nearly crowded.

The RC correlation check (``make rc_correlation``) estimates every routed
signal net over 10 um from its global route with the table, and compares it
with the extraction of its routed metal, or with sign-off's SPEF within
``make signoff``. Net capacitance counts the load pins, as the driver sees
them, and delay is the Elmore delay to the slowest sink. Both must have a mean
error within 10% and 90% of nets within 20%. Each half gives a verdict of its
own, ``rc_capacitance`` and ``rc_sink_delay``, so that a pending row of one
excuses nothing of the other.

===========================  =================  ===============  ====
Figure                       Mean error         Within 20%       Run
===========================  =================  ===============  ====
Capacitance                  8.0%               91.8%            12
Worst sink delay             21.5% (not met)    52.3% (not met)  12
===========================  =================  ===============  ====

The delay half is open and stands in ``signoff/pending``. A pending row of an
own check states in full, each in double quotes after its key, the misses of
the verdict that it excuses. A verdict that names several misses joins them
with "; ", and the summary of ``make signoff`` excuses it only where every one
of them equals a miss that the row states. Run 06 traced the delay half to
the router. It keeps the global route's footprint but picks each run's layer
itself, so that only 62% of the wire lies on the guide's layer, and it adds
pin-access and jog vias. The path resistance to the worst sink then differs
by about 19% a net. With the routed wires fed in as the global route, the same
table gives 10.9% with 85.3% within 20%, so even a perfect route prediction
would not quite meet the bars. Layer adjustments matched to the router's
totals, signal layers M2 to M6 and a refit of each layer on global-route
lengths gained two points at most, and no setting of the global router moved
its layer choice. Run 10 routed every net first and without timing, which
should hold nets to their guides' layers, and run 11 held each length class
to one layer pair from the global route on. Neither came near the bars
(19.4% with 61.9% within 20% at best, with estimates that follow the kit's
extraction rules), and the layer plan broke the capacitance bar and took 29
times as long to route. ``make route_trial TRIAL=NAME`` reruns each trial.
Meeting the bars needs a router whose wires follow the global route closely
enough for a per-layer table, which the router used here does not.

Stage margins
-------------

Each stage repairs setup to a margin beyond the SDC, which already holds the
30 ps of uncertainty and the derates. The margin is what the later stages are
expected to lose, so it shrinks as estimates turn into wires. Synthesis
applies its margin to paths to and from registers, and each layout stage
passes its own to the setup repair. The detailed-route margin is used by the
ECO stage, on extracted wires. The derivation of each margin is in the
Kokanee-TXC specification, section Stage margins.

The stage-margin check (``make stage_margins``) starts from synthesis, whose
figure is the worst slack of each path group in its own layout estimate
(wires by fan-out, a modelled clock tree and the buffers left to layout), less
the margin that synthesis puts on the path. It times each saved layout stage
alike, at the slow corner in the ``func`` mode with sign-off's timer, on the
parasitics that the stage itself went by. Those are placement estimates up to
the clock tree, global-route estimates from the routed database's guides, and
extraction once routed. The sign-off stage is timed the same way on
sign-off's own parasitics and must agree with sign-off's report within 1 ps.
Every path falls into one of four groups: register to register (SRAMs and
clock-gate enables count as registers), input to register, register to
output and input to output. The WNS that a group loses to the next stage
must stay within the margin that the stage carried. A negative loss is a
gain. Each loss over its margin is a miss of its own in the verdict, the
largest first, and so is each figure that is missing. The signing run's table
is in its record (run 28).

Two flow settings keep the losses after placement within their margins
(run 26). Placement times with ideal clocks, while the tree clocks each
clock gate ahead of its registers by the insertion of the gate's own branch,
51 to 147 ps at SS on this block, so a path into a gate's enable used to lose
that much at the tree. Until the tree is built, each gate's clock pin is timed
40 + 14 ln N ps ahead for N registers (``flow/clock_gate_model.tcl``), in
placement's repair and in the check's placement row alike, since that is the
clock that the stage closed against. The global route's setup repair keeps
the slack that it finds, as its power steps had given a gate's enable path
57 ps back, more than the tree's margin of 40. A buffer tree of ``rst_n``'s
own (``flow/reset_tree.tcl``) stays an option, off: it did not help the
margins, and its long branches were slower than repair's repeaters.

A third keeps the derivative's last loss, from the detailed route to
sign-off, within its margin. Sign-off's extraction writes a straight run of
metal as one resistor and puts the run's coupling capacitance on the node at
its far end, where the router's extraction spreads it along the run. A run of
length L therefore reads about r c L^2 / 2 slower at sign-off, for r its
resistance and c its coupling capacitance a um. The derivative's SRAM read
data crosses up to 150 um of its wider die, and one such net, with a 148 um
run on M5 of 2,817 Ohm that had 25.5 fF of its 27.3 fF of coupling on the far
node, read 94.5 ps of wire delay at sign-off against 60.9 ps on the router's
extraction (run 27, traced in run 29). On M4 and M5, with 19 Ohm and 0.17 fF
a um, a straight run of 80 um reads 10 ps slower and one of 100 um 16 ps,
while most wires bend and run straight for less than their length. The
repair after the global route therefore buffers every wire longer than
100 um on the derivative (``max_wire_length``), once the global route gives
the wires' lengths, and placement's legal cells stay where its repair timed
them; every path group then gains from the detailed route to sign-off. The
base, the ECO and the grade set no limit.

Timer agreement
---------------

The router's timer takes a port delay's reference pin late at one end of a
path and early at the other, where sign-off takes one arrival at both ends
(run 14, ``tests/cases/port_reference``). It read the reset feed-through
about 40 ps worse than sign-off after the clock tree, and port hold at FF
about 20 ps worse. The flow therefore times each corner in a mode of its own
and restates the port delays from the reference pin's arrival at that
corner, with the network latency included (``flow/port_delays.tcl``). The
numbers hold until the wires change, so the stages read the constraints
again after every estimate or extraction. The hand-off views and sign-off
read the SDC as written.

The reference pin is the register whose clock arrival, midway between early
and late, lies nearest the mean, and its early and late arrivals are what
the port delays count from. Registers that lie as near the mean differ in
those by several ps, and the router's timer reads each register's arrival
up to 0.2 ps from sign-off's (0.04 ps on average), while the registers
nearest the mean stand 0.001 ps apart. Its own pick is therefore another
register than sign-off's, and the more so as it picks for both corners at
once (run 29). Each time the flow reads the constraints after an estimate or an
extraction, it writes the layout and the timer's parasitics and lets
sign-off's timer pick the pin at each corner, one corner a session, as the
timer agreement check loads it (``flow/reference_pins.tcl``, two sessions of
about a minute side by side); the router then restates from that pin's
arrival in its own timer. Reading the block before any estimate, a stage's
script takes the router's own pick until its next read.

``make timer_agreement`` times each stage after the tree with the router, as
the flow loads it, and with sign-off's timer on the same parasitics. It
fails when the worst slack, the feed-through or any port end differ by more
than 3 ps. Before the restatement the feed-through read 40.7 to 42.1 ps
apart (run 17). Register ends agree to a median of 0.0 ps, and a few ends far
from critical read up to 20 ps lower in the router.

Hold margin
-----------

Hold is repaired at the clock tree and the global route to the hold margin,
and the ECO stage repairs only the ends that miss on extracted wires, so that
a routed database with nothing to mend goes through unchanged. The margin is
set from the measured gap between the global route's hold reading at FF and
sign-off's on the finished layout, over the 12,789 ends that sign-off finds
within 30 ps (run 16): its 99.9th percentile, 10.1 ps, with 13 ends beyond it
for the ECO stage. Its 99th percentile, 5.6 ps, with the ECO stage padding
every end within the routed reading's largest gap (6.8 ps), put 1,976 hold
buffers into the routed database, and the incremental route left an M6
spacing fault that sign-off's DRC found (run 16). On the release layout the
99.9th percentile was 12.7 ps, and none of the 38 ends beyond 10.1 ps missed
hold (+8.3 ps at FF, run 17), so the margin stayed. A new block measures its
own gaps with ``make timer_agreement`` after its first routed layout.

The router's hold repair also pads ends that already meet the margin, as far
as their setup slack allows, unless it is told to pad only the ends that miss
it. The global route pads only the ends under the margin (``hold_in_hand`` 0
in ``flow/settings.tcl``). With the padding, the input group lost more setup
slack from the tree to the global route than the tree's 40 ps margin: 43.1 ps
on the derivative, through two delay cells of about 110 ps on ``fill_valid``'s
path to ``u_fill_buffer.port_valid`` (run 22c), and 58.2 ps on the base,
through three of about 80 ps on ``fill_data`` inputs to
``u_fill_buffer.port_data`` (run 25). Without it the derivative's global route
took 741 hold buffers instead of 3,179 (run 23).

Power steps
-----------

``make power_breakdown`` splits sign-off's power at TT on the workload window
by kind, unit and threshold voltage, gives each unit's register activity and
the flops' clock-pin power, and states how sign-off forms its figure. Sign-off
adds the specification's SRAM estimates to an instance table that already
holds the SRAMs' Liberty power, so its figure counts every SRAM twice; the
breakdown gives the budget with the SRAMs counted once, by the estimates.
Registers that load data nobody reads are the first thing to look for: a
clock gate on them saved 3.7 mW on this block (run 15). The router's own
power steps, in ``tools/pnr_hooks.tcl``, give the slack beyond each margin
back for power at placement and the tree and draw each clock gate's registers
together (run 16). The clock tree's skew aim of 25 ps took 0.8 mW off the
base against 20 ps, in fewer balancing buffers (run 26).

Functional ECO on a released layout
-----------------------------------

Release 1.2 (the BC1 alpha mode) was made as a functional ECO on release
1.1's routed database, and the same steps serve any late change of a few
hundred cells. The released sources stay as they are and keep their own
sign-off. The change is kept as patches, and its layout starts from the
base's routed database.

- Patch set. ``eco/bc1_rgb/`` holds patches of the RTL, the reference model,
  the bench and ``design.json``. ``make eco_sources`` copies the sources into
  ``build/bc1_rgb/src`` and applies them, and the copy's file lists name its
  own files. The bench and model patches were written from the
  specification change before the RTL patch, and the bench's filler was
  made to keep the old packet stream, so the old runs keep their logs.
- Base build. The base is rebuilt by ``make`` from its own commit and
  scripts at eight threads, and came out byte for byte equal to release
  1.1's database. ``make eco_synth`` synthesizes the copy with the base's
  script and technology set-up.
- Netlist patch. ``make eco_netlist`` writes the routed base's netlist and
  runs ``flow/eco_netlist.py``. An endpoint (a register's D, an SRAM input,
  a clock-gate enable or an output port) is changed when its register is
  new, its cone reaches a new register, or its cone in the new synthesis
  differs from the old one's and gives other values under 2,048 random leaf
  words. Each changed cone is copied from the new synthesis, but every copied
  net that gives the same values as a net of the routed base, or their
  complement, joins that net instead, and the gates that then drive nothing
  are swept. A test change of one register took 4 cells with this joining
  and 532 without. Random words prove nothing, so the ECO netlist takes its
  place only once the equivalence check has proved it equal to the patched
  RTL.
- Layout. ``flow/eco_functional.tcl`` takes out the fillers, locks every
  start cell and has the routed database take on the ECO netlist in place
  (the router's own command, in ``tools/eco_hooks.tcl``). The router kept
  every start cell and all wires but those of the changed nets, and found
  most of the new logic already present: of the netlist's 275 new cells it
  added 36 gates and 19 flops. Start cells are locked around every detailed
  placement and marked dont-touch through the repairs, so only new cells
  are sized or moved.
- Clocks. The ECO netlist hangs each new flop on the clock leaf of a
  register of its own clock gate. The router's update takes all leaves of a
  clock for one signal and moved 11 of the 19 new flops to other leaves, one
  of which reached its flop 40 ps early (block skew 51.8 ps against 17.1 ps,
  seen before the signing run). The stage puts each back on the netlist's
  leaf. It still leaves the flop where the update placed it, beside its
  data, and the one farthest from its leaf has the block's worst clock slew
  (46.7 ps) and delays its leaf's other flops by 3.5 ps (run 18). The next
  ECO should place new flops by their clock leaf.
- Scan. Each new flop is rebuilt as its scan twin and joins the chain of the
  nearest flop that has a successor, between the two, and the chain file is
  written anew. The flops on either side mostly sit behind other clock
  gates, so each new scan link gets a delay cell. Without them one link met
  hold at FF by 1.9 ps at sign-off.
- Hold. The base's ends were padded to the hold margin before routing and
  keep their wires, so after the first route every register or SRAM input
  that a new cell drives with FF hold under the margin gets a delay cell,
  and only misses are repaired elsewhere. Repairing hold to the margin over
  the whole block instead added 2,025 cells, as every end of the base that
  the estimates read under 10.1 ps was padded again.
- Frozen table. The configuration ``signoff/kokanee_txc_bc1_rgb.toml`` keeps
  placement, pins, pin order and outline against the base's DEF. The only
  start cells that the change removes are the two tie cells that held the
  FIFO SRAMs' spare data bit low, and they are listed by name. The ECO's
  bounds stand as goals: cells moved and resized 0, cells added at most 1 %
  of the base's placed cells, nets rerouted at most 5 %.
- Checks. Every own check runs again on the patched copy and the ECO's
  database, with the ECO as a stage of its own in the stage margins and the
  timer agreement. Two more checks hold the RTL patch's own lines to full
  line and branch coverage and to every mutant caught.

Closing a faster grade
----------------------

Release 1.3 is release 1.2 closed at 0.833 ns in release 1.2's outline and
pins. A grade is a second full build of the same sources and scripts, in a
build folder of its own, and the released builds stay as they were.

- Sources. ``make grade_sources`` copies the sources into ``build/1200/src``
  and applies release 1.2's patches, then the grade's own from
  ``grade/1200/``: the period in ``design.json`` (so every bench run and the
  workload behind sign-off's power run at 0.833 ns) and any RTL patch, each
  of which must name the grade's path report that called for it. The grade
  has none.
- Parameters. What a grade sets differently enters the released flow as a
  make variable whose default is the base's: ``SDC_FUNC`` and ``SDC_SHIFT``,
  and ``GRADE_SETTINGS`` and ``GRADE_MARGINS``, files that
  ``flow/settings.tcl`` and ``flow/margins.tcl`` read last when they are
  named. They join the stamps of every stage, so the base reran from
  synthesis when they were added, and its DEF and the ECO's came out
  byte-identical to run 18's. The grade names only its functional SDC,
  ``grade/1200/kokanee_txc_1200_func.sdc``. The shift SDC, settings and
  margins are the base's.
- Build. ``grade/grade.mk`` runs the released rules in a nested make with the
  grade's folders, SDC and file list (``make grade_place``, ``grade_layout``,
  ``grade_handoff``). The top make exports its folder names, so the nested
  one names every folder again.
- Trial report. ``make grade_trial_placement`` (or any saved stage) times
  the stage at SS with the open timer on the stage's own parasitics and
  splits the paths into eight groups, with paths at SRAM pins apart from
  those between flops, since the SRAMs' fixed access and setup leave them
  less room (``flow/trial_paths.tcl``; run 19 had seven, before SRAM-to-SRAM
  paths got a group of their own).

What limited and what moved (run 19). Timed at 0.833 ns, release 1.1's
routed layout missed by 38.1 ps on the tag path and by 34.1 ps on the
decoders. Repaired at the grade's clock, the same RTL met every group at
placement, so the work went into cells and not into the RTL. LVT rose from
9.8% to 12.6% of the placed cells and SLVT from 3.2% to 5.3%, and the block
gained 1,215 cells at placement. The clock tree came out 15 ps longer at SS
(273.0 against 258.0 ps). The reset feed-through stays the worst path at
every stage, as its budget sets it (rst_n at 281 ps keeps its 63 ps). Power
rose with the clock, from 83.99 to 94.74 mW, but energy a cycle only from
78.7 to 78.9 pJ.

A derivative with its own floorplan
-----------------------------------

Release 1.4 has fourteen SRAMs of other masters and an outline of its own,
so it needs more than a grade's parameters. It is still a full build of the
released scripts in its own folder (``build/32k``), and every setting it
changes enters as a file or make variable whose default is the base's. The
released configurations rebuilt with these in place give run 20's DEFs byte
for byte (md5 7c74c900, 26e986db and 7a6dc088 at commit 63b6e72).

- Technology lists. ``TECH_CHANGES`` names a file that the technology
  set-up reads over its own lists (``derivative/32k/tech.tcl``, the SRAM
  list), written to the derivative's own ``TECH_DIR``.
- Macro placement. ``flow/floorplan.tcl`` sources the script that
  ``FLOORPLAN_MACROS`` names: ``flow/macros.tcl`` (the base's slices,
  moved there unchanged) or ``derivative/32k/macros.tcl``. Each sets
  ``l2_pins_top``, where the west edge's miss and fill pins end and the scan
  ports begin, so that the pin order stays release 1.2's.
- Settings. ``derivative/32k/settings.tcl`` (read last, as a grade's is)
  sets the tag master, two data SRAMs a bank, the orientations that the
  guards and the floorplan check allow (R0, MY and MX), the column
  arrangement that the floorplan check judges, and the spare pitch.
- Outline. ``OUTLINE`` was empty until the derivative's RTL freeze, so the
  floorplan sized the L from the derivative's netlist by the base's rule.
  ``DERIVATIVE_OUTLINE`` now holds the four numbers of that first sizing.
- Pins. ``request_pin_counts`` and ``scan_pin_counts`` (empty for the base)
  give each edge piece release 1.2's number of pins, so that no pin turns a
  corner onto another edge in the wider outline. Sign-off's frozen check
  counts a pin to the side of the die's bounding rectangle nearest its
  centre, so the notch's south edge is cut where that side changes, half a
  pin length west of ``die_width - notch_height``. Spread evenly, four scan
  ports, ``req_data[292]`` and the side change moved, and the frozen check
  failed eleven pins (run 22).
- Frozen start. Release 1.2's routed DEF places its fakeram7_128x64 tags,
  whose views the derivative does not read, so sign-off could not load it
  as the derivative's start. ``derivative/frozen_start.py`` writes a copy
  without those four instances and without nets and wires; the pins are
  release 1.2's line for line.

Gated SRAM clocks. Each of the derivative's data ways takes its clock
through a clock gate of its own (run 23). The tree script hangs only the
SRAMs whose clock pins sit on the clock net on the register tree; a gated
SRAM's clock pin sits on its gate's output, and the tree builder gives that
net a buffer of its own below the gate. The gates sit on the register tree's
leaves, and the SRAMs' clocks arrive about as before (``u_data_bank_0.u_way0``
at 322.6 ps at SS, against 338.6 ps in run 22c). The worst read path from a
data SRAM has +80.1 ps at sign-off (+56.4 ps in run 22c).

Mirrored SRAMs. Way 0 is mirrored in y (MX) over way 1, so that both ways'
address and enable pins meet at the column's middle. A fakeram's M4 pins sit
on the tracks only when its origin does in R0, so a mirrored one is moved by
twice the tracks' offset less its height, 24 nm here, or the router finds no
access point on its pins (DRT-0073, run 21).

Spare cells. ``flow/spares.tcl`` runs at the end of the placement stage when
``spare_pitch`` is above zero. On a grid centred on the core it adds a group
at each point with room, or at the nearest free spot within a quarter pitch
where the point falls in an SRAM's halo, the notch or the core's edge, so
that the channels between the columns get groups too. Each group's inputs,
flop clocks included, hang on one tie-low cell. The placed cells are locked
while detailed placement legalizes the spares, and the spares are then
fixed. The gates and tie nets are marked don't-touch so that repair neither
sizes nor removes them. The flops are not, since a don't-touch flop stops
the tree builder. The guard on unconstrained logic passes a warning that
lists spare flop pins and nothing else, and the floorplan check's scan
cover leaves ``spare_*`` out. ``make spare_cells`` checks groups, grid,
spacing, reach, ties, open outputs and flops on a configuration's final DEF,
with four bad layouts (``make spare_cells_fault``). A metal-only ECO must
clear a tie net's don't-touch before it connects a spare to it.

What failed and how it was met
------------------------------

Kit and flow:

- The first RC table took every wire as crowded and put estimates 64% over
  sign-off's extraction (run 03). The fitted occupancies met the capacitance
  bars from run 05 on.
- The worst sink delay has missed its bars on every signing run (runs 05, 07,
  08 and 12), for the cause found in run 06. Holding the router to its
  guides' layers (run 10) and a layer plan by length class (run 11) did not
  bring it closer.
- Hold at FF kept only 6.3 ps at sign-off with 5 ps of repair margin (run
  08), and 8.6 ps with 10 ps (run 12). Both were round numbers. The margin is
  now measured (section Hold margin). Padding ends in the ECO stage broke
  an M6 spacing rule in the incremental route (run 16), so the ECO stage
  still mends misses only.
- The router's timer derates the clock latency of a port delay's reference
  pin early at one end of a path and late at the other. After the clock tree
  it showed the reset feed-through 44 ps worse than sign-off did, and the
  stage-margin check, then timed by the router, lost 52.9 ps from placement
  to the clock tree against 50 ps (run 03). The check times every stage with
  sign-off's timer, and since run 14 the flow restates its port delays by
  corner (section Timer agreement).
- The clock tree put the SRAMs on a copy of the nearest leaf buffer, and tag
  bank 3 was clocked 59 ps after the mean (run 03). The SRAM clock pins are
  now taken off before the tree and hung back with buffers sized to their
  neighbours' arrival.
- A branch of the ``scan_en`` tree had 380 ps of slew against 320 ps, because
  repair takes a net held by case analysis for a constant (run 03). Repair
  now runs with that case analysis lifted.
- SRAM clock nets whose names carried the hierarchy dot lost their wire when
  the parasitics were read back (found before run 05). They are named without
  the dot.
- The ECO stage copied the routed database with the source's file time, and
  ``make handoff`` then ran the stage again (run 07). The copies take the time
  of the copy since commit 9a7f95b.
- Sign-off's record check stops with an error while ``runs/signoff.csv`` has
  no row for the block (run 03). Signing runs therefore pass ``SIGNOFF_FLAGS=--record``.
- The router leaves 1,032 markers at the request pins on the notch's edges,
  as it takes the notch for an obstruction that the pins touch (run 09, with
  small cases in ``tests/cases/notch_pins``). Sign-off's routing, DRC and LVS
  checks do not report them.
- Just south-west of the notch's corner, where the request nets of both
  notch edges meet, the router twice left a real fault: an M6 spacing fault
  after an ECO that added hold buffers (run 16), and an M6 short on the
  release layout (run 17). The ECO stage now routes again the nets of every
  marker that does not lie against the notch, and stops if one remains.

This block:

- The reset feed-through from ``rst_n`` to ``miss_valid`` has 63 ps for the
  port, an input buffer, the gate and an output buffer. It missed by 40.7 ps
  at synthesis (run 01) and 8.6 ps at placement (run 02). Feeding the gate
  straight from the port met timing but failed sign-off's port-buffer rule
  (run 03). The path now has its own buffer on the port net, a NAND and an
  inverter at the port, and closes with 3.9 ps to 4.7 ps (runs 03 to 12).
  Placement may leave the gate far from the two ports (78 um on the
  derivative in run 25), so the step moves the gate, its buffer and the
  output's driver next to the input's buffer before it sizes them for the
  output's path. It leaves alone an output that meets timing at placement,
  since each rebuilt gate loads the port net ahead of the input's buffer
  tree.
- The request packet's four reserved bits failed sign-off's structure check
  as unread inputs (run 03). They are allowed in the sign-off configuration
  with the interface note's reason.
