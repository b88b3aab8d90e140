# PORT DELAYS BY CORNER
# The router's timer takes the clock latency of a port delay's reference pin late at one end of a
# path and early at the other (tests/cases/port_reference), where sign-off takes one arrival at both
# ends. Each corner is therefore timed in a mode of its own, and once the tree is built its port
# delays count from the reference pin's arrival at that corner, as numbers with the network latency
# included. The numbers hold until the wires change, so the constraints are read again after each
# new estimate or extraction, with the parasitics that it gave.
#
# The reference pin is the one that sign-off's timer picks at that corner: the register whose clock
# arrival, midway between early and late, lies nearest the mean. Its early and late arrivals are
# what count, and registers as near the mean differ in them by several ps. The router's own pick
# holds both corners at once, and even at one corner it would pick another register, as its
# arrivals stand up to 0.2 ps from sign-off's where the registers nearest the mean lie 0.001 ps
# apart (the derivative's tree of run 28, traced in run 29: 39.7 ps from early to late at the
# router's pick, 48.1 ps at sign-off's, so that every port end read 4 ps apart). Sign-off's timer is
# therefore asked for its pick at each corner, on this layout and these parasitics
# (flow/reference_pins.tcl).
set port_modes {func_ss ss func_ff ff}

rename set_input_delay port_set_input_delay
rename set_output_delay port_set_output_delay

proc reference_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "port delays: no arrival of clk at $pin in scene $scene"
  }
  list $early $late
}

# The sessions' files go to REFERENCE_DIR, else to the layout's folder.
proc reference_folder {} {
  set folder [expr {[info exists ::env(REFERENCE_DIR)] ? $::env(REFERENCE_DIR) : "$::env(PNR_DIR)/reference_pins"}]
  file mkdir $folder
  return $folder
}

# The timer's present parasitics as a SPEF file for read_modes: placement or global_routing estimates
# them again as they stand, which gives the same figures; extracted writes the last extraction. The
# kit has one set of rules, so the slow corner's estimate serves both corners.
proc timer_parasitics {kind} {
  set folder [reference_folder]
  switch $kind {
    placement -
    global_routing {
      estimate_parasitics -$kind -spef_file $folder/parasitics.spef
      file delete $folder/parasitics_ff.spef
      return $folder/parasitics_ss.spef
    }
    extracted {
      write_spef $folder/parasitics.spef
      return $folder/parasitics.spef
    }
  }
  error "timer_parasitics: unknown kind $kind"
}

# {scene pin}: sign-off's reference pin at each corner, on the block as it stands and the parasitics
# in the SPEF file.
proc signoff_reference_pins {spef} {
  set folder [reference_folder]
  write_def $folder/layout.def
  set sessions {}
  foreach {mode scene} $::port_modes {
    set corner [string toupper $scene]
    lappend sessions "env REFERENCE_CORNER=$corner STAGE_DEF=$folder/layout.def STAGE_SPEF=$spef\
      SDC_FUNC=$::env(SDC) THREADS=[expr {max(1, $::env(THREADS) / 2)}] $::env(OPENROAD) -no_init -no_splash\
      -threads [expr {max(1, $::env(THREADS) / 2)}] -exit flow/reference_pins.tcl > $folder/$corner.log 2>&1"
  }
  # Both corners run side by side, as sessions of their own.
  if {[catch {exec bash -c "[join $sessions { & }] & wait -n && wait -n"} message]} {
    error "port delays: sign-off's timer did not pick the reference pins ($message); see $folder"
  }
  set pins {}
  foreach {mode scene} $::port_modes {
    set corner [string toupper $scene]
    set log [open $folder/$corner.log]
    set text [read $log]
    close $log
    if {![regexp -line "^reference_pins: $corner \\S+ (\\S+)\$" $text -> name]} {
      error "port delays: no reference pin in $folder/$corner.log"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "port delays: sign-off's reference pin $name at $corner is not in the block"
    }
    dict set pins $scene $pin
  }
  return $pins
}

# PORT_DELAYS=given keeps the reference pins, for the before column of the timer agreement check.
proc port_delay {command direction args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0 || [info exists ::env(PORT_DELAYS)] && $::env(PORT_DELAYS) eq "given"} {
    return [$command {*}$args]
  }
  set pin [lindex $args $at+1]
  if {[info exists ::port_reference_pins]} {
    set pin [dict get $::port_reference_pins $::port_scene]
  }
  set args [lreplace $args $at $at+1]
  lassign [reference_arrival $pin $::port_scene] early late
  set arrival [expr {"-max" in $args ? $late : $early}]
  set value [lindex $args end-1]
  set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
  $command {*}[lreplace $args end-1 end-1 $value] -network_latency_included
}

proc set_input_delay {args} {
  port_delay port_set_input_delay input {*}$args
}

proc set_output_delay {args} {
  port_delay port_set_output_delay output {*}$args
}

# read_modes reads the SDC into every mode, with propagated clocks once the tree is built. The SPEF
# file holds the parasitics that the timer has, from which sign-off's timer picks the reference
# pins. Without one, as a stage's script loads the block before any estimate, the router's own pick
# serves until the next read.
proc read_modes {{spef ""}} {
  set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  unset -nocomplain ::port_reference_pins
  set given [expr {[info exists ::env(PORT_DELAYS)] && $::env(PORT_DELAYS) eq "given"}]
  if {$tree && $spef ne "" && !$given} {
    set ::port_reference_pins [signoff_reference_pins $spef]
  }
  foreach {mode scene} $::port_modes {
    set_mode $mode
    set ::port_scene $scene
    read_constraints $::env(SDC) $mode
    if {$tree} {
      set_propagated_clock [all_clocks]
    }
  }
}

# Runs a script once in each mode, for commands that act on the current mode's constraints alone.
proc in_modes {body} {
  foreach {mode scene} $::port_modes {
    set_mode $mode
    uplevel 1 $body
  }
}
