source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
source flow/margins.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one, each with
# every threshold flavour. The SRAMs have one view, which serves both corners.
foreach {corner key} {ss SS ff FF} {
  set corner_libs($corner) {}
  foreach flavour {LVT RVT SLVT} {
    foreach lib $tech_lib_files($flavour,$key) {
      read_liberty $lib
      lappend corner_libs($corner) $lib
    }
  }
}
foreach lib $tech_macro_lib_files {
  read_liberty $lib
  lappend corner_libs(ss) $lib
  lappend corner_libs(ff) $lib
}

# DESIGN
read_db $input_db
set block [ord::get_db_block]

# MODES AND CONSTRAINTS
source flow/guards.tcl
source flow/queries.tcl
source flow/port_delays.tcl
foreach {mode scene} $port_modes {
  set_mode $mode
  define_scene $scene -mode $mode -liberty $corner_libs($scene)
}
source $::env(TECH_DIR)/rc.tcl
read_modes
set_dont_use $tech_dont_use

# TOOL SETTINGS
# Settings that only the place-and-route tool takes stand in its hook file.
source $::env(PNR_HOOKS)

# CELL LISTS
# Rows of each threshold flavour take fill of their own flavour, so each listed fill cell stands for
# its kind.
set hold_cells [split [string trim [read [open $::env(TECH_DIR)/hold_cells.txt]]] \n]
set fill_cells {}
foreach cell [split [string trim [read [open $::env(TECH_DIR)/fill_cells.txt]]] \n] {
  lappend fill_cells [regsub {_[A-Z]+$} $cell {_*}]
}

proc report_corners {stage} {
  foreach corner {ss ff} {
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
