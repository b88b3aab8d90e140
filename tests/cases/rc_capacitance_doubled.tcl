# Deliberate test table: the fitted wire values with every capacitance doubled.
set file [open $::env(TECH_DIR)/rc.tcl]
set table [read $file]
close $file
foreach line [split $table \n] {
  if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
    set line $head[expr {2 * $value}]$tail
  }
  eval $line
}
