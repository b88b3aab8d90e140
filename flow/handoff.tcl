source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)
set handoff $::env(HANDOFF_DIR)
set top kokanee_txc
set ::clock_tree_built 1

# A timing view is written in a session that holds its own corner alone: with both loaded, the fast
# view takes the slow clock-to-output and hides hold misses at the level above.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corner $::env(HANDOFF_CORNER)
  set key [string toupper $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach lib $tech_lib_files($flavour,$key) {
      read_liberty $lib
    }
  }
  foreach lib $tech_macro_lib_files {
    read_liberty $lib
  }
  read_db $::env(FINAL_DB)
  read_sdc $handoff/${top}_view.sdc
  set_propagated_clock [all_clocks]
  read_spef $handoff/${top}_$corner.spef
  write_timing_model -library_name ${top}_$corner $handoff/${top}_$corner.lib

  # CLOCK LATENCY
  # The views time every arc from the clk pin, while the port budgets count from the mean arrival at
  # the registers, so the level above needs the latency to balance its own tree to.
  report_clock_latency
  puts [format "handoff: %s clock latency, mean arrival at the registers %.1f ps" $corner [mean_clock_arrival clk]]
  exit
}

# LIBRARIES AND DESIGN
foreach flavour {LVT RVT SLVT} {
  foreach lib $tech_lib_files($flavour,SS) {
    read_liberty $lib
  }
}
foreach lib $tech_macro_lib_files {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# NETLIST
# Fill, decap and tap cells are physical only and stay out of the netlist, in every threshold flavour.
set physical_kinds [lmap cell [concat [list $tech_tap_cell] $tech_fill_cells] { regsub {_[A-Z]+$} $cell "" }]
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regsub {_[A-Z]+$} $master ""] in $physical_kinds} {
    dict set physical $master 1
  }
}
write_verilog -remove_cells [dict keys $physical] $handoff/$top.v

# CONSTRAINTS
# Each mode's SDC is written as the layout reads it, with the tree built and ports referred to the
# mean clock arrival.
foreach {mode sdc} [list func $::env(SDC) shift $::env(SDC_SHIFT)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  write_sdc $handoff/${top}_$mode.sdc
}

# PARASITICS
# The kit has one set of extraction rules, so both corners' files come from one extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $handoff/${top}_$corner.spef
}

# ABSTRACT
# Every layer that the block uses is blocked whole, over the bounding box, and each obstruction is then
# cut back to the L, so that the level above can place and route in the notch. The kit's LEF has no
# OVERLAP layer to state the outline with.
write_abstract_lef -bloat_occupied_layers $handoff/${top}_box.lef
set report [open $::env(PNR_DIR)/outline.rpt]
array set outline [read $report]
close $report
set notch_x $outline(notch_x)
set notch_y $outline(notch_y)
set source [open $handoff/${top}_box.lef]
set lef [open $handoff/$top.lef w]
set obstructions 0
set kept 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstructions 1
    puts $lef $line
    continue
  }
  if {$obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    if {$y0 < $notch_y} {
      puts $lef "${indent}RECT  $x0 $y0 $x1 [expr {min($y1, $notch_y)}] ;"
      incr kept
    }
    if {$y1 > $notch_y && $x0 < $notch_x} {
      puts $lef "${indent}RECT  $x0 [expr {max($y0, $notch_y)}] [expr {min($x1, $notch_x)}] $y1 ;"
      incr kept
    }
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} {
    set obstructions 0
  }
  puts $lef $line
}
close $source
close $lef
file delete $handoff/${top}_box.lef
puts [format "handoff: abstract with %d obstructions inside the L, notch from (%.3f, %.3f) left free" \
  $kept $notch_x $notch_y]
