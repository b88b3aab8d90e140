# PORT DELAYS BY CORNER
# The router's timer takes the clock latency of a port delay's reference pin late at one end of a
# path and early at the other (tests/cases/port_reference), where sign-off takes one arrival at both
# ends. Each corner is therefore timed in a mode of its own, and once the tree is built its port
# delays count from the reference pin's arrival at that corner, as numbers with the network latency
# included. The numbers hold until the wires change, so the constraints are read again after each
# new estimate or extraction.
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

# PORT_DELAYS=given keeps the reference pins, for the before column of the timer agreement check.
proc port_delay {command direction args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0 || [info exists ::env(PORT_DELAYS)] && $::env(PORT_DELAYS) eq "given"} {
    return [$command {*}$args]
  }
  set pin [lindex $args $at+1]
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

# read_modes reads the SDC into every mode, with propagated clocks once the tree is built.
proc read_modes {} {
  foreach {mode scene} $::port_modes {
    set_mode $mode
    set ::port_scene $scene
    read_constraints $::env(SDC) $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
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
