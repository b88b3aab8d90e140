# FUNCTIONAL ECO
# The routed design takes on the patched netlist in place: cells and wires that still serve stay,
# new cells are placed next to their nets and routed globally, and the fillers are taken out. The
# stage repairs timing itself afterwards, with the start cells held, so the router's repair is
# left out.
proc take_netlist {netlist} {
  update_layout -skip_repair $netlist
}

# The stage's setup repairs keep the slack that they find, as the global route's do
# (route_repair_settings in tools/pnr_hooks.tcl): with power steps, the release 1.2 ECO gave
# 22.2 ps of the input group back against the detailed route's margin of 10 (run 27).
set_opt_config -spend_slack 0
