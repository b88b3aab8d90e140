source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set corner $::env(AGREEMENT_CORNER)
set out $::env(CHECK_OUT)
set_thread_count $::env(THREADS)

# LIBRARIES AND LAYOUT
# One corner a session, as sign-off times it.
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
  foreach lib $tech_lib_files($flavour,$corner) {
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
# The SPEF is read again after the SDC, whose port loads do not reach nets already reduced.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_SPEF)

# ENDPOINT SLACK
set kind [expr {$corner eq "SS" ? "max" : "min"}]
report_checks -path_delay $kind -format end -group_path_count 1000000 -endpoint_path_count 1 \
  > $out/sta_[string tolower $corner]_$kind.txt
puts "timer_agreement: sta $corner done"
