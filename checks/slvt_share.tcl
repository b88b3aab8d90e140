lassign $argv netlist limit
set name [file tail $netlist]
if {![file readable $netlist]} {
  puts "FAIL slvt_share: $netlist does not exist"
  exit 1
}

# COUNT BY THRESHOLD FLAVOUR
# Taps, fillers and decaps hold no logic and are left out.
set count [dict create R 0 L 0 SL 0]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s*(\S+_ASAP7_75t_\S*)\s} $line -> master]} {
    continue
  }
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> cell flavour]} {
    puts "FAIL slvt_share: $name: no threshold flavour in $master"
    exit 1
  }
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    dict incr count $flavour
  }
}
close $file

# JUDGE
set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} {
  puts "FAIL slvt_share: $name has no standard cell"
  exit 1
}
set share [expr {100.0 * [dict get $count SL] / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share: %d SLVT of %d cells, %.1f %% (limit %s %%), LVT %d, RVT %d" \
  $verdict [dict get $count SL] $cells $share $limit [dict get $count L] [dict get $count R]]
exit [expr {$verdict ne "PASS"}]
