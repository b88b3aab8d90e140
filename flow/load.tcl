source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
source flow/margins.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# Placement and repair time the slow corner, every threshold flavour, and the SRAMs' own view.
foreach flavour {LVT RVT SLVT} {
  foreach lib $tech_lib_files($flavour,SS) {
    read_liberty $lib
  }
}
foreach lib $tech_macro_lib_files {
  read_liberty $lib
}

# DESIGN
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $tech_lef
  foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design kokanee_txc
}
set block [ord::get_db_block]

# CONSTRAINTS
source flow/guards.tcl
source flow/queries.tcl
read_constraints $::env(SDC)
source $::env(TECH_DIR)/rc.tcl
set_dont_use $tech_dont_use

# TOOL SETTINGS
# Settings that only the place-and-route tool takes stand in its hook file.
source $::env(PNR_HOOKS)
