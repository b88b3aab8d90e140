# SPARE GROUPS
# The kit has no mux cell, so an AO22 stands in for a two-input mux, with one of the inverters
# giving the select's complement in an ECO.
set spare_members {
  nand0 NAND2xp5_ASAP7_75t_R
  nand1 NAND2xp5_ASAP7_75t_R
  nand2 NAND2xp5_ASAP7_75t_R
  nor0  NOR2xp67_ASAP7_75t_R
  nor1  NOR2xp67_ASAP7_75t_R
  nor2  NOR2xp67_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  inv2  INVx1_ASAP7_75t_R
  buf0  BUFx2_ASAP7_75t_R
  buf1  BUFx2_ASAP7_75t_R
  buf2  BUFx2_ASAP7_75t_R
  aoi22 AOI22xp5_ASAP7_75t_R
  mux   AO22x1_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
}
lassign $tech_tie_low tie_master tie_pin
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($spare_pitch * $dbu)}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# KEEP-OUTS
# A group's spot must leave room for its block of cells on free rows, clear of the SRAMs with their
# halos, the notch and the core's edge.
set clearance [expr {round(2.0 * $dbu)}]
set report [open $::env(PNR_DIR)/outline.rpt]
array set outline [read $report]
close $report
set margin [expr {round($core_margin * $dbu)}]
set keep_outs [list [list [expr {round($outline(notch_x) * $dbu) - $margin}] [expr {round($outline(notch_y) * $dbu) - $margin}] \
  [$core xMax] [$core yMax]]]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

proc spare_spot_free {x y keep_outs clearance core points spacing} {
  if {$x - $clearance < [$core xMin] || $x + $clearance > [$core xMax]
      || $y - $clearance < [$core yMin] || $y + $clearance > [$core yMax]} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x + $clearance > $x0 && $x - $clearance < $x1 && $y + $clearance > $y0 && $y - $clearance < $y1} {
      return 0
    }
  }
  foreach point $points {
    if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) < $spacing} {
      return 0
    }
  }
  return 1
}

# GRID
# The grid is centred on the core's bounding rectangle, so that its outer points stand a quarter to
# three quarters of a pitch from the edges.
foreach axis {x y} low [list [$core xMin] [$core yMin]] high [list [$core xMax] [$core yMax]] {
  set count [expr {max(1, round(double($high - $low) / $pitch))}]
  set start [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}]
  set positions($axis) {}
  for {set step 0} {$step < $count} {incr step} {
    lappend positions($axis) [expr {$start + $step * $pitch}]
  }
}

# A grid point under an SRAM, in the notch or at the core's edge moves to the nearest free spot
# within a quarter pitch, so that channels between SRAM columns narrower than the pitch get spares
# too. Where there is none the point is left out. A spot also keeps half a pitch and 4 um from the
# groups before it, so that legalization cannot bring two groups nearer than half a pitch.
set step [expr {round(1.0 * $dbu)}]
set reach [expr {$pitch / 4 / $step}]
set offsets {}
for {set i -$reach} {$i <= $reach} {incr i} {
  for {set j -$reach} {$j <= $reach} {incr j} {
    if {hypot($i, $j) <= $reach} {
      lappend offsets [list [expr {hypot($i, $j)}] [expr {$i * $step}] [expr {$j * $step}]]
    }
  }
}
set offsets [lsort -real -index 0 $offsets]
set spacing [expr {$pitch / 2 + round(4.0 * $dbu)}]
set points {}
foreach y $positions(y) {
  foreach x $positions(x) {
    foreach offset $offsets {
      lassign $offset - dx dy
      if {[spare_spot_free [expr {$x + $dx}] [expr {$y + $dy}] $keep_outs $clearance $core $points $spacing]} {
        lappend points [list [expr {$x + $dx}] [expr {$y + $dy}]]
        break
      }
    }
  }
}

# CELLS
# Every cell placed so far is held while the spares are legalized. Each group is laid out as a block
# of short rows around its spot, which the detailed placement then moves onto free sites.
set held [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
set physical_kinds [lmap cell [concat [list $tech_tap_cell] $tech_fill_cells] { regsub {_[A-Z]+$} $cell "" }]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr logic_cells [expr {![$master isBlock] && [regsub {_[A-Z]+$} [$master getName] ""] ni $physical_kinds}]
}
set block_width [expr {round(2.2 * $dbu)}]
set spares {}
set group 0
foreach point $points {
  lassign $point x y
  set name spare_$group
  set low [odb::dbNet_create $block ${name}_low]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] ${name}_tie]
  [$tie findITerm $tie_pin] connect $low
  set members [list $tie]
  foreach {role master} $spare_members {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend members $inst
  }

  set rows {}
  set row {}
  set width 0
  foreach inst $members {
    set cell_width [[$inst getMaster] getWidth]
    if {[llength $row] && $width + $cell_width > $block_width} {
      lappend rows $row
      set row {}
      set width 0
    }
    lappend row $inst
    incr width $cell_width
  }
  lappend rows $row
  set row_y [expr {$y - [llength $rows] * $row_height / 2}]
  foreach row $rows {
    set cell_x [expr {$x - $block_width / 2}]
    foreach inst $row {
      $inst setLocation [expr {$cell_x - $cell_x % $site_width}] [expr {$row_y - $row_y % $row_height}]
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr row_y $row_height
  }
  lappend spares {*}$members
  $low setDoNotTouch 1
  incr group
}

foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# HOLDING THE SPARES
# Repair must neither size nor remove the spare gates. The flops are left free of the flag, which
# stops the tree builder.
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "spares: %d groups, %d cells, %.2f %% of %d logic cells, on a %.1f um grid" $group [llength $spares] \
  [expr {100.0 * [llength $spares] / max(1, $logic_cells)}] $logic_cells $spare_pitch]
