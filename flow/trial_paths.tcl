set stage $::env(STAGE)
set out $::env(CHECK_OUT)
set stage_corner SS
set stage_tree_built [expr {$stage ne "placement"}]
source checks/read_stage.tcl

# PATH GROUPS
# Paths that start or end at an SRAM pin form groups of their own, since their fixed access and
# setup times leave them less room than the logic between flops.
set memories [get_cells -hierarchical -filter is_memory]
set gates [get_cells -hierarchical -filter is_clock_gate]
set sram_launch [get_pins -of_objects $memories -filter "direction == input && is_clock"]
set sram_capture [get_pins -of_objects $memories -filter "direction == input && !is_clock"]
set memory_names [lmap cell $memories { get_full_name $cell }]
proc without_memories {pins} {
  lmap pin $pins {
    if {[get_full_name [get_cells -of_objects $pin]] in $::memory_names} { continue }
    set pin
  }
}
set flop_launch [without_memories [all_registers -clock_pins]]
set flop_capture [concat [without_memories [all_registers -data_pins]] \
  [get_pins -of_objects $gates -filter "direction == input && !is_clock"]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

group_path -name sram2sram -from $sram_launch -to $sram_capture
group_path -name sram2reg -from $sram_launch -to $flop_capture
group_path -name reg2sram -from $flop_launch -to $sram_capture
group_path -name in2sram -from $inputs -to $sram_capture
group_path -name reg2reg -from $flop_launch -to $flop_capture
group_path -name in2reg -from $inputs -to $flop_capture
group_path -name reg2out -from [concat $flop_launch $sram_launch] -to $outputs
group_path -name in2out -from $inputs -to $outputs

# WORST PATHS BY GROUP
set summary [open $out/${stage}_groups.txt w]
foreach group {sram2sram sram2reg reg2sram in2sram reg2reg in2reg reg2out in2out} {
  set paths [find_timing_paths -path_delay max -path_group [list $group] -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $summary [format "%-9s %8s %7s %8s" $group - 0 -]
    continue
  }
  set failing 0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  set worst [lindex $paths 0]
  puts $summary [format "%-9s %8.1f %7d %8d %10.1f  %s -> %s" $group [get_property $worst slack] [llength $paths] \
    $failing $total [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay max -path_group $group -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $out/${stage}_$group.rpt
}
close $summary
