source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)
set case $::env(NOTCH_CASE)
set setback $::env(NOTCH_SETBACK)
set out $::env(NOTCH_OUT)
file mkdir $out

read_lef $tech_lef
foreach lef $tech_cell_lefs {
  read_lef $lef
}
read_verilog tests/cases/notch_pins/notch_row.v
link_design notch_row
set block [ord::get_db_block]

# OUTLINE
set die_width 43.2
set die_height 32.4
set notch_width 17.28
set notch_height 12.96
set margin $core_margin
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
if {$case eq "rectangle"} {
  set die [list 0 0 $die_width $die_height]
  set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
} else {
  set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
  set core [list $margin $margin [expr {$die_width - $margin}] $margin \
    [expr {$die_width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
}
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform_dir/openRoad/make_tracks.tcl

# PINS
# The block's own pin procs, so that the case keeps the floorplan's pin shape.
source flow/pins.tcl

set gap $pin_corner_gap
set first [list clk]
set second {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend first "d\[$bit\]"
  lappend second "d\[[expr {$bit + 16}]\]"
}

# Each case puts 17 pins on an edge facing east, on the horizontal pin layer, and 16 on an edge
# facing north, on the vertical one. A setback moves each pin inward, off the edge, by that many um.
set top [expr {$die_height - $gap}]
set right [expr {$die_width - $gap}]
switch $case {
  rectangle {
    set east [list $die_width $top $die_width $gap $pin_layer_horizontal -1]
    set north [list $gap $die_height $right $die_height $pin_layer_vertical -1]
  }
  notch {
    set east [list $notch_x $top $notch_x $notch_y $pin_layer_horizontal -1]
    set north [list $notch_x $notch_y $right $notch_y $pin_layer_vertical -1]
  }
  outer {
    set east [list $die_width [expr {$notch_y - $gap}] $die_width $gap $pin_layer_horizontal -1]
    set north [list $gap $die_height [expr {$notch_x - $gap}] $die_height $pin_layer_vertical -1]
  }
  default {
    error "unknown case $case"
  }
}
place_along $first [list $east] $setback
place_along $second [list $north] $setback

# PLACE AND ROUTE
global_placement -density 0.6
detailed_placement
check_placement
set_routing_layers -signal $signal_layers
global_route
detailed_route -output_drc $out/route_drc.rpt -verbose 1
write_def $out/notch_row.def
