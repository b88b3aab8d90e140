# NEW PATHS OF A FUNCTIONAL ECO AGAINST THE STAGE MARGIN
# The stage-margin check judges the ECO as a stage after the detailed route: no path group may lose
# more than the detailed route's margin to it. The ECO's setup repair works to its own margin and
# leaves a new path alone while it meets that, even where the path falls far below the slack that
# its group had in the routed layout (release 1.2's new reset path to u_merge.slot_bc1_opaque stood
# 22 ps below the input group's, run 27). So each group's worst slack is taken before the new
# netlist, and afterwards the new cells on any path that falls more than the margin below it are
# sized, one at a time, to whichever size and flavour of their kind leaves the path best. Both are
# timed on extracted wires, and a sized cell is routed again.
# The groups are the check's: registers (with SRAMs and clock-gate enables) and ports, by start and end.

proc eco_group_ends {} {
  set memories [get_cells -quiet -hierarchical -filter is_memory]
  set gates [get_cells -quiet -hierarchical -filter is_clock_gate]
  set launch [concat [all_registers -clock_pins] \
    [get_pins -quiet -of_objects $memories -filter "direction == input && is_clock"]]
  set capture [concat [all_registers -data_pins] \
    [get_pins -quiet -of_objects [concat $memories $gates] -filter "direction == input && !is_clock"]]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  dict create reg2reg [list $launch $capture] in2reg [list $inputs $capture] \
    reg2out [list $launch $outputs] in2out [list $inputs $outputs]
}

# The worst setup slack of the paths from $from to $to, in the SDC's unit; empty where there is none.
proc eco_worst_slack {from to} {
  set path [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {[llength $path]} {
    return [get_property [lindex $path 0] slack]
  }
  return {}
}

# The worst setup slack of each group that has a path.
proc eco_group_slacks {} {
  set slacks {}
  dict for {group ends} [eco_group_ends] {
    set slack [eco_worst_slack {*}$ends]
    if {$slack ne ""} {
      dict set slacks $group $slack
    }
  }
  return $slacks
}

# Sizes and flavours of a cell's kind, by the kit's names (NAND2xp5_ASAP7_75t_R to NAND2x1_..._SL).
proc eco_kind_sizes {master} {
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master -> kind]} {
    return {}
  }
  lmap cell [get_lib_cells */${kind}x*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {[get_property $cell dont_use]} {
      continue
    }
    set name
  }
}

# Sizes the new cells on each path that ends more than $margin below its group's slack before the
# ECO, prints what it did and returns the count of cells that it tried. $before is a dict of group
# slacks, $start the names of the base's cells.
proc eco_size_new_paths {before margin start} {
  set sized 0
  foreach round {1 2 3} {
    set count [eco_size_round $before $margin $start]
    incr sized $count
    if {!$count} {
      break
    }
  }
  puts "eco_margins: $sized new cells sized against their groups' slack before the ECO"
  return $sized
}

proc eco_size_round {before margin start} {
  set block [ord::get_db_block]
  set sized 0
  dict for {group ends} [eco_group_ends] {
    if {![dict exists $before $group]} {
      continue
    }
    lassign $ends from to
    set floor [expr {[dict get $before $group] - $margin}]
    puts [format "eco_margins: %s %.1f ps before the ECO, %.1f ps now, floor %.1f ps" $group \
      [dict get $before $group] [eco_worst_slack $from $to] $floor]
    set paths [find_timing_paths -path_delay max -from $from -to $to -slack_max $floor \
      -group_path_count 200 -endpoint_path_count 1]
    foreach path $paths {
      set end [get_property $path endpoint]
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && ![dict exists $start [$inst getName]] && $inst ni $cells} {
          lappend cells $inst
        }
      }
      foreach inst $cells {
        set best [[$inst getMaster] getName]
        set best_slack [get_property $end slack_max]
        foreach size [eco_kind_sizes $best] {
          $inst swapMaster [[ord::get_db] findMaster $size]
          set slack [get_property $end slack_max]
          if {$slack > $best_slack} {
            lassign [list $size $slack] best best_slack
          }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        incr sized
      }
      puts [format "eco_margins: %s end %s at %.1f ps, floor %.1f ps, %d new cells on its path" \
        $group [get_full_name $end] [get_property $end slack_max] $floor [llength $cells]]
    }
  }
  return $sized
}

# The nets of an input port's buffer network that the ECO gave no new loads: the port's net and the
# nets that its buffers and inverters drive, by name; $start holds the names of the base's cells.
# The ECO's repairs cannot reach the reset feed-through's margin, and while trying they strung
# buffers into rst_n's network, which slowed every reset path of the base by 28 ps (run 27); those
# nets are held during the ECO's repairs.
proc eco_port_network {port_name start} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco_margins: no port $port_name"
  }
  set nets {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[$net getName] in $nets} {
      continue
    }
    # A net that the ECO gave new loads stays free, so that repair may put them behind a buffer.
    set new_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $start [[$iterm getInst] getName]]} {
        set new_loads 1
      }
    }
    if {!$new_loads} {
      lappend nets [$net getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}
