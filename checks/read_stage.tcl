source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

# LIBRARIES AND LAYOUT
# One corner a session, as sign-off times it.
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  foreach lib $tech_lib_files($flavour,$stage_corner) {
    read_liberty $lib
  }
}
foreach lib $tech_macro_lib_files {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
read_spef $::env(STAGE_SPEF)

# CONSTRAINTS
# Once the tree is built, the SDC times the ports from the mean clock arrival on propagated clocks,
# which it takes from the parasitics read above. The SPEF is read again after the SDC, as its port
# loads do not reach nets that the timer has already reduced.
if {$stage_tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
if {$stage_tree_built} {
  set_propagated_clock [all_clocks]
}
if {!$stage_tree_built} {
  source flow/clock_gate_model.tcl
}
read_spef $::env(STAGE_SPEF)
