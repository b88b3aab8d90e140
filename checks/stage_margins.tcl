package require json
source flow/margins.tcl
lassign $argv table report flow_stages
if {$flow_stages eq ""} {
  set flow_stages {synthesis placement clock_tree global_route detailed_route}
}
set stages [concat $flow_stages signoff]

# The functional ECO is routed and repaired to the detailed route's margin, and flow/margins.tcl
# gives it no margin of its own.
set setup_margin(eco) $setup_margin(detailed_route)
set groups {reg2reg in2reg reg2out in2out all}

proc fail {message} {
  puts "FAIL stage_margins: $message"
  exit 1
}

# STAGE FIGURES
# A stage, a path group and its worst setup slack in ps a line. The group "all" is the whole block.
# Any other group holds paths that none of the four took.
if {[catch {open $table} file]} {
  fail "no stage table $table"
}
set ungrouped {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[catch {llength $line} fields] || $fields != 3} {
    fail "unreadable line in $table: $line"
  }
  lassign $line stage group value
  if {$stage ni $stages || ![string is double -strict $value]} {
    fail "unreadable line in $table: $line"
  }
  if {$group ni $groups} {
    lappend ungrouped "$stage $group"
    continue
  }
  if {[info exists slack($stage,$group)]} {
    fail "two figures for $stage $group in $table"
  }
  set slack($stage,$group) $value
}
close $file

set missing {}
if {[llength $ungrouped]} {
  lappend missing "paths in no group: [join $ungrouped {, }]"
}
foreach stage $stages {
  set found {}
  foreach group $groups {
    if {![info exists slack($stage,$group)]} {
      lappend missing "no $group slack at $stage"
    } elseif {$group ne "all"} {
      lappend found $slack($stage,$group)
    }
  }
  if {[llength $found] == 4 && [info exists slack($stage,all)]
      && abs([tcl::mathfunc::min {*}$found] - $slack($stage,all)) > 0.05} {
    lappend missing [format "worst slack %.1f ps at %s is no group's worst" $slack($stage,all) $stage]
  }
}

# SIGN-OFF FIGURE
# Sign-off's report gives the whole block only, so its rows come from timing its slow-corner
# parasitics here, and the report must agree with them to 1 ps.
if {$report eq ""} {
  puts "sign-off: no report given, the table's sign-off rows are judged alone"
} elseif {[catch {open $report} file]} {
  lappend missing "no sign-off report $report"
} else {
  set figures [dict get [json::json2dict [read $file]] figures]
  close $file
  if {![dict exists $figures setup_slack_func_SS_ns]} {
    lappend missing "no setup_slack_func_SS_ns in $report"
  } else {
    set value [expr {1000.0 * [dict get $figures setup_slack_func_SS_ns]}]
    puts [format "sign-off setup_slack_func_SS_ns: %.1f ps" $value]
    if {[info exists slack(signoff,all)]} {
      puts [format "sign-off timed on its parasitics: %.1f ps, the figures that the verdict uses" \
        $slack(signoff,all)]
      if {abs($value - $slack(signoff,all)) > 1.0} {
        lappend missing [format "sign-off timed on its parasitics at %.1f ps against %.1f ps in its report" \
          $slack(signoff,all) $value]
      }
    }
  }
}

# SLACK TABLE
puts ""
puts [format "%-32s %6s%s" "WNS (ps)" "" [join [lmap group $groups {format %9s $group}] ""]]
foreach stage $stages {
  set row {}
  foreach group $groups {
    if {[info exists slack($stage,$group)]} {
      lappend row [format %9.1f $slack($stage,$group)]
    } else {
      lappend row [format %9s -]
    }
  }
  puts [format "%-32s %6s%s" $stage "" [join $row ""]]
}

# LOSSES
# A negative loss is a gain. An asterisk marks a loss over the margin that the stage carried.
puts ""
puts [format "%-32s %6s%s" "Lost (ps)" margin [join [lmap group $groups {format %9s $group}] ""]]
set worst ""
set over {}
foreach stage [lrange $stages 0 end-1] next [lrange $stages 1 end] {
  set row {}
  foreach group $groups {
    if {![info exists slack($stage,$group)] || ![info exists slack($next,$group)]} {
      lappend row [format %9s -]
      continue
    }
    set loss [expr {$slack($stage,$group) - $slack($next,$group)}]
    set excess [expr {$loss - $setup_margin($stage)}]
    set text [format "%s %s to %s lost %.1f ps of %d" $group $stage $next $loss $setup_margin($stage)]
    if {$excess > 0} {
      lappend over [list $excess [format "%s, %.1f ps over" $text $excess]]
    }
    lappend row [format %8.1f%s $loss [expr {$excess > 0 ? "*" : " "}]]
    if {$worst eq "" || $excess > [lindex $worst 0]} {
      set worst [list $excess $text]
    }
  }
  puts [format "%-32s %6d%s" "$stage -> $next" $setup_margin($stage) [join $row ""]]
}
puts ""

# Each loss over its margin is a miss of its own, the largest excess first, and so is each missing
# figure after them, all joined by "; ", so that a pending row excuses only the misses that it states.
if {$worst eq ""} {
  fail [join $missing "; "]
}
set figure [format "%s, %.1f ps %s" [lindex $worst 1] [expr {abs([lindex $worst 0])}] \
  [expr {[lindex $worst 0] > 0 ? "over" : "to spare"}]]
if {[llength $over]} {
  set losses [lmap loss [lsort -real -decreasing -index 0 $over] {lindex $loss 1}]
  fail [join [concat $losses $missing] "; "]
}
if {[llength $missing]} {
  fail [join [concat $missing [list "worst $figure"]] "; "]
}
puts "PASS stage_margins: worst $figure"
