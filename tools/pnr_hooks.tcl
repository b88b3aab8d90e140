# POWER STEPS
# Setup repair gives the slack beyond its margin back for power, and placement draws the registers of
# each clock gate together, which shortened the clock tree's wires (run 16).
set_opt_config -spend_slack 1 -area_per_power 1

# HOLD REPAIR
# Hold repair keeps slack in hand beyond its margin, where setup slack allows, unless this option
# limits it to the ends that miss the margin. The stage scripts add it where they want that.
set hold_missed_only {-hold_missed_only}

# REPAIR ON GLOBAL ROUTES
# The global route's setup repair keeps the slack that it finds, so that no path group loses more
# than the clock tree's margin to power steps (flow/route.tcl calls this before that repair).
proc route_repair_settings {} {
  set_opt_config -spend_slack 0
}
