source flow/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ORDER
# The flops are taken along one path over the die: bands from south to north, alternately run east
# and west, and within a band narrow columns, alternately run up and down. The path is cut into
# chains of equal length, so each chain covers a compact stretch of a band.
set band [expr {round($scan_band * $dbu)}]
set column [expr {round($scan_column * $dbu)}]
set columns [expr {[[$block getDieArea] xMax] / $column + 1}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y / $band}]
  set step [expr {$x / $column}]
  if {$row % 2} {
    set step [expr {$columns - 1 - $step}]
  }
  set height [expr {$step % 2 ? -$y : $y}]
  lappend keyed [list $row $step $height $inst $x $y]
}
set path [lsort -integer -index 2 $keyed]
set path [lsort -integer -index 1 $path]
set path [lsort -integer -index 0 $path]

set count [llength $path]
set pieces {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  lappend pieces [lrange $path $start [expr {$start + $length - 1}]]
  incr start $length
}

# PORTS
# Each stretch takes the pair of scan ports nearest its two ends, and runs from the end nearer its input.
set costs {}
for {set piece 0} {$piece < $scan_chains} {incr piece} {
  set first [lrange [lindex $pieces $piece 0] 4 5]
  set last [lrange [lindex $pieces $piece end] 4 5]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in [pin_center "scan_in\[$chain\]"]
    set out [pin_center "scan_out\[$chain\]"]
    set forward [expr {[distance $in $first] + [distance $out $last]}]
    set backward [expr {[distance $in $last] + [distance $out $first]}]
    lappend costs [list [expr {min($forward, $backward)}] $piece $chain [expr {$backward < $forward}]]
  }
}
set chain_of {}
set taken {}
foreach cost [lsort -integer -index 0 $costs] {
  lassign $cost length piece chain reverse
  if {![dict exists $chain_of $piece] && ![dict exists $taken $chain]} {
    dict set chain_of $piece [list $chain $reverse]
    dict set taken $chain $piece
  }
}

# STITCH
# SDFH has only QN, so every flop inverts the bit that it passes on.
set scan_out_ties 0
set wire_length 0
set chains {}
dict for {piece assignment} $chain_of {
  lassign $assignment chain reverse
  set flops [lmap entry [lindex $pieces $piece] { lindex $entry 3 }]
  if {$reverse} {
    set flops [lreverse $flops]
  }
  set net [port_net "scan_in\[$chain\]"]
  set at [pin_center "scan_in\[$chain\]"]
  foreach flop $flops {
    set box [$flop getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr wire_length [distance $at $here]
    set at $here
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low. The last flop takes the tie's place, behind the port buffer where
  # synthesis put one, and the tie goes once it drives nothing else.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]} {
    set tie_net $port_net
    $port disconnect
    $port connect $net
  } else {
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set tie_net [$term getNet]
        $term disconnect
        $term connect $net
      }
    }
  }
  if {[llength [$tie_net getBTerms]] == 0} {
    set terms [$tie_net getITerms]
    if {[llength $terms] == 1 && [string match TIE* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $terms 0] getInst]
      incr scan_out_ties
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  incr wire_length [distance $at [pin_center "scan_out\[$chain\]"]]
  dict set chains $chain [lmap flop $flops { $flop getName }]
}

# CHAINS FILE
set file [open $::env(PNR_DIR)/chains.txt w]
puts $file "# Chains from scan_in to scan_out in shift order, a flop a line. Every flop passes QN on,"
puts $file "# so a bit reaches scan_out inverted once per flop of its chain."
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  lappend lengths [llength $flops]
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
  foreach flop $flops {
    puts $file $flop
  }
}
close $file
puts "scan stitch: $count flops in [dict size $chains] chains, lengths $lengths"
puts [format "scan stitch: %.0f um of chain wire by Manhattan distance, %d ties removed" [expr {$wire_length / double($dbu)}] $scan_out_ties]
