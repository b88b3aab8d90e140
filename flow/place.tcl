set input_db $::env(PNR_DIR)/3_gpl.odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
source flow/clock_gate_model.tcl

# PORT BUFFERS
# Ports are buffered after the stitch, so that the scan inputs get theirs too.
buffer_ports

# DESIGN RULES
# scan_en is held by case analysis in the functional SDC, so its buffer tree needs -case_ports.
repair_design -case_ports
detailed_placement

# TIMING
# With hold_input_nets set, the input ports' nets are left as they are during this repair, so that no
# port loses its input buffer before the feed-through gates below are built (sign-off's port-buffer
# rule; the derivative's rst_n, run 22).
if {$hold_input_nets} {
  set input_nets [lmap bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    [$bterm getNet] getName
  }]
  set_dont_touch $input_nets
}
repair_timing -setup -setup_margin $setup_margin(placement)
if {$hold_input_nets} {
  unset_dont_touch $input_nets
}
source flow/feedthrough.tcl

# RESET TREE
# Built once repair and the feed-through step are done, in place of the buffers that synthesis and
# repair left behind rst_n's input buffer, and held from then on (flow/reset_tree.tcl).
if {$reset_tree_port ne ""} {
  source flow/reset_tree.tcl
  set_dont_touch [build_reset_tree $block $reset_tree_port]
}

# The data input nets are held again for the later stages, whose repairs took tex_ready's buffer
# away on the derivative after the tree (run 25). The tree builder must still rewire clk.
if {$hold_input_nets} {
  set data_nets [lmap port [all_inputs -no_clocks] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    $net getName
  }]
  set_dont_touch $data_nets
}
detailed_placement
check_placement

# SPARE CELLS
if {$spare_pitch > 0} {
  source flow/spares.tcl
}

# REPORTS
set dbu [$block getDbUnitsPerMicron]
lassign {0.0 0.0} cell_area macro_area
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    dict incr flavours [lindex [split [$master getName] _] end]
  }
}
set report [open $::env(PNR_DIR)/outline.rpt]
array set outline [read $report]
close $report
set placed_utilization [expr {($cell_area + $macro_area) / $outline(core_area)}]
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "place: WNS %.1f ps, TNS %.1f ps at SS in func mode" $wns $tns]
puts [format "place: cells %.1f um2 with taps and buffers, macros %.1f um2, %.2f %% of the L" \
  $cell_area $macro_area [expr {100 * $placed_utilization}]]
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "place: %d cells, LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" $cells \
  [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]

# Drop at the slow corner with default activity, an early sight of what sign-off judges on the workload
analyze_power_grid -net $supply_net
analyze_power_grid -net $ground_net

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(PNR_DIR)/4_place_paths.rpt
report_tns > $::env(PNR_DIR)/4_place_timing.rpt
report_worst_slack -max >> $::env(PNR_DIR)/4_place_timing.rpt
report_design_area >> $::env(PNR_DIR)/4_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(PNR_DIR)/4_place_timing.rpt

write_db $::env(PNR_DIR)/4_place.odb
write_def $::env(PNR_DIR)/4_place.def
