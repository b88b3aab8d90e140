source $::env(TECH_DIR)/tech.tcl
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# A spare NAND's output is wired to a net of its own, as a careless ECO would leave it.
set net [odb::dbNet_create $block spare_fault]
[[$block findInst spare_0_nand0] findITerm Y] connect $net
puts "fault: spare_0_nand0/Y on spare_fault"

write_def $::env(FAULT_OUT).def
file copy -force $::env(CHECK_CHAINS) $::env(FAULT_OUT)_chains.txt
