set input_db $::env(PNR_DIR)/6_final.odb
set ::clock_tree_built 1
source flow/load_corners.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes [timer_parasitics extracted]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Names and masters of all cells, to tell whether the repairs changed anything.
proc netlist_state {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells "[$inst getName] [[$inst getMaster] getName]"
  }
  lsort $cells
}
report_corners "routed"

# ROUTER MARKERS
# A marker against the notch's obstruction stays, as the router puts one at each pin on the notch's
# edges (run 09). Every other marker's nets are routed again here.
proc marker_nets {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs: (.*)$} $line -> sources] && ![string match *obstruction:* $sources]} {
      foreach source $sources {
        if {[regsub {^net:} $source {} name]} {
          lappend names $name
        }
      }
    }
  }
  close $file
  lsort -unique $names
}

proc find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name of the router's markers"
}

set marker_names [marker_nets $::env(PNR_DIR)/6_route_drc.rpt]
puts "eco: [llength $marker_names] nets in router markers away from the notch: $marker_names"

# REPAIR ON EXTRACTED WIRES
# scan_en's tree is repaired with its case analysis lifted, as sign-off judges its slew. Wires are
# extracted again after each read of the SDC, whose port loads would else be timed wrongly.
remove_fillers
set before [netlist_state]
global_route -start_incremental
in_modes {unset_case_analysis [get_ports scan_en]}
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
repair_design
read_modes [timer_parasitics extracted]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
repair_timing -setup -setup_margin $setup_margin(detailed_route)
# Ends that meet hold on extracted wires are left as they are, so the margin of the earlier stages
# would only pad them again. Padding them here moved routed wires into a spacing fault (run 16).
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0 {*}$hold_missed_only
set_dont_use $hold_cells
set after [netlist_state]
set changed [expr {$after ne $before || [llength $marker_names]}]
foreach name $marker_names {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# INCREMENTAL ROUTE
# With nothing changed the routed database goes through as it is, fill included.
if {$changed} {
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(PNR_DIR)/7_eco_drc.rpt -verbose 1
  set left [marker_nets $::env(PNR_DIR)/7_eco_drc.rpt]
  if {[llength $left]} {
    error "eco: router markers away from the notch remain on $left"
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  write_db $::env(PNR_DIR)/7_eco.odb
  write_def $::env(PNR_DIR)/7_eco.def
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  read_modes [timer_parasitics extracted]
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  puts "eco: [expr {[llength $after] - [llength $before]}] cells more, [llength $marker_names] nets rerouted, routed again"
} else {
  global_route -end_incremental
  # The copies take the time of the copy, since make would otherwise find them older than the
  # stage's stamp and run the stage again.
  foreach kind {odb def} {
    file copy -force $::env(PNR_DIR)/6_final.$kind $::env(PNR_DIR)/7_eco.$kind
    file mtime $::env(PNR_DIR)/7_eco.$kind [clock seconds]
  }
  puts "eco: nothing to repair, the routed database goes through"
}
report_corners eco
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(PNR_DIR)/7_eco_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  >> $::env(PNR_DIR)/7_eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PNR_DIR)/7_eco_timing.rpt
