set stage $::env(STAGE)
set out $::env(CHECK_OUT)
set stage_corner SS
set stage_tree_built [expr {$stage ne "placement"}]
source checks/read_stage.tcl

# PATH GROUPS
# The SRAMs and clock gates are added to the register pins, as all_registers may leave out cells
# without a Liberty flip-flop. Starts and ends are split between ports and sequential pins, so the
# four groups cannot overlap, and a path that none of them takes stays in a default group.
set memories [get_cells -hierarchical -filter is_memory]
set gates [get_cells -hierarchical -filter is_clock_gate]
set launch [concat [all_registers -clock_pins] \
  [get_pins -of_objects $memories -filter "direction == input && is_clock"]]
set capture [concat [all_registers -data_pins] \
  [get_pins -of_objects [concat $memories $gates] -filter "direction == input && !is_clock"]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts [format "stage_groups: %s registers %d, SRAMs %d, clock gates %d" $stage \
  [llength [all_registers]] [llength $memories] [llength $gates]]

group_path -name reg2reg -from $launch -to $capture
group_path -name in2reg -from $inputs -to $capture
group_path -name reg2out -from $launch -to $outputs
group_path -name in2out -from $inputs -to $outputs

# SLACK BY GROUP
# A default group that holds any path is written out too, for the margin check to refuse.
report_checks -path_delay max -format full_clock_expanded -digits 1 > $out/$stage.rpt
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set ends [find_timing_paths -path_delay max -path_group [list $group] -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    continue
  }
  puts [format "stage_paths: %s %s %d" $stage [string map {" " _} $group] [llength $ends]]
  puts [format "stage_slack: %s %s %.1f" $stage [string map {" " _} $group] \
    [get_property [lindex $ends 0] slack]]
}
puts [format "stage_slack: %s all %.1f" $stage [worst_slack -max]]
