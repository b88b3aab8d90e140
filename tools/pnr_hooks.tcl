# POWER STEPS
# Setup repair gives the slack beyond its margin back for power, and placement draws the registers of
# each clock gate together, which shortened the clock tree's wires (run 16).
set_opt_config -spend_slack 1 -area_per_power 1

# HOLD REPAIR
# Hold repair keeps slack in hand beyond its margin, where setup slack allows, unless this option
# limits it to the ends that miss the margin. The stage scripts add it where they want that.
set hold_missed_only {-hold_missed_only}
