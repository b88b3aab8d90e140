source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)
set out $::env(PORT_REFERENCE_OUT)
set timer $::env(PORT_REFERENCE_TIMER)

# LIBRARIES AND LAYOUT
define_corners ss ff
foreach {corner key} {ss SS ff FF} {
  foreach lib $tech_lib_files(RVT,$key) {
    read_liberty -corner $corner $lib
  }
}
read_lef $tech_lef
foreach lef $tech_cell_lefs {
  read_lef $lef
}
read_def $out/port_reference.def

# CONSTRAINTS AND PARASITICS
# The SPEF is read once more after the SDC, because the port loads that the SDC sets do not reach
# nets that the timer has already reduced.
foreach corner {ss ff} {
  read_spef -corner $corner $out/port_reference.spef
}
set ::clock_tree_built 1
read_sdc tests/cases/port_reference/port_reference.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $out/port_reference.spef
}

# PATHS
set paths {
  in_out  feed_in     feed_out
  in_reg  data_in     first/D
  reg_reg first/CLK   second/D
  reg_out second/CLK  data_out
}
set report [open $out/$timer.rpt w]
foreach {check corner} {max ss min ff} {
  foreach {name from to} $paths {
    puts $report "path $name $check $corner"
    sta::redirect_string_begin
    report_checks -from $from -to $to -path_delay $check -corner $corner -format full_clock_expanded -digits 3
    puts $report [sta::redirect_string_end]
  }
}

# REGISTER LATENCIES
foreach corner {ss ff} {
  foreach pin {first/CLK second/CLK} {
    puts $report "arrival $pin $corner"
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    puts $report [sta::redirect_string_end]
  }
}
close $report
