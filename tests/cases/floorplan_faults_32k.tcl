source flow/settings.tcl
read_db $::env(PNR_DIR)/4_place.odb
set block [ord::get_db_block]
set faults $::env(PNR_DIR)/faults
file mkdir $faults
file copy -force $::env(PNR_DIR)/outline.rpt $faults/outline.rpt

set report [open $::env(PNR_DIR)/outline.rpt]
array set outline [read $report]
close $report
set dbu [$block getDbUnitsPerMicron]

proc turn {inst orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setPlacementStatus FIRM
}

# CELLS
# A flop outside the spares goes into the notch.
set flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]}
}]
[lindex $flops 0] setLocation [expr {round(($outline(notch_x) + $outline(die_width)) / 2 * $dbu)}] \
  [expr {round(($outline(notch_y) + $outline(die_height)) / 2 * $dbu)}]

# MACROS
# Way 0 of bank 2 stands unmirrored, an allowed orientation in the wrong place, and the east FIFO
# SRAM is turned half round, which no setting allows.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $data_master && [string match ${data_pattern}2*way0 [$inst getName]]} {
    turn $inst R0
  }
  if {[[$inst getMaster] getName] eq $fifo_master && [string match *1* [$inst getName]]} {
    turn $inst R180
  }
}

# CHAINS
# A spare flop is listed at the end of the first chain, though it has no clock to shift with.
set spare [lsearch -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*_flop0]
set source [open $::env(PNR_DIR)/chains.txt]
set lines [split [string trimright [read $source] \n] \n]
close $source
set next [lsearch -glob -start [expr {[lsearch -glob $lines {chain *}] + 1}] $lines {chain *}]
set target [open $faults/chains.txt w]
puts $target [join [linsert $lines [expr {$next < 0 ? [llength $lines] : $next}] $spare] \n]
close $target

write_def $faults/4_place.def
set expected [open $faults/expected.txt w]
puts $expected "notch_cells macro_orientation macro_columns scan_cover"
close $expected
