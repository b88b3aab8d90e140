source checks/load_db.tcl
set stage $::env(STAGE)

# CONSTRAINTS
# Once the tree is built, the SDC times the ports from the mean clock arrival on propagated clocks.
if {$stage ne "placement"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
source $::env(TECH_DIR)/rc.tcl
if {$stage ne "placement"} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
switch $stage {
  placement -
  clock_tree {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  detailed_route {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(CHECK_OUT)/$stage.spef
    read_spef $::env(CHECK_OUT)/$stage.spef
  }
  default {
    error "unknown stage $stage"
  }
}

puts [format "stage_slack: %s %.1f" $stage [worst_slack -max]]
