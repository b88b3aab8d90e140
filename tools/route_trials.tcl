# ROUTE TRIALS
# Trials of the worst-sink-delay correlation (run records 10 and 11). flow/route.tcl sources this
# file when ROUTE_TRIAL names a trial, and calls the two procs below at its hook points. The
# signed flow names no trial.

# Signal nets that reach no clock pin, as the correlation check counts them.
proc trial_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      lappend nets $net
    }
  }
  return $nets
}

# Half the perimeter of the box around a net's pins, in um.
proc trial_pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}
}

# LAYER PLAN
# Each net between 10 and 40 um of pin box is held to M4 and M5, and each longer one to M6 and M7, so
# that the global and the detailed route see one layer a direction. Port nets stay free, because
# the request pins crowd M4 along the notch (129 overflows with them held).
proc trial_layer_plan {} {
  set medium {}
  set long {}
  foreach net [trial_signal_nets] {
    if {[llength [$net getBTerms]]} {
      continue
    }
    set box [trial_pin_box $net]
    if {$box >= 40.0} {
      lappend long [$net getName]
    } elseif {$box >= 10.0} {
      lappend medium [$net getName]
    }
  }
  puts "trial: layer plan holds [llength $medium] nets to M4-M5 and [llength $long] to M6-M7"
  set_net_routing -layers M4-M5 [get_nets $medium]
  set_net_routing -layers M6-M7 [get_nets $long]
}

# HOOKS
proc route_trial_before_global_route {} {
  if {$::env(ROUTE_TRIAL) eq "layer_plan"} {
    trial_layer_plan
  }
}

# The router keeps its nets to the guides' layers when they are routed first without timing.
proc route_trial_detailed_route_args {} {
  switch $::env(ROUTE_TRIAL) {
    guide_layers {
      set first [lmap net [trial_signal_nets] { $net getName }]
      puts "trial: [llength $first] signal nets routed first, without timing"
      return [list -no_timing -first_nets $first]
    }
    no_timing {
      return [list -no_timing]
    }
  }
  return {}
}
