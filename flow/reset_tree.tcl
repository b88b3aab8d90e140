# RESET BUFFER TREE (a trial option, off in flow/settings.tcl)
# Behind its input buffer, rst_n reaches about 227 gate inputs through synthesis's buffers: the
# synchronous resets of the control registers, the enables of the clock gates and the gates on
# three outputs. Placement's repair turns those buffers into chains of repeaters. This step
# replaces every buffer and inverter behind the input buffer with a tree of its own: the loads of
# each polarity are split by place into clusters of at most reset_tree_fanout, each cluster gets a
# buffer (or an inverter, for loads that read rst_n inverted) at its centre, those drivers are
# clustered again, reset_tree_branching to a buffer, and one buffer beside the input buffer drives
# the top. Every branch has the same number of levels. The tree's cells and the nets between them
# are left alone by the later repairs (set_dont_touch); the leaf nets stay free, so that repair may
# swap the pins of the gates that they reach and split a critical load off.
#
# It runs at placement after timing repair and the feed-through step (flow/place.tcl), ahead of
# detailed placement, which legalizes the new cells. Tried on the base and the derivative (run 26),
# its long branches without repeaters made rst_n's paths slower than the repaired chains at
# placement, and a faster tree alone does not help the margins, since the input group's loss after
# placement comes from the clock gates' early clock (flow/clock_gate_model.tcl).

proc reset_tree_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits a list of {x y payload} items at the median of the wider spread until each part holds at
# most $size items; returns the parts.
proc reset_tree_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  # Parts of equal size: the number of leaves below each half is a whole number of clusters.
  set parts [expr {int(ceil([llength $items] / double($size)))}]
  set half [expr {int(ceil($parts / 2.0)) * [llength $items] / $parts}]
  concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [reset_tree_split [lrange $sorted $half end] $size]
}

# Whether a cell drives an output port, directly or through a chain of buffers and inverters up to
# $depth cells long.
proc reset_tree_feeds_port {inst {depth 4}} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    if {$depth == 0} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]
          && [reset_tree_feeds_port $cell [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc reset_tree_driver {block master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "reset_tree: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc reset_tree_pin {inst io} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $io eq "input" || [$iterm isOutputSignal] && $io eq "output"} {
      return $iterm
    }
  }
  error "reset_tree: [$inst getName] has no $io pin"
}

# Places a driver of the master given at the centre of a cluster of {x y input} items, on a net of
# its own, and returns the driver's input as an item of the level above. The driver joins the
# tree's objects, and so does its net, except a leaf driver's.
proc reset_tree_cluster {block master name part nets_name} {
  upvar $nets_name tree_nets
  set x [expr {round([tcl::mathop::+ {*}[lmap item $part {lindex $item 0}]] / double([llength $part]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / double([llength $part]))}]
  set inst [reset_tree_driver $block $master $name $x $y]
  lappend tree_nets $inst
  set net [odb::dbNet_create $block "${name}_net"]
  if {![string match reset_tree_?_0_* $name]} {
    lappend tree_nets $net
  }
  [reset_tree_pin $inst output] connect $net
  foreach item $part {
    [lindex $item 2] connect $net
  }
  list $x $y [reset_tree_pin $inst input]
}

proc build_reset_tree {block port_name} {
  global reset_tree_fanout reset_tree_branching reset_tree_leaf_buffer reset_tree_leaf_inverter \
    reset_tree_branch_buffer
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "reset_tree: no port $port_name"
  }
  # The input buffer that buffer_ports gave the port is kept; the tree starts on its output. Beside
  # it the port net may feed only the feed-through step's buffers, each of which drives one gate.
  set port_net [$bterm getNet]
  set input_buffer ""
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "reset_tree: $port_name drives [$inst getName], which is no buffer"
    }
    set feeds_gates_on_ports 1
    foreach load [[[reset_tree_pin $inst output] getNet] getITerms] {
      if {[$load isInputSignal] && ![reset_tree_feeds_port [$load getInst] 1]} {
        set feeds_gates_on_ports 0
      }
    }
    if {$feeds_gates_on_ports} {
      continue
    }
    if {$input_buffer ne ""} {
      error "reset_tree: $port_name has two input buffers"
    }
    set input_buffer $inst
  }
  if {$input_buffer eq ""} {
    error "reset_tree: $port_name has no input buffer"
  }
  set root_net [[reset_tree_pin $input_buffer output] getNet]

  # Walk the buffers and inverters behind the input buffer; every other input is a load, with the
  # polarity at which it reads the port.
  set old_cells {}
  set loads(0) {}
  set loads(1) {}
  set frontier [list [list $root_net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net polarity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch]} {
          error "reset_tree: [$inst getName] is not to be touched"
        }
        set out_net [[reset_tree_pin $inst output] getNet]
        # A buffer or inverter that drives a port is the port's own and counts as a load.
        if {[regexp {^(BUF|INV)} $master -> kind] && ($out_net eq "NULL" || ![llength [$out_net getBTerms]])} {
          lappend old_cells $inst
          if {$out_net ne "NULL"} {
            lappend next [list $out_net [expr {$kind eq "INV" ? 1 - $polarity : $polarity}]]
          }
          continue
        }
        lappend loads($polarity) [concat [reset_tree_location $iterm] [list $iterm]]
      }
    }
    set frontier $next
  }

  set count 0

  # Take the old tree out: its loads are disconnected, its cells and their nets deleted.
  foreach polarity {0 1} {
    foreach load $loads($polarity) {
      [lindex $load 2] disconnect
    }
  }
  set old_nets {}
  foreach inst $old_cells {
    set net [[reset_tree_pin $inst output] getNet]
    if {$net ne "NULL"} {
      lappend old_nets $net
    }
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  # Build it again from the loads up. The leaf drivers of both polarities are clustered together
  # above them, so that every branch has the same number of levels.
  set tree_nets {}
  set items {}
  foreach polarity {0 1} {
    set master [expr {$polarity ? $reset_tree_leaf_inverter : $reset_tree_leaf_buffer}]
    foreach part [reset_tree_split $loads($polarity) $reset_tree_fanout] {
      lappend items [reset_tree_cluster $block $master "reset_tree_${polarity}_0_$count" $part tree_nets]
      incr count
    }
  }
  set levels 1
  while {[llength $items] > $reset_tree_branching} {
    set drivers {}
    foreach part [reset_tree_split $items $reset_tree_branching] {
      lappend drivers [reset_tree_cluster $block $reset_tree_branch_buffer "reset_tree_${levels}_$count" \
        $part tree_nets]
      incr count
    }
    set items $drivers
    incr levels
  }
  # A buffer beside the input buffer drives the top of the tree, so that the input buffer, sized
  # by the feed-through step for the port's own paths, drives one load.
  set box [$input_buffer getBBox]
  set top [reset_tree_driver $block $reset_tree_branch_buffer reset_tree_top [$box xMin] [$box yMin]]
  set top_net [odb::dbNet_create $block reset_tree_top_net]
  lappend tree_nets $top $top_net
  [reset_tree_pin $top output] connect $top_net
  [reset_tree_pin $top input] connect $root_net
  foreach item $items {
    [lindex $item 2] connect $top_net
  }
  incr levels
  puts [format "reset_tree: %s: %d loads true and %d inverted, %d levels below the input buffer" \
    $port_name [llength $loads(0)] [llength $loads(1)] $levels]
  # Nets and cells are returned by name.
  set tree_nets [lmap object $tree_nets {$object getName}]
  puts [format "reset_tree: %s: %d buffers and inverters removed, %d placed, %d loads" \
    $port_name [llength $old_cells] [expr {$count + 1}] [expr {[llength $loads(0)] + [llength $loads(1)]}]]
  return $tree_nets
}
