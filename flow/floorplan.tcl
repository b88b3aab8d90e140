source flow/load.tcl
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# OUTLINE
# Standard cells count with their Liberty area and macros with their LEF outline.
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set cell_area 0.0
set macro_area 0.0
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  if {[$master isBlock]} {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set macro_area [expr {$macro_area + $count * $area}]
  } else {
    set area [get_property [lindex [get_lib_cells $name] 0] area]
    set cell_area [expr {$cell_area + $count * $area}]
  }
}
set margin $core_margin
set target [expr {($cell_area + $macro_area) / $utilization}]
set low 10.0
set high 5000.0
for {set step 0} {$step < 60} {incr step} {
  set height [expr {($low + $high) / 2}]
  set width [expr {$aspect_ratio * $height}]
  set area [expr {($width - 2 * $margin) * ($height - 2 * $margin) \
    - ($notch_width_share * $width + $margin) * ($notch_height_share * $height + $margin)}]
  if {$area < $target} {
    set low $height
  } else {
    set high $height
  }
}
set die_width [snap $width $outline_grid_x]
set die_height [snap $height $outline_grid_y]
set notch_width [snap [expr {$notch_width_share * $width}] $outline_grid_x]
set notch_height [snap [expr {$notch_height_share * $height}] $outline_grid_y]
set pinned 0

# The outline is frozen with the RTL, and OUTLINE then holds it as four numbers in um.
if {[info exists ::env(OUTLINE)] && [string trim $::env(OUTLINE)] ne ""} {
  lassign $::env(OUTLINE) die_width die_height notch_width notch_height
  set pinned 1
}

set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
  - ($notch_width + $margin) * ($notch_height + $margin)}]
set outline_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "OUTLINE %.3f %.3f %.3f %.3f" $die_width $die_height $notch_width $notch_height]
puts [format "outline: die %.3f x %.3f um, notch %.3f x %.3f um from (%.3f, %.3f), pinned %d" \
  $die_width $die_height $notch_width $notch_height $notch_x $notch_y $pinned]
puts [format "outline: cells %.1f um2, macros %.1f um2, core of the L %.1f um2, utilization %.2f %%" \
  $cell_area $macro_area $core_area [expr {100 * $outline_utilization}]]

file mkdir $::env(PNR_DIR)
set report [open $::env(PNR_DIR)/outline.rpt w]
foreach key {die_width die_height notch_width notch_height notch_x notch_y core_margin
             cell_area macro_area core_area outline_utilization utilization pinned} {
  if {$key eq "core_margin"} {
    puts $report "$key $margin"
  } else {
    puts $report "$key [set $key]"
  }
}
close $report

# DIE AND ROWS
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_east [expr {$die_width - $margin}]
set core_north [expr {$die_height - $margin}]
set leg_east [expr {$notch_x - $margin}]
set lower_north [expr {$notch_y - $margin}]
set core [list $margin $margin $core_east $margin $core_east $lower_north \
  $leg_east $lower_north $leg_east $core_north $margin $core_north]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      regexp {\d+} [$inst getName] index
      lappend found [list $index [$inst getName]]
    }
  }
  if {[llength $found] != $count} {
    error "found [llength $found] instances of $master named $pattern, expected $count"
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc master_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]
}

source $::env(FLOORPLAN_MACROS)

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
source flow/pins.tcl

set gap $pin_corner_gap
set horizontal $pin_layer_horizontal
set vertical $pin_layer_vertical

# Texels leave on the south edge in tap order, west to east, behind their handshake at the west end.
set texels [list tex_valid tex_ready]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend texels "tex_quad\[$bit\]"
}
for {set bit 0} {$bit < 512} {incr bit} {
  lappend texels "tex_data\[$bit\]"
}
place_along $texels [list [list $gap 0 [expr {$die_width - $gap}] 0 $vertical 1]]

# Requests enter on the notch's west and south edges. The clock and scan enable sit at its inner
# corner, the edge point nearest the middle of the registers, so that their trees start short.
set requests {}
for {set bit 511} {$bit >= 256} {incr bit -1} {
  lappend requests "req_data\[$bit\]"
}
lappend requests req_valid req_ready {*}$corner_pins
for {set bit 255} {$bit >= 0} {incr bit -1} {
  lappend requests "req_data\[$bit\]"
}
# A layout that keeps another's pin edges (request_pin_counts, scan_pin_counts) gives each edge piece
# that layout's number of pins. Sign-off's frozen check counts a pin to the side of the die's
# bounding rectangle that its centre lies nearest, so the notch's south edge is then cut where that
# side changes into a western part (the north side's) and an eastern part (the east side's). A pin's
# centre stands half a pin length below the edge, so that point is die_width - notch_height less
# half a pin length.
set request_pieces [list [list $notch_x [expr {$die_height - $gap}] $notch_x $notch_y $horizontal -1]]
if {[llength $request_pin_counts] > 0} {
  set side_change [expr {$die_width - ($die_height - $notch_y) - $::pin_length / 2}]
  lappend request_pieces [list $notch_x $notch_y $side_change $notch_y $vertical -1] \
    [list $side_change $notch_y [expr {$die_width - $gap}] $notch_y $vertical -1]
} else {
  lappend request_pieces [list $notch_x $notch_y [expr {$die_width - $gap}] $notch_y $vertical -1]
}
place_along $requests $request_pieces 0.0 $request_pin_counts

# Misses and fills face the L2 on the west edge, beside the fill buffer and miss queue. rst_n reaches
# miss_valid through one AND gate with 93 ps between their port budgets, so it sits right beside it,
# at the north end, from where tex_valid and req_ready, with more time, are also in reach.
set l2_ports [list rst_n miss_valid]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend l2_ports "miss_addr\[$bit\]"
}
lappend l2_ports fill_valid
for {set bit 0} {$bit < 128} {incr bit} {
  lappend l2_ports "fill_data\[$bit\]"
}
place_along $l2_ports [list [list 0 [expr {$l2_pins_top - $gap}] 0 $gap $horizontal 1]]

# Scan ports take the edges that no interface uses, each chain's input beside its output.
set scans {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scans "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_along $scans [list \
  [list 0 $l2_pins_top 0 [expr {$die_height - $gap}] $horizontal 1] \
  [list $gap $die_height [expr {$notch_x - $gap}] $die_height $vertical -1] \
  [list $die_width [expr {$notch_y - $gap}] $die_width $gap $horizontal -1]] 0.0 $scan_pin_counts

# SCAN FLOPS
source flow/scan_swap.tcl

require_legal_macros $::env(PNR_DIR)/outline.rpt

write_db $::env(PNR_DIR)/1_floorplan.odb
