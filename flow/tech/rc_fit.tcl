# NEIGHBOUR OCCUPANCY
# Each layer's share of the way from a lone wire to a crowded one, fitted with fit_rc.py on the first
# routed layout, ahead of run 03's reset feed-through buffer (9,808 signal nets over 10 um, 354 mm of
# wire), against sign-off's SS extraction. A refit on run 03 gives capacitances within 4 % of these.
# A crowded wire on every layer put estimates 64 % over that extraction. M2 runs over the cells' pins
# and rails, so it is nearly crowded.
set occupancy {
  M2 0.948
  M3 0.220
  M4 0.405
  M5 0.237
  M6 0.138
  M7 0.128
}
# Clock trunks keep double spacing, and clock wires were fitted as one on the 1,263 clock nets of the
# same layout.
set clock_occupancy 0.076

# ROUTED WIRE BY LAYER
# Shares of routed length by layer, and cuts per um of routed wire, on the same layout. Placement
# estimates have neither layers nor cuts, so their wire takes this mix.
set signal_share {M2 0.093 M3 0.168 M4 0.230 M5 0.200 M6 0.238 M7 0.072}
set signal_cuts  {V1 0.202 V2 0.311 V3 0.168 V4 0.088 V5 0.045 V6 0.017}
set clock_share  {M2 0.145 M3 0.253 M4 0.164 M5 0.122 M6 0.160 M7 0.155}
set clock_cuts   {V1 0.432 V2 0.491 V3 0.181 V4 0.081 V5 0.039 V6 0.031}
