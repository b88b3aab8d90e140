# Each flow guard must stop on a bad input: a constraint that matches nothing, an unconstrained
# endpoint, a macro that is not legal and a floating supply pin.
set input_db $::env(PNR_DIR)/3_gpl.odb
set ::env(SDC) tests/cases/unconstrained_func.sdc
source flow/load.tcl
source flow/guards.tcl

set caught 0
proc expect_stop {label script} {
  global caught
  if {[catch {uplevel 1 $script} message]} {
    puts "caught $label: $message"
    incr caught
  } else {
    puts "MISSED $label"
  }
}

expect_stop "unmatched constraint" {read_constraints tests/cases/unmatched.sdc}

expect_stop "unconstrained endpoint" {require_constrained}

set macro [lindex [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""] 0]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM
expect_stop "macro orientation" {require_legal_macros $::env(PNR_DIR)/outline.rpt}

[$macro findITerm VSS] disconnect
expect_stop "floating supply" {require_connected_supplies}

if {$caught != 4} {
  error "guards caught $caught of 4 faults"
}
puts "guards: all 4 faults caught"
