source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# A spare flop is stitched onto the end of the first chain in the list, and its clock is taken off
# the tie.
set source [open $::env(CHECK_CHAINS)]
set lines [split [string trimright [read $source] \n] \n]
close $source
set first [lsearch -glob $lines {chain *}]
set second [lsearch -glob -start [expr {$first + 1}] $lines {chain *}]
set lines [linsert $lines $second spare_0_flop0]
set target [open $::env(FAULT_OUT)_chains.txt w]
puts $target [join $lines \n]
close $target
[[$block findInst spare_0_flop0] findITerm CLK] disconnect
puts "fault: spare_0_flop0 chained and its clock open"

write_def $::env(FAULT_OUT).def
