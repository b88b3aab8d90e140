source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set layout $::env(CHECK_DEF)
set chains_file $::env(CHECK_CHAINS)

set passed 0
set failed 0

# Each check runs in a catch, so that one that cannot run counts as failed.
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: $result"
    incr ::failed
  } elseif {[lindex $result 0] eq "ok"} {
    puts "PASS $name: [lindex $result 1]"
    incr ::passed
  } else {
    puts "FAIL $name: [lindex $result 1]"
    incr ::failed
  }
}

proc sample {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown ...
  }
  return $shown
}

proc microns {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

# DESIGN
if {$spare_pitch <= 0} {
  puts "FAIL spare_cells: the settings give no spare pitch"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$spare_pitch * $dbu}]

set chained {}
set file [open $chains_file]
foreach line [split [read $file] \n] {
  if {$line ne "" && ![string match #* $line] && ![string match {chain *} $line]} {
    dict set chained [string trim $line] 1
  }
}
close $file
if {![dict size $chained]} {
  puts "FAIL spare_cells: no flop in $chains_file"
  exit 1
}

# GROUPS
# Each group holds these members, named spare_GROUP_ROLE, with the kind of cell that each role needs.
set roles {
  tie   TIELO*
  nand0 NAND2*
  nand1 NAND2*
  nand2 NAND2*
  nor0  NOR2*
  nor1  NOR2*
  nor2  NOR2*
  inv0  INV*
  inv1  INV*
  inv2  INV*
  buf0  BUF*
  buf1  BUF*
  buf2  BUF*
  aoi22 AOI22*
  mux   AO22*
  flop0 SDFH*
  flop1 SDFH*
}
set physical_kinds [lmap cell [concat [list $tech_tap_cell] $tech_fill_cells] { regsub {_[A-Z]+$} $cell "" }]
set groups {}
set strays {}
set cells 0
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    set master [$inst getMaster]
    incr cells [expr {![$master isBlock] && [regsub {_[A-Z]+$} [$master getName] ""] ni $physical_kinds}]
    continue
  }
  lappend spares $inst
  if {[regexp {^spare_(\d+)_([a-z0-9]+)$} $name -> group role] && [dict exists $roles $role]} {
    dict set groups $group $role $inst
  } else {
    lappend strays $name
  }
}

check spare_groups {
  set found $strays
  dict for {group members} $groups {
    foreach {role pattern} $roles {
      if {![dict exists $members $role]} {
        lappend found "spare_${group}_$role missing"
      } elseif {![string match $pattern [[[dict get $members $role] getMaster] getName]]} {
        lappend found "spare_${group}_$role is [[[dict get $members $role] getMaster] getName]"
      }
    }
  }
  set share [expr {$cells ? 100.0 * [llength $spares] / $cells : 0}]
  set text [format "%d groups, %d spare cells, %.2f %% of %d logic cells, %d faults %s" [dict size $groups] \
    [llength $spares] $share $cells [llength $found] [sample $found]]
  list [expr {[dict size $groups] && ![llength $found] ? "ok" : "bad"}] $text
}

# PLACES
# A group stands at the mean of its cells' centres.
set centres {}
dict for {group members} $groups {
  lassign {0.0 0.0} x y
  dict for {role inst} $members {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  dict set centres $group [list [expr {$x / [dict size $members]}] [expr {$y / [dict size $members]}]]
}

proc nearest {x y centres} {
  set best ""
  dict for {group centre} $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  return $best
}

# Rows are kept by level, for the grid's test of room for a group.
set rows {}
set row_levels {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend row_levels [expr {([$box yMin] - $row_base) / $row_height}] [list [$box xMin] [$box xMax]]
}

proc on_rows {x y} {
  set level [expr {int(floor(($y - $::row_base) / double($::row_height)))}]
  if {[dict exists $::row_levels $level]} {
    foreach span [dict get $::row_levels $level] {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        return 1
      }
    }
  }
  return 0
}

check spare_placement {
  set found {}
  foreach inst $spares {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend found "[$inst getName] [$inst getPlacementStatus]"
    }
  }
  list [expr {[llength $spares] && ![llength $found] ? "ok" : "bad"}] "[llength $found] of [llength $spares] spare cells not fixed [sample $found]"
}

# The grid is centred on the core's bounding rectangle, as the flow lays it, and the flow moves a
# point that an SRAM or an edge covers up to a quarter pitch to a free spot. A point with room for a
# group within a quarter pitch (a square of 4 um on rows, taken at 1 um steps) must hold a group
# within a third of a pitch, which leaves room for legalization, unless a neighbour's group took
# that room; and every group must stand so near a grid point.
check spare_grid {
  set core [$block getCoreArea]
  foreach axis {x y} low [list [$core xMin] [$core yMin]] high [list [$core xMax] [$core yMax]] {
    set count [expr {max(1, round(double($high - $low) / $pitch))}]
    set start [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}]
    set positions($axis) {}
    for {set step 0} {$step < $count} {incr step} {
      lappend positions($axis) [expr {$start + $step * $pitch}]
    }
  }
  set step [expr {round(1.0 * $dbu)}]
  set reach [expr {int($pitch / 4 / $step)}]
  set offsets {}
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      if {hypot($i, $j) <= $reach} {
        lappend offsets [list [expr {hypot($i, $j)}] [expr {$i * $step}] [expr {$j * $step}]]
      }
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  set half [expr {2.0 * $dbu}]
  set found {}
  set roomy 0
  set used {}
  foreach y $positions(y) {
    foreach x $positions(x) {
      set room 0
      foreach offset $offsets {
        lassign $offset - dx dy
        set room 1
        foreach {sx sy} {0 0 -1 -1 -1 1 1 -1 1 1} {
          if {![on_rows [expr {$x + $dx + $sx * $half}] [expr {$y + $dy + $sy * $half}]]} {
            set room 0
            break
          }
        }
        if {$room} {
          break
        }
      }
      incr roomy $room
      lassign [nearest $x $y $centres] group distance
      if {$group ne "" && $distance <= $pitch / 3} {
        dict set used $group 1
      } elseif {$room && ($group eq "" || $distance > 0.75 * $pitch + $half * 2)} {
        lappend found "no group at ([microns $x], [microns $y])"
      }
    }
  }
  foreach group [dict keys $centres] {
    if {![dict exists $used $group]} {
      lassign [dict get $centres $group] x y
      lappend found "spare_$group off the grid at ([microns $x], [microns $y])"
    }
  }
  list [expr {[llength $found] ? "bad" : "ok"}] \
    "[llength $found] faults on the $spare_pitch um grid, $roomy of [expr {[llength $positions(x)] * [llength $positions(y)]}] points with room [sample $found]"
}

check spare_spacing {
  set closest ""
  set found {}
  set names [dict keys $centres]
  foreach first $names {
    lassign [dict get $centres $first] x y
    foreach second [lrange $names [expr {[lsearch -exact $names $first] + 1}] end] {
      lassign [dict get $centres $second] ox oy
      set distance [expr {hypot($x - $ox, $y - $oy)}]
      if {$closest eq "" || $distance < $closest} {
        set closest $distance
      }
      if {$distance < $pitch / 2} {
        lappend found "spare_$first and spare_$second [microns $distance] um apart"
      }
    }
  }
  if {$closest eq ""} {
    list bad "fewer than two groups"
  } else {
    list [expr {[llength $found] ? "bad" : "ok"}] \
      "closest groups [microns $closest] um apart, at least [expr {$spare_pitch / 2}] um, [llength $found] pairs nearer [sample $found]"
  }
}

# Every point of the rows, taken at 2 um steps, must lie within 1.5 pitches of a group. A grid point
# deep under an SRAM holds no group, so a corner of the core beside one lies up to a grid cell's
# diagonal, 1.41 pitches, from the next group.
check spare_reach {
  if {![dict size $centres]} {
    error "no group to measure from"
  }
  set step [expr {round(2.0 * $dbu)}]
  set limit [expr {1.5 * $pitch}]
  set farthest {"" 0}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    for {set x $x0} {$x <= $x1} {incr x $step} {
      set best [nearest $x $y $centres]
      if {$best ne "" && [lindex $best 1] > [lindex $farthest 1]} {
        set farthest [list "([microns $x], [microns $y])" [lindex $best 1]]
      }
    }
  }
  lassign $farthest point distance
  list [expr {$distance <= $limit ? "ok" : "bad"}] \
    "farthest point of the rows $point is [microns $distance] um from a group, at most [microns $limit] um"
}

# CONNECTIONS
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

check spare_inputs {
  set found {}
  set inputs 0
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
        if {![tie_driven [$iterm getNet]]} {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  list [expr {$inputs && ![llength $found] ? "ok" : "bad"}] "[llength $found] of $inputs spare inputs off a tie cell [sample $found]"
}

check spare_outputs {
  set found {}
  set outputs 0
  foreach inst $spares {
    set tie [regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$tie && $net eq "NULL"} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName] drives nothing"
      } elseif {$tie && [llength [lmap load [$net getITerms] { expr {[string match spare_* [[$load getInst] getName]] ? [continue] : 1} }]]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName] ties cells other than spares"
      } elseif {!$tie && $net ne "NULL"} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  list [expr {$outputs && ![llength $found] ? "ok" : "bad"}] "[llength $found] of $outputs spare outputs connected beyond their ties [sample $found]"
}

check spare_flops {
  set found {}
  set flops 0
  foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    if {![tie_driven [[$inst findITerm CLK] getNet]]} {
      lappend found "[$inst getName] clock not tied"
    }
    if {[dict exists $chained [$inst getName]]} {
      lappend found "[$inst getName] in a scan chain"
    }
  }
  foreach name [dict keys $chained] {
    if {[string match spare_* $name] && [$block findInst $name] eq "NULL"} {
      lappend found "$name chained but not in the layout"
    }
  }
  list [expr {$flops && ![llength $found] ? "ok" : "bad"}] "[llength $found] faults of $flops spare flops, clocks tied and out of the chains [sample $found]"
}

if {$failed} {
  puts "FAIL spare_cells: $failed of [expr {$passed + $failed}] checks failed"
  exit 1
}
puts "PASS spare_cells: [dict size $groups] groups, [llength $spares] cells, all $passed checks passed"
