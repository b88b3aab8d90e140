# Sign-off's reference pin for the port delays at one corner, on the router's layout and parasitics:
# the stage is loaded as the timer agreement check loads it for sign-off's timer (one corner a
# session, checks/read_stage.tcl), and the register that the SDC's at_mean_arrival picks there is
# printed. flow/port_delays.tcl runs this script once for each corner.
set stage_corner $::env(REFERENCE_CORNER)
set stage_tree_built 1
source checks/read_stage.tcl

set picked [array names ::clock_arrival::chosen]
if {[llength $picked] != 1} {
  error "reference_pins: [llength $picked] reference pins picked, not one: $picked"
}
regexp {^([^,]+),(.+)$} [lindex $picked 0] -> clock pin
puts "reference_pins: $stage_corner $clock $pin"
