package require json
source flow/margins.tcl
lassign $argv table report
set stages {placement clock_tree global_route detailed_route signoff}

proc fail {message} {
  puts "FAIL stage_margins: $message"
  exit 1
}

# STAGE FIGURES
# A stage and its worst setup slack in ps a line; sign-off's slack may come from its report instead.
if {[catch {open $table} file]} {
  fail "no stage table $table"
}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign $line stage value
  if {[llength $line] != 2 || $stage ni $stages || ![string is double -strict $value]} {
    fail "unreadable line in $table: $line"
  }
  set slack($stage) $value
}
close $file

# SIGN-OFF FIGURE
# The stages time the functional mode at the slow corner, which is its worst corner for setup. The
# worst of all modes stands in where the report has no figure of the functional mode.
set missing {}
if {$report ne ""} {
  if {[catch {open $report} file]} {
    lappend missing "no sign-off report $report"
  } else {
    set figures [dict get [json::json2dict [read $file]] figures]
    close $file
    set names [lsort [dict keys $figures setup_slack_func_*_ns]]
    if {![llength $names] && [dict exists $figures setup_slack_ns]} {
      set names setup_slack_ns
    }
    foreach name $names {
      set value [expr {1000.0 * [dict get $figures $name]}]
      if {![info exists slack(signoff)] || $value < $slack(signoff)} {
        set slack(signoff) $value
      }
      puts [format "sign-off %s: %.1f ps" $name $value]
    }
  }
}

# LOSSES
set worst ""
foreach stage [lrange $stages 0 end-1] next [lrange $stages 1 end] {
  if {![info exists slack($stage)] || ![info exists slack($next)]} {
    lappend missing "no loss from $stage to $next"
    continue
  }
  set loss [expr {$slack($stage) - $slack($next)}]
  set excess [expr {$loss - $setup_margin($stage)}]
  puts [format "%-14s -> %-14s %8.1f -> %8.1f ps, lost %6.1f of a %2d ps margin%s" $stage $next \
    $slack($stage) $slack($next) $loss $setup_margin($stage) [expr {$excess > 0 ? ", over" : ""}]]
  if {$worst eq "" || $excess > [lindex $worst 0]} {
    set worst [list $excess [format "%s to %s lost %.1f ps of %d" $stage $next $loss $setup_margin($stage)]]
  }
}

set figure [join [concat [lrange $worst 1 1] $missing] "; "]
if {$worst eq "" || [lindex $worst 0] > 0 || [llength $missing]} {
  fail $figure
}
puts "PASS stage_margins: worst $figure"
