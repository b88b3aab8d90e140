source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
foreach flavour {LVT RVT SLVT} {
  foreach lib $tech_lib_files($flavour,SS) {
    read_liberty $lib
  }
}
foreach lib $tech_macro_lib_files {
  read_liberty $lib
}

# DESIGN
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
