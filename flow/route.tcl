set input_db $::env(PNR_DIR)/5_cts.odb
set ::clock_tree_built 1
source flow/load_corners.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TRIALS
# A trial of the correlation work adds its commands before the global route and to the detailed
# route. The signed flow runs none.
proc route_trial_before_global_route {} {}
proc route_trial_detailed_route_args {} { return {} }
if {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL) ne ""} {
  source $::env(ROUTE_TRIAL_HOOKS)
}
route_trial_before_global_route

# GLOBAL ROUTE
global_route -congestion_report_file $::env(PNR_DIR)/6_congestion.rpt -verbose
read_modes [timer_parasitics global_routing]
estimate_parasitics -global_routing
report_corners "global route"

# REPAIR ON GLOBAL ROUTES
# scan_en's tree is repaired with its case analysis lifted, as sign-off judges its slew, and the SDC
# is read again before timing repair. Wires longer than max_wire_length are buffered here, once the
# global route gives their length, so that the buffers move no cell that placement had legalised.
global_route -start_incremental
in_modes {unset_case_analysis [get_ports scan_en]}
repair_design -max_wire_length $max_wire_length
read_modes [timer_parasitics global_routing]
estimate_parasitics -global_routing
route_repair_settings
repair_timing -setup -setup_margin $setup_margin(global_route)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[expr {$hold_in_hand ? {} : $hold_missed_only}]
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/6_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners "repaired global route"

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check is kept to show that nothing is found.
set antennas [check_antennas]
puts "route: $antennas antenna violations on global routes"

# DETAILED ROUTE
# The router leaves two markers at each pin on the notch's edges, as it takes the notch for an
# obstruction that the pin touches (run 09). Sign-off's routing check, which reads the die as drawn,
# passes them.
detailed_route {*}[route_trial_detailed_route_args] -output_drc $::env(PNR_DIR)/6_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(PNR_DIR)/6_antenna.rpt]
puts "route: $antennas antenna violations on detailed routes"

# FILL
filler_placement $fill_cells
global_connect
check_placement

# The DEF is written before extraction, which drops the router's patches.
write_db $::env(PNR_DIR)/6_final.odb
write_def $::env(PNR_DIR)/6_final.def

# REPORTS
set dbu [$block getDbUnitsPerMicron]
set wire 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set wire [expr {$wire + [[$net getWire] getLength]}]
  }
}
puts [format "route: wire %.0f um on signal and clock nets" [expr {double($wire) / $dbu}]]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners route
report_clock_skew
report_clock_latency
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(PNR_DIR)/6_route_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  >> $::env(PNR_DIR)/6_route_paths.rpt
report_design_area > $::env(PNR_DIR)/6_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(PNR_DIR)/6_route_timing.rpt
