source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# The middle group is taken out whole, tie net included.
set groups [lsort -unique [lmap inst [$block getInsts] {
  expr {[regexp {^spare_(\d+)_} [$inst getName] -> group] ? $group : [continue]}
}]]
set group [lindex [lsort -integer $groups] [expr {[llength $groups] / 2}]]
foreach inst [$block getInsts] {
  if {[string match spare_${group}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy [$block findNet spare_${group}_low]
puts "fault: spare_$group deleted"

write_def $::env(FAULT_OUT).def
file copy -force $::env(CHECK_CHAINS) $::env(FAULT_OUT)_chains.txt
