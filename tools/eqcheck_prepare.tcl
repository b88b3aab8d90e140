set separator [lsearch -exact $argv --]
if {[llength $argv] < 8 || $separator < 7} {
  puts stderr "usage: tclsh tools/eqcheck_prepare.tcl TEMPLATE JOB NETLIST_IN NETLIST_OUT TOP THREADS GOLDEN_X LISTS.. -- \[KEY=VALUE..\] \[-remove PORT..\]"
  exit 2
}
lassign $argv template job netlist_in netlist_out top threads golden_x
set lists [lrange $argv 7 [expr {$separator - 1}]]
set extra {}
set removed {}
set taking extra
foreach word [lrange $argv [expr {$separator + 1}] end] {
  if {$word eq "-remove"} { set taking removed; continue }
  lappend $taking $word
}

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# JOB FILE
set libraries {}
foreach list $lists {
  foreach line [split [slurp $list] \n] {
    if {[string trim $line] ne ""} { lappend libraries "'[string trim $line]'" }
  }
}
set text [string map [list @TOP@ $top @THREADS@ $threads @GOLDEN_X@ $golden_x \
                        @LIBERTY@ [join $libraries ", "]] [slurp $template]]
foreach pair $extra {
  set at [string first = $pair]
  append text "[string range $pair 0 [expr {$at - 1}]]: [string range $pair [expr {$at + 1}] end]\n"
}
set channel [open $job w]
puts -nonewline $channel $text
close $channel

# NETLIST
# A removed output leaves the port list and becomes an inner wire, so its drivers stay connected.
set netlist [slurp $netlist_in]
if {![regexp -indices "module\\s+$top\\s*\\(" $netlist header]} {
  puts stderr "eqcheck_prepare: module $top not found in $netlist_in"
  exit 1
}
set open [lindex $header 1]
set close [string first ";" $netlist $open]
set port_text [string range $netlist [expr {$open + 1}] [expr {$close - 1}]]
set ports [lmap port [split [string trimright [string trim $port_text] )] ,] { string trim $port }]
foreach port $removed {
  set declared [regsub -line "^(\\s*)output(\\s\[^;\]*\\m$port\\s*;)" $netlist {\1wire\2} netlist]
  if {$port ni $ports || !$declared} {
    puts stderr "eqcheck_prepare: output $port not found in $netlist_in"
    exit 1
  }
  set ports [lsearch -all -inline -not -exact $ports $port]
}
set netlist [string replace $netlist [expr {$open + 1}] [expr {$close - 1}] "[join $ports {, }])"]
set channel [open $netlist_out w]
puts -nonewline $channel $netlist
close $channel
