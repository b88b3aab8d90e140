# Synthesis's worst setup slack by path group, from its layout estimate (estimate.txt of the
# synthesis folder), as stage_slack lines for the stage-margin check.
lassign $argv estimate top
source flow/margins.tcl
set margin $setup_margin(synthesis)

proc fail {message} {
  puts stderr "synth_stage_slack: $message"
  exit 1
}

# The estimate's slack holds the synthesis margin, which tools/synth.tcl puts on every path from a
# register and from an input to a register; it is taken off again, so that the slack is against the
# SDC alone, as at the later stages. A register pin has a hierarchical name, a port none. The top's
# paths are whole paths of the flat block. A kept module is estimated on its own with budgets at
# its ports, so only its register-to-register paths are whole and counted, as reg2reg.
if {[catch {open $estimate} channel]} {
  fail "no estimate $estimate"
}
set module ""
set count 0
foreach line [split [read $channel] \n] {
  if {[regexp {^Module (\S+): } $line - module]} {
    continue
  }
  if {![string match "Path from *" $line]} {
    continue
  }
  if {![regexp {^Path from (\S+) to (\S+): starts at \S+, arrives at \S+, is needed at \S+, slack (\S+)$} \
          $line - from to slack] || ![string is double -strict $slack] || $module eq ""} {
    fail "unparsed line in $estimate: $line"
  }
  set start [expr {[string first / $from] >= 0 ? "reg" : "in"}]
  set end [expr {[string first / $to] >= 0 ? "reg" : "out"}]
  if {$module ne $top && !($start eq "reg" && $end eq "reg")} {
    continue
  }
  set group ${start}2$end
  if {$group ne "in2out"} {
    set slack [expr {$slack + $margin}]
  }
  if {![info exists worst($group)] || $slack < $worst($group)} {
    set worst($group) $slack
  }
  incr count
}
close $channel
if {!$count} {
  fail "no path of module $top in $estimate"
}
foreach group [lsort [array names worst]] {
  puts [format "stage_slack: synthesis %s %.1f" $group $worst($group)]
}
puts [format "stage_slack: synthesis all %.1f" [tcl::mathfunc::min {*}[lmap group [array names worst] {set worst($group)}]]]
