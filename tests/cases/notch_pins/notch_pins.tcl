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
proc on_track {value layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  expr {($origin + round(($value * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}
}

# Pins are spread evenly along one edge {x0 y0 x1 y1}, shaped as in the block's floorplan, and
# inward is the sign of the step from the edge into the die. A setback moves each pin inward, off
# the edge, by that many um.
proc place_on_edge {names x0 y0 x1 y1 layer inward} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set depth [expr {$::pin_length / 2 + $::setback}]
  set count [llength $names]
  set index 0
  foreach name $names {
    set share [expr {($index + 0.5) / $count}]
    if {$x0 == $x1} {
      set x [expr {$x0 + $inward * $depth}]
      set y [on_track [expr {$y0 + $share * ($y1 - $y0)}] $layer]
      set size [list $::pin_length $width]
    } else {
      set x [on_track [expr {$x0 + $share * ($x1 - $x0)}] $layer]
      set y [expr {$y0 + $inward * $depth}]
      set size [list $width $::pin_length]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr index
  }
}

set gap $pin_corner_gap
set first [list clk]
set second {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend first "d\[$bit\]"
  lappend second "d\[[expr {$bit + 16}]\]"
}

# Each case puts 17 pins on an edge facing east, on the horizontal pin layer, and 16 on an edge
# facing north, on the vertical one.
switch $case {
  rectangle {
    place_on_edge $first $die_width [expr {$die_height - $gap}] $die_width $gap $pin_layer_horizontal -1
    place_on_edge $second $gap $die_height [expr {$die_width - $gap}] $die_height $pin_layer_vertical -1
  }
  notch {
    place_on_edge $first $notch_x [expr {$die_height - $gap}] $notch_x $notch_y $pin_layer_horizontal -1
    place_on_edge $second $notch_x $notch_y [expr {$die_width - $gap}] $notch_y $pin_layer_vertical -1
  }
  outer {
    place_on_edge $first $die_width [expr {$notch_y - $gap}] $die_width $gap $pin_layer_horizontal -1
    place_on_edge $second $gap $die_height [expr {$notch_x - $gap}] $die_height $pin_layer_vertical -1
  }
  default {
    error "unknown case $case"
  }
}

# PLACE AND ROUTE
global_placement -density 0.6
detailed_placement
check_placement
set_routing_layers -signal $signal_layers
global_route
detailed_route -output_drc $out/route_drc.rpt -verbose 1
write_def $out/notch_row.def
