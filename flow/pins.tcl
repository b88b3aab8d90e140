proc on_track {value layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
  }
  expr {($origin + round(($value * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}
}

# Pins are spread evenly, in list order, along a path of edge pieces {x0 y0 x1 y1 layer inward},
# where inward is the sign of the step from the edge into the die. A setback moves every pin inward,
# off the edge, by that many um; the block's floorplan uses none.
# With counts, one a piece, each piece takes that many of the names in turn, spread evenly along it.
proc place_along {names pieces {setback 0.0} {counts {}}} {
  if {[llength $counts] > 0} {
    if {[llength $counts] != [llength $pieces]} {
      error "place_along: [llength $counts] counts for [llength $pieces] edge pieces"
    }
    if {[tcl::mathop::+ {*}$counts] != [llength $names]} {
      error "place_along: counts add up to [tcl::mathop::+ {*}$counts], not [llength $names] pins"
    }
    set first 0
    foreach piece $pieces count $counts {
      place_along [lrange $names $first [expr {$first + $count - 1}]] [list $piece] $setback
      incr first $count
    }
    return
  }
  set total 0.0
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set step [expr {$total / [llength $names]}]
  set position [expr {$step / 2}]
  set depth [expr {$::pin_length / 2 + $setback}]
  foreach name $names {
    set start 0.0
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1 layer inward
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$position <= $start + $length} {
        set share [expr {($position - $start) / $length}]
        set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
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
        break
      }
      set start [expr {$start + $length}]
    }
    set position [expr {$position + $step}]
  }
}
