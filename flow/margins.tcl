# SETUP MARGIN BY STAGE (ps)
# Each stage closes setup to this much slack beyond the SDC, which already holds 30 ps of
# uncertainty and the 5% and 10% derates. The margin covers what the later stages are
# expected to lose, so it shrinks as the estimates turn into wires.
set setup_margin(synthesis)      80 ;# wires from fan-out and a modelled clock tree, about a tenth of the period lost at placement
set setup_margin(placement)      50 ;# no real clock skew yet, and detours and layer choice of global route unknown
set setup_margin(clock_tree)     40 ;# real skew, but port budgets and repair move with the tree and wires are still estimated
set setup_margin(global_route)   25 ;# layers known, while detailed route adds vias, jogs and coupling to neighbours
set setup_margin(detailed_route) 10 ;# the router's own extraction against the sign-off parasitics
set setup_margin(signoff)         0 ;# sign-off judges the SDC alone

# SPEED GRADE
# A speed grade may name margins of its own in GRADE_MARGINS, read last. The base and its ECO name none.
if {[info exists ::env(GRADE_MARGINS)] && $::env(GRADE_MARGINS) ne ""} {
  source $::env(GRADE_MARGINS)
}
