# The scan input of one flop in the middle of chain 5 moves to the net that feeds the flop before it,
# which then drops out of the chain.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set file [open $::env(CHECK_CHAINS)]
set flops {}
set chain -1
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    continue
  }
  if {$chain == 5 && $line ne "" && ![string match #* $line]} {
    lappend flops $line
  }
}
close $file

set before [$block findInst [lindex $flops 399]]
set victim [$block findInst [lindex $flops 400]]
set bypass [[$before findITerm SI] getNet]
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect $bypass
puts "scan chain break: [$victim getName] now takes SI from [$bypass getName]"

write_verilog $::env(CHECK_NETLIST)
