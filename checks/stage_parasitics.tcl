source checks/load_db.tcl
source $::env(TECH_DIR)/rc.tcl
set stage $::env(STAGE)
set out $::env(CHECK_OUT)

# LAYOUT
write_def $out/$stage.def

# PARASITICS
# Each stage gets the parasitics that it went by: estimates from the placement before the global
# route, from the routed database's guides at the global route, and extraction once routed.
switch $stage {
  placement -
  clock_tree {
    estimate_parasitics -placement -spef_file $out/$stage.spef
  }
  global_route {
    estimate_parasitics -global_routing -spef_file $out/$stage.spef
  }
  detailed_route -
  eco {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $out/$stage.spef
  }
  default {
    error "unknown stage $stage"
  }
}
