lassign $argv top file_list sdc out_dir threads
if {$threads eq ""} { error "usage: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS" }
set start [clock milliseconds]
set_thread_count $threads
file mkdir $out_dir
file delete $out_dir/$top.v

# LIBRARIES
# The standard cells go first, since the first library sets the units (ps, fF) of the SDC.
set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
source $tech_dir/tech.tcl
source flow/margins.tcl
read_liberty {*}$tech_lib_files(LVT,SS) {*}$tech_lib_files(SLVT,SS) {*}$tech_lib_files(RVT,SS)
read_liberty {*}$tech_macro_lib_files
set_dont_use $tech_dont_use
read_lef $tech_lef {*}$tech_cell_lefs {*}$tech_macro_lefs
flow_source $tech_dir/rc.tcl
# Each constant output gets a tie cell of its own, which the scan stitch replaces on scan_out.
set_tie_cells -per_port -high $tech_tie_high -low $tech_tie_low

# All three flavours are offered, and SLVT may make up at most a quarter of the cells
set slvt_limit 0.25

# DESIGN
set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line] && ![string match //* $line]} { lappend sources $line }
}
close $list_channel
read_rtl -top $top -ignore_assertions {*}$sources
set_memory_limit 65536

# Modules are kept only to count their cells. Logic is still optimised across their ports,
# and the netlist is written flat.
set_keep_hierarchy -all -across

# REGISTERS
# The sign-off RTL check pairs every register of the text with a flop, so none is merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates come from the RTL alone. An inferred gate gets its test enable tied low,
# which would stop its flops during scan shift.
set_clock_gating -off

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers. A network latency of 0
# gives gatesyn that reference, which it otherwise takes at the clock port.
set_clock_latency 0 [get_clocks clk]

# The synthesis margin goes on every path to or from a register. The feed-throughs from rst_n
# to the valid and ready outputs are a single gate that no margin can speed up.
set margin $setup_margin(synthesis)
set_path_margin $margin -from [all_registers]
set_path_margin $margin -from [all_inputs -no_clocks] -to [all_registers]

# SYNTHESIS
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
set minutes [expr {([clock milliseconds] - $start) / 60000.0}]

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_checks -path_count 500 -format end > $out_dir/endpoints.txt
report_check_types > $out_dir/design_rules.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv

# CELL COUNT
set flops [dict create]
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} { dict set flops [get_full_name $cell] 1 }
}
set total 0
set macros 0
set clock_gates 0
set by_flavour [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set module [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  if {![info exists module_cells($module)]} {
    set module_cells($module) 0
    set module_flops($module) 0
    set module_macros($module) 0
  }
  if {[get_property $cell is_macro]} {
    incr macros
    incr module_macros($module)
    continue
  }
  incr total
  incr module_cells($module)
  if {[dict exists $flops $name]} { incr module_flops($module) }
  if {[string match ICG* $master]} { incr clock_gates }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master - flavour]} { dict incr by_flavour $flavour }
}
set slvt_share [expr {$total ? double([dict get $by_flavour SL]) / $total : 0.0}]

set report [open $out_dir/cell_count.txt w]
puts $report [format "%-28s %8d" "standard cells" $total]
puts $report [format "%-28s %8d" "flops" [dict size $flops]]
puts $report [format "%-28s %8d" "clock gates" $clock_gates]
puts $report [format "%-28s %8d" "macros" $macros]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set count [dict get $by_flavour $flavour]
  puts $report [format "%-28s %8d %6.1f%%" $label $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts $report ""
puts $report [format "%-28s %8s %8s %8s" module cells flops macros]
foreach module [lsort [array names module_cells]] {
  puts $report [format "%-28s %8d %8d %8d" $module $module_cells($module) $module_flops($module) $module_macros($module)]
}
puts $report ""
puts $report [format "threads %d, %.1f minutes" $threads $minutes]
close $report

# TIMING AT SS
# The estimate of the layout buffers wide nets as repair will, which the plain report does not.
set estimate_channel [open $out_dir/estimate.txt r]
set paths {}
foreach line [split [read $estimate_channel] \n] {
  if {[regexp {^Path from (\S+) to (\S+):.*slack (\S+)$} $line - from to slack]} {
    lappend paths [list $slack $from $to]
  }
}
close $estimate_channel
set timing [open $out_dir/timing.txt w]
puts $timing "synthesis margin $margin ps on every path to or from a register"
puts $timing "worst slack without buffering [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
puts $timing "latest paths of the layout estimate (ps):"
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  lassign $path slack from to
  puts $timing [format "  %8.1f  %s -> %s" $slack $from $to]
}
close $timing

if {$slvt_share > $slvt_limit} {
  error [format "SLVT is %.1f%% of the cells, over the limit of %.0f%%: raise the price of leakage (leak_price)" \
    [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
write_netlist -flat -paths $out_dir/$top.v
