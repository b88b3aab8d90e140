source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# The first group moves half a pitch east, off its grid point.
set shift [expr {round($spare_pitch / 2 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[string match spare_0_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
  }
}
puts "fault: spare_0 moved [expr {$spare_pitch / 2}] um east"

write_def $::env(FAULT_OUT).def
file copy -force $::env(CHECK_CHAINS) $::env(FAULT_OUT)_chains.txt
