# FUNCTIONAL ECO
# The routed design takes on the patched netlist in place: cells and wires that still serve stay,
# new cells are placed next to their nets and routed globally, and the fillers are taken out. The
# stage repairs timing itself afterwards, with the start cells held, so the router's repair is
# left out.
proc take_netlist {netlist} {
  update_layout -skip_repair $netlist
}
