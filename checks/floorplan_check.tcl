source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set def $::env(CHECK_DEF)
set chains_file $::env(CHECK_CHAINS)
set outline_file [file join [file dirname $def] outline.rpt]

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

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc grow {box x y} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
}

proc sample {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown ...
  }
  return $shown
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $outline_file]
array set outline [read $report]
close $report

# OUTLINE
# The die must be the L of the floorplan: a 1.5:1 rectangle less its north-east notch.
set points [odb::Polygon_getPoints [$block getDieAreaPolygon]]
set die [box_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set notch_x $die_x1
set notch_y $die_y1
foreach point $points {
  lassign $point x y
  if {$x > $die_x0 && $x < $die_x1} {
    set notch_x $x
  }
  if {$y > $die_y0 && $y < $die_y1} {
    set notch_y $y
  }
}
set notch [list $notch_x $notch_y $die_x1 $die_y1]
set width [expr {double($die_x1 - $die_x0)}]
set height [expr {double($die_y1 - $die_y0)}]
set margin [expr {round($core_margin * $dbu)}]
set core_area [expr {(($width - 2 * $margin) * ($height - 2 * $margin) \
  - ($die_x1 - $notch_x + $margin) * ($die_y1 - $notch_y + $margin)) / double($dbu * $dbu)}]

check outline {
  set corners [list [list $die_x0 $die_y0] [list $die_x1 $die_y0] [list $die_x1 $notch_y] \
    [list $notch_x $notch_y] [list $notch_x $die_y1] [list $die_x0 $die_y1]]
  set shape [expr {[lsort $points] eq [lsort $corners] && $notch_x < $die_x1 && $notch_y < $die_y1}]
  set aspect [expr {$width / $height}]
  set notch_width [expr {($die_x1 - $notch_x) / $width}]
  set notch_height [expr {($die_y1 - $notch_y) / $height}]
  set text [format "die %s x %s um, aspect %.3f, notch %.1f %% x %.1f %%" [microns $width] [microns $height] \
    $aspect [expr {100 * $notch_width}] [expr {100 * $notch_height}]]
  set good [expr {$shape && abs($aspect - $aspect_ratio) < 0.01 \
    && abs($notch_width - $notch_width_share) < 0.01 && abs($notch_height - $notch_height_share) < 0.01}]
  list [expr {$good ? "ok" : "bad"}] $text
}

# UTILIZATION
# The outline is sized for 47 % at the first synthesis. Once frozen, later netlists are only reported.
check utilization {
  set drift [expr {abs($outline(outline_utilization) - $utilization)}]
  set same [expr {abs($outline(core_area) - $core_area) < 1.0}]
  set text [format "%.2f %% of the L at the floorplan (%.1f um2 of cells and %.1f um2 of SRAMs in %.1f um2), target %.0f +- %.0f %%" \
    [expr {100 * $outline(outline_utilization)}] $outline(cell_area) $outline(macro_area) $core_area \
    [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
  if {!$same} {
    list bad "$text, but the die holds an L of another size"
  } elseif {$outline(pinned)} {
    list ok "$text, outline pinned"
  } else {
    list [expr {$drift <= $utilization_tolerance + 1e-9 ? "ok" : "bad"}] $text
  }
}

check placed_utilization {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set share [expr {$area / $core_area}]
  list [expr {$share <= $placed_utilization_limit ? "ok" : "bad"}] \
    [format "%.2f %% of the L with taps and buffers, at most %.0f %%" [expr {100 * $share}] [expr {100 * $placed_utilization_limit}]]
}

# NOTCH
check notch_rows {
  set found [lmap row [$block getRows] { expr {[overlaps [box_of [$row getBBox]] $notch] ? [$row getName] : [continue]} }]
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] rows in the notch [sample $found]"
}

check notch_cells {
  set found [lmap inst [$block getInsts] { expr {[overlaps [box_of [$inst getBBox]] $notch] ? [$inst getName] : [continue]} }]
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] instances in the notch [sample $found]"
}

check notch_pins {
  set found {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        if {[overlaps [box_of $shape] $notch]} {
          lappend found [$port getName]
        }
      }
    }
  }
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] pin shapes in the notch [sample $found]"
}

check notch_straps {
  set found {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[overlaps [box_of $shape] $notch]} {
          lappend found "[$net getName] [microns [$shape xMin]] [microns [$shape yMin]]"
        }
      }
    }
  }
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] supply shapes in the notch [sample $found]"
}

# A wire can only reach into a corner notch with a vertex inside it.
check notch_wires {
  set found {}
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    if {![overlaps [box_of [$wire getBBox]] $notch]} {
      continue
    }
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_PATH]} {
        lassign [$decoder getPoint] x y
        if {$x > $notch_x && $y > $notch_y} {
          lappend found [$net getName]
          break
        }
      }
    }
  }
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] of $routed routed nets reach into the notch [sample $found]"
}

# MACROS
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      regexp {\d+} [$inst getName] index
      lappend found [list $index $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

set tags [macros_of $tag_master $tag_pattern]
set datas [macros_of $data_master $data_pattern]
set fifos [macros_of $fifo_master $fifo_pattern]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]

check macro_count {
  set kind [expr {$data_per_bank == 1 ? "data banks" : "data SRAMs"}]
  set text "[llength $tags] tag banks, [llength $datas] $kind, [llength $fifos] FIFO SRAMs of [llength $macros] macros"
  list [expr {[llength $tags] == $slices && [llength $datas] == $slices * $data_per_bank && [llength $fifos] == 2 \
    && [llength $macros] == $slices * (1 + $data_per_bank) + 2 ? "ok" : "bad"}] $text
}

check macro_orientation {
  set found [lmap inst $macros { expr {[$inst getOrient] in $macro_orientations ? [continue] : "[$inst getName] [$inst getOrient]"} }]
  set allowed "[join [lrange $macro_orientations 0 end-1] ", "] or [lindex $macro_orientations end]"
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] macros not in $allowed [sample $found]"
}

# The SRAM pins lie on the west edge of the master, so R0 and MX face them west and MY east. A strip
# in front of them must stay inside the core and clear of every other macro and its halo.
check macro_channels {
  set found {}
  set reach [expr {round($macro_channel * $dbu)}]
  foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] eq "MY"} {
      set strip [list $x1 $y0 [expr {$x1 + $reach}] $y1]
    } else {
      set strip [list [expr {$x0 - $reach}] $y0 $x0 $y1]
    }
    set core_box [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] [expr {$die_x1 - $margin}] [expr {$die_y1 - $margin}]]
    set inside [expr {[lindex $strip 0] >= [lindex $core_box 0] && [lindex $strip 2] <= [lindex $core_box 2]}]
    if {[overlaps $strip [grow $notch $margin $margin]]} {
      set inside 0
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $strip [grow [box_of [$other getBBox]] $halo_x 0]]} {
        set inside 0
      }
    }
    if {!$inside} {
      lappend found [$inst getName]
    }
  }
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] macros without a free channel of $macro_channel um at their pins [sample $found]"
}

# The base stands a tag bank over each data bank, the derivative four data columns and a tag column.
if {$macro_arrangement eq "slices"} {
  check macro_slices {
    set found {}
    foreach tag $tags data $datas {
      if {$tag eq "" || $data eq ""} {
        lappend found "unpaired bank"
        continue
      }
      set tag_box [box_of [$tag getBBox]]
      set data_box [box_of [$data getBBox]]
      if {[lindex $tag_box 0] != [lindex $data_box 0] || [$tag getOrient] ne [$data getOrient]
          || [lindex $tag_box 1] < [lindex $data_box 3]} {
        lappend found "[$tag getName] over [$data getName]"
      }
    }
    set order [lmap tag $tags { lindex [box_of [$tag getBBox]] 0 }]
    if {$order ne [lsort -integer $order]} {
      lappend found "slices out of bank order"
    }
    lassign $fifos fifo_first fifo_second
    if {[llength $fifos] == 2 && !([$fifo_first getOrient] eq "MY" && [$fifo_second getOrient] eq "R0"
        && [lindex [box_of [$fifo_first getBBox]] 2] < [lindex [box_of [$fifo_second getBBox]] 0])} {
      lappend found "FIFO SRAMs do not face each other"
    }
    list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] faults in the slices and the FIFO pair [sample $found]"
  }
} elseif {$macro_arrangement eq "columns"} {
  check macro_columns {
    set found {}
    set way0s [macros_of $data_master ${data_pattern}way0]
    set way1s [macros_of $data_master ${data_pattern}way1]
    if {[llength $way0s] != $slices || [llength $way1s] != $slices} {
      lappend found "[llength $way0s] way 0 and [llength $way1s] way 1 SRAMs for $slices banks"
    }

    # Way 0, mirrored, stands on way 1 with no other macro between them.
    set columns {}
    foreach way0 $way0s way1 $way1s {
      if {$way0 eq "" || $way1 eq ""} {
        continue
      }
      lassign [box_of [$way0 getBBox]] x0 y0 x1 y1
      lassign [box_of [$way1 getBBox]] wx0 wy0 wx1 wy1
      if {[$way0 getOrient] ne "MX" || [$way1 getOrient] ne "R0" || $x0 != $wx0 || $y0 < $wy1} {
        lappend found "[$way0 getName] over [$way1 getName]"
      }
      foreach other $macros {
        if {$other ne $way0 && $other ne $way1 && [overlaps [box_of [$other getBBox]] [list $x0 $wy1 $x1 $y0]]} {
          lappend found "[$other getName] between [$way0 getName] and [$way1 getName]"
        }
      }
      lappend columns [list $x0 $x1]
    }
    set order [lmap column $columns { lindex $column 0 }]
    if {$order ne [lsort -integer -unique $order]} {
      lappend found "data columns out of bank order"
    }

    # The tag column stands between the columns of banks 1 and 2.
    set tag_xs [lsort -unique [lmap tag $tags { lindex [box_of [$tag getBBox]] 0 }]]
    set tag_turned [lmap tag $tags { expr {[$tag getOrient] eq "R0" ? [continue] : [$tag getName]} }]
    if {[llength $tag_xs] != 1 || [llength $tag_turned]} {
      lappend found "tag SRAMs not in one column in R0"
    } elseif {[llength $columns] == $slices} {
      lassign [box_of [[lindex $tags 0] getBBox]] tag_x0 - tag_x1
      if {$tag_x0 < [lindex $columns 1 1] || $tag_x1 > [lindex $columns 2 0]} {
        lappend found "tag column not between banks 1 and 2"
      }
    }

    lassign $fifos fifo_first fifo_second
    if {[llength $fifos] == 2 && !([$fifo_first getOrient] eq "MY" && [$fifo_second getOrient] eq "R0"
        && [lindex [box_of [$fifo_first getBBox]] 2] < [lindex [box_of [$fifo_second getBBox]] 0])} {
      lappend found "FIFO SRAMs do not face each other"
    }
    list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] faults in the data and tag columns and the FIFO pair [sample $found]"
  }
} else {
  check macro_arrangement {
    list bad "no check for the arrangement $macro_arrangement"
  }
}

check macro_halos {
  set found {}
  set rows [lmap row [$block getRows] { box_of [$row getBBox] }]
  foreach inst $macros {
    set keep_out [grow [box_of [$inst getBBox]] [expr {$halo_x - 1}] [expr {$halo_y - 1}]]
    foreach row $rows {
      if {[overlaps $row $keep_out]} {
        lappend found "row at [$inst getName]"
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [box_of [$inst getBBox]]
    foreach macro $macros {
      if {[overlaps $box [grow [box_of [$macro getBBox]] [expr {$halo_x - 1}] [expr {$halo_y - 1}]]]} {
        lappend found "[$inst getName] at [$macro getName]"
      }
    }
  }
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] rows or cells within the $macro_halo_x x $macro_halo_y um halos [sample $found]"
}

# PINS
proc pin_box {name} {
  box_of [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
}

proc on_edge {box edge} {
  lassign $box x0 y0 x1 y1
  lassign $edge ex0 ey0 ex1 ey1
  if {$ex0 == $ex1} {
    expr {$x0 <= $ex0 && $x1 >= $ex0 && $y0 >= $ey0 && $y1 <= $ey1}
  } else {
    expr {$y0 <= $ey0 && $y1 >= $ey0 && $x0 >= $ex0 && $x1 <= $ex1}
  }
}

set west_edge [list $die_x0 $die_y0 $die_x0 $die_y1]
set south_edge [list $die_x0 $die_y0 $die_x1 $die_y0]
set notch_west_edge [list $notch_x $notch_y $notch_x $die_y1]
set notch_south_edge [list $notch_x $notch_y $die_x1 $notch_y]
set boundary [list $west_edge $south_edge [list $die_x1 $die_y0 $die_x1 $notch_y] $notch_south_edge \
  $notch_west_edge [list $die_x0 $die_y1 $notch_x $die_y1]]

proc ports_off {pattern edges} {
  set found {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND} || ![string match $pattern [$port getName]]} {
      continue
    }
    set box [pin_box [$port getName]]
    set placed 0
    foreach edge $edges {
      if {[on_edge $box $edge]} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend found [$port getName]
    }
  }
  return $found
}

check pins_requests {
  set found [ports_off req_* [list $notch_west_edge $notch_south_edge]]
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] request pins off the notch's inner edges [sample $found]"
}

check pins_texels {
  set found [ports_off tex_* [list $south_edge]]
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] texel pins off the south edge [sample $found]"
}

check pins_tap_order {
  set found {}
  set last -1
  for {set tap 0} {$tap < 16} {incr tap} {
    set xs {}
    for {set bit [expr {32 * $tap}]} {$bit < 32 * ($tap + 1)} {incr bit} {
      lappend xs [lindex [pin_box "tex_data\[$bit\]"] 0]
    }
    set xs [lsort -integer $xs]
    if {[lindex $xs 0] <= $last} {
      lappend found "tap $tap"
    }
    set last [lindex $xs end]
  }
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] taps out of west-to-east order [sample $found]"
}

check pins_l2 {
  set found [concat [ports_off miss_* [list $west_edge]] [ports_off fill_* [list $west_edge]]]
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] miss and fill pins off the west edge [sample $found]"
}

check pins_boundary {
  set found [ports_off * $boundary]
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] pins off the die's edges [sample $found]"
}

# LAYERS
proc layer_number {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

check layers_settings {
  lassign [split $signal_layers -] low high
  set tech_high [lindex [lsort -command {apply {{a b} { expr {[layer_number $a] - [layer_number $b]} }}} $tech_signal_layers] end]
  set good [expr {[layer_number $low] >= 1 && [layer_number $high] <= 7 && [layer_number $tech_high] <= 7
    && $power_layers eq {M8 M9} && $power_pin_layer eq "M9"}]
  list [expr {$good ? "ok" : "bad"}] "signals $signal_layers (set-up $tech_signal_layers), power $power_layers, supply pins $power_pin_layer"
}

check layers_design {
  set found {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        set level [[$shape getTechLayer] getRoutingLevel]
        set supply [expr {[$port getSigType] in {POWER GROUND}}]
        if {(!$supply && $level > 7) || ($supply && [[$shape getTechLayer] getName] ne $power_pin_layer)} {
          lappend found "[$port getName] [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  set mesh {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} {
          dict set mesh [[$shape getTechLayer] getName] 1
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
        if {$op == $odb::dbWireDecoder_PATH && [[$decoder getLayer] getRoutingLevel] > 7} {
          lappend found "[$net getName] [[$decoder getLayer] getName]"
          break
        }
      }
    }
  }
  foreach layer $power_layers {
    if {![dict exists $mesh $layer]} {
      lappend found "no supply straps on $layer"
    }
  }
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] faults, supply straps on [lsort [dict keys $mesh]] [sample $found]"
}

# SCAN CHAINS
# A net's source is found through the buffers and inverters that repair put in, and an odd count
# of inverters is marked, since it would turn the bits of a chain or the enable over.
proc source_of {net} {
  set inverted 0
  while {1} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [list port [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
}

set chains {}
set file [open $chains_file]
foreach line [split [read $file] \n] {
  if {[string match {chain *} $line]} {
    set chain [lindex $line 1]
    dict set chains $chain {}
  } elseif {$line ne "" && ![string match #* $line]} {
    dict lappend chains $chain $line
  }
}
close $file

check scan_chains {
  set lengths [lmap {chain flops} $chains { llength $flops }]
  set good [expr {[dict size $chains] == $scan_chains && [llength $lengths]
    && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
  list [expr {$good ? "ok" : "bad"}] "[dict size $chains] chains, lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

check scan_cover {
  set listed {}
  foreach {chain flops} $chains {
    foreach flop $flops {
      dict incr listed $flop
    }
  }
  set found {}
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      # Spare flops are kept for metal-only ECOs and their clocks are tied, so they cannot shift.
      if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
      }
      if {![dict exists $listed [$inst getName]] || [dict get $listed [$inst getName]] != 1} {
        lappend found [$inst getName]
      }
      dict unset listed [$inst getName]
    }
  }
  set found [concat $found [dict keys $listed]]
  set text "[llength $found] scan flops missing, repeated or unknown"
  if {$spares} {
    append text ", $spares spare flops left out"
  }
  list [expr {[llength $found] ? "bad" : "ok"}] "$text [sample $found]"
}

check scan_links {
  set found {}
  set enable_faults 0
  dict for {chain flops} $chains {
    set from [list port "scan_in\[$chain\]" 0]
    foreach name $flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend found "$name not in the layout"
        break
      }
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL" || [source_of $net] ne $from} {
        lappend found "chain $chain at $name"
        break
      }
      set enable [[$inst findITerm SE] getNet]
      if {$enable eq "NULL" || [source_of $enable] ne {port scan_en 0}} {
        incr enable_faults
      }
      set from [list $name QN 0]
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$port_net eq "NULL" || [source_of $port_net] ne $from} {
      lappend found "chain $chain at scan_out"
    }
  }
  if {$enable_faults} {
    lappend found "$enable_faults flops off scan_en"
  }
  list [expr {[llength $found] ? "bad" : "ok"}] "[llength $found] broken links from scan_in through every flop to scan_out [sample $found]"
}

puts "floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
