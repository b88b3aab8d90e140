# POWER STEPS
# Setup repair gives the slack beyond its margin back for power, and placement draws the registers of
# each clock gate together, which shortened the clock tree's wires (run 16).
set_opt_config -spend_slack 1 -area_per_power 1
