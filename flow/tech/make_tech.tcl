if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: tclsh flow/tech/make_tech.tcl OUT_DIR ?CHANGES.tcl?"
  exit 2
}
lassign $argv out_dir changes
if {![info exists env(FLOW_HOME)]} {
  puts stderr "FLOW_HOME is not set"
  exit 2
}
set platform [file join $env(FLOW_HOME) platforms asap7]
source [file join [file dirname [info script]] cells.tcl]
source [file join [file dirname [info script]] rc_fit.tcl]

# Changes of a derivative or of a fault test, read over the lists
if {$changes ne ""} { source $changes }

# Everything is written to a scratch folder, which replaces OUT_DIR only when all checks pass
set final_dir $out_dir
set out_dir $final_dir.partial
file delete -force $out_dir
file mkdir $out_dir

set failures 0
proc fail {text} {
  puts stderr "tech: $text"
  incr ::failures
}

proc kit_file {args} {
  set path [file join $::platform {*}$args]
  if {![file isfile $path]} { fail "missing kit file $path" }
  return $path
}

proc read_text {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} { zlib push gunzip $channel }
  set text [read $channel]
  close $channel
  return $text
}

proc write_lines {name lines} {
  set channel [open [file join $::out_dir $name] w]
  foreach line $lines { puts $channel $line }
  close $channel
}

proc flavour_suffix {flavour} {
  return [dict get {LVT L RVT R SLVT SL} $flavour]
}

# LIBERTY LISTS
set liberty_cells [dict create]
foreach flavour $flavours {
  foreach corner $corners {
    set files {}
    dict for {group tag} $liberty_groups {
      set name "asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${tag}.lib"
      if {$group ne "SEQ"} { append name .gz }
      set path [kit_file lib NLDM $name]
      lappend files $path
      if {![file isfile $path]} continue
      foreach {- cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read_text $path]] {
        dict lappend liberty_cells $cell $corner
      }
    }
    write_lines "lib_[string tolower $flavour]_[string tolower $corner].list" $files
    set lib_files($flavour,$corner) $files
  }
}

set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs [kit_file lib NLDM $macro.lib]
  lappend macro_lefs [kit_file lef $macro.lef]
}
write_lines lib_macros.list $macro_libs

# LEF LIST
set tech_lef [kit_file lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs [kit_file lef asap7sc7p5t_28_[flavour_suffix $flavour]_1x_220121a.lef]
}
write_lines lef.list [concat [list $tech_lef] $cell_lefs $macro_lefs]

# Every cell LEF of the kit, so that don't-use patterns are checked against all flavours
set lef_cells {}
foreach path [glob -nocomplain [file join $platform lef asap7sc7p5t_*.lef]] {
  foreach {- cell} [regexp -all -inline -line {^MACRO\s+(\w+)} [read_text $path]] { lappend lef_cells $cell }
}
set used_lef_cells {}
foreach path $cell_lefs {
  if {![file isfile $path]} continue
  foreach {- cell} [regexp -all -inline -line {^MACRO\s+(\w+)} [read_text $path]] { lappend used_lef_cells $cell }
}

# CELL CHECKS
proc check_cell {cell timed} {
  if {$cell ni $::used_lef_cells} { fail "$cell has no LEF in the flavours used" }
  if {!$timed} return
  if {![dict exists $::liberty_cells $cell]} {
    fail "$cell is in no Liberty list"
  } elseif {[llength [lsort -unique [dict get $::liberty_cells $cell]]] != [llength $::corners]} {
    fail "$cell lacks a corner"
  }
}

foreach cell [concat $clock_buffers $clock_inverters [list $clock_gate] $hold_cells \
                [lindex $tie_high 0] [lindex $tie_low 0] [list $port_driver]] {
  check_cell $cell 1
}
foreach cell [concat [list $tap_cell] $fill_cells] { check_cell $cell 0 }

set all_cells [lsort -unique [concat $lef_cells [dict keys $liberty_cells]]]
set dont_use_lines {}
set dont_use_cells {}
set barred_by [dict create]
foreach {pattern reason} $dont_use {
  set matches [lsearch -all -inline -glob $all_cells $pattern]
  if {![llength $matches]} { fail "don't-use pattern $pattern matches no cell of the kit" }
  foreach cell [concat $clock_buffers $clock_inverters [list $clock_gate] [lindex $tie_high 0] [lindex $tie_low 0]] {
    if {[string match $pattern $cell]} { fail "$cell is listed for use but $pattern bars it" }
  }
  lappend dont_use_lines [format "%-18s %s" $pattern $reason]
  foreach cell [concat $used_lef_cells [dict keys $liberty_cells]] {
    if {[string match $pattern $cell]} {
      lappend dont_use_cells $cell
      dict lappend barred_by $cell $pattern
    }
  }
}
set dont_use_cells [lsort -unique $dont_use_cells]
write_lines dont_use.txt $dont_use_lines

# Every barred cell of the lists read, with the pattern that bars it
set barred_lines {}
foreach cell $dont_use_cells {
  lappend barred_lines [format "%-28s %s" $cell [join [lsort -unique [dict get $barred_by $cell]]]]
}
write_lines dont_use_cells.txt $barred_lines

# CELL LISTS
write_lines clock_cells.txt [concat $clock_buffers $clock_inverters [list $clock_gate]]
write_lines hold_cells.txt $hold_cells
write_lines tie_cells.txt [list $tie_high $tie_low]
write_lines tap_cell.txt [list $tap_cell]
write_lines fill_cells.txt [concat $fill_cells]

# ROUTING LAYERS
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers  {M8 M9}
set layer ""
foreach line [split [read_text $tech_lef] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line - layer]} continue
  if {[regexp {^END\s+(\S+)} $line - name] && $name eq $layer} { set layer ""; continue }
  if {$layer eq ""} continue
  if {[regexp {^\s*DIRECTION\s+(\w+)} $line - value]} { set direction($layer) [string tolower $value] }
  if {[regexp {^\s*PITCH\s+([\d.]+)\s+([\d.]+)?} $line - along across]} { set pitches($layer) [list $along $across] }
  if {![info exists width($layer)] && [regexp {^\s*WIDTH\s+([\d.]+)\s*;} $line - value]} { set width($layer) $value }
}
# A pitch given as x and y takes the one across the wires: y for a horizontal layer
foreach layer [concat $signal_layers $power_layers] {
  if {![info exists pitches($layer)] || ![info exists width($layer)] || ![info exists direction($layer)]} {
    fail "$layer lacks a pitch, width or direction in the technology LEF"
    continue
  }
  lassign $pitches($layer) along across
  set pitch($layer) [expr {$across ne "" && $direction($layer) eq "horizontal" ? $across : $along}]
}

# EXTRACTION RULES
# Metal n of the rules is routing level n (M1 to M9). A table row holds the spacing, then the
# coupling to the neighbour and the capacitance to ground on one side of the wire, and the
# resistance (pF/um and kohm/um). Extraction of three parallel wires gave the middle one twice
# the capacitance of a row, one side each.
set tables [dict create]
set context ""
set rules_lines [split [read_text [kit_file rcx_patterns.rules]] \n]
for {set index 0} {$index < [llength $rules_lines]} {incr index} {
  set line [string trim [lindex $rules_lines $index]]
  if {[regexp {^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*(.*)$} $line - level kind rest]} {
    set context [string trim "$kind $rest"]
  } elseif {[regexp {^DIST count (\d+) width ([\d.]+)} $line - count -]} {
    set rows {}
    for {set row 1} {$row <= $count} {incr row} { lappend rows [lindex $rules_lines [expr {$index + $row}]] }
    dict set tables M$level $context $rows
    incr index $count
  }
}

proc table_value {rows column spacing} {
  set below {}
  set above {}
  foreach row $rows {
    set distance [lindex $row 0]
    if {$distance <= $spacing + 1e-9} { set below $row }
    if {$distance >= $spacing - 1e-9 && $above eq {}} { set above $row }
  }
  if {$below eq {} || $above eq {}} { error "spacing $spacing is outside the table" }
  set x0 [lindex $below 0]
  set x1 [lindex $above 0]
  set y0 [lindex $below $column]
  set y1 [lindex $above $column]
  if {$x1 == $x0} { return $y0 }
  return [expr {$y0 + ($y1 - $y0) * ($spacing - $x0) / ($x1 - $x0)}]
}

# A lone wire has no neighbour and nothing above it, so it sees the ground of the layer below at the
# widest spacing of the tables. A crowded wire lies between the layers below and above it, with a
# neighbour at minimum spacing on either side. Each routing layer takes its fitted share of the way
# from one to the other, and a layer without one stays crowded.
proc context_rows {layer context} {
  if {![dict exists $::tables $layer $context]} { return {} }
  return [dict get $::tables $layer $context]
}

proc crowding {layer share} {
  expr {$::layer_lone($layer) + $share * ($::layer_crowded($layer) - $::layer_lone($layer))}
}

set rc_rows [list "layer,use,direction,width_um,pitch_um,spacing_um,context,resistance_kohm_per_um,ground_ff_per_um,coupling_ff_per_um,lone_ff_per_um,crowded_ff_per_um,occupancy,capacitance_ff_per_um"]
set layer_names [concat $signal_layers $power_layers]
foreach layer $layer_names {
  if {![info exists pitch($layer)]} continue
  set level [string range $layer 1 end]
  set spacing [expr {$pitch($layer) - $width($layer)}]
  set below [expr {$level - 1}]
  set above [expr {$level + 1}]
  set context "OVER $below UNDER $above"
  if {$level == 1} { set context "UNDER $above" }
  if {![dict exists $tables $layer $context]} { set context "OVER $below" }
  set lone_rows [context_rows $layer "OVER $below"]
  if {![dict exists $tables $layer $context] || ![llength $lone_rows] || ![dict exists $tables $layer "RESOVER 0"]} {
    fail "no extraction table for $layer"
    continue
  }
  set rows [dict get $tables $layer $context]
  set coupling [expr {1000.0 * [table_value $rows 1 $spacing]}]
  set ground   [expr {2000.0 * [table_value $rows 2 $spacing]}]
  set crowded  [expr {$ground + 2.0 * $coupling}]
  set lone     [expr {2000.0 * [lindex [lindex $lone_rows end] 2]}]
  set share 1.0
  if {[dict exists $occupancy $layer]} { set share [dict get $occupancy $layer] }
  if {$share < 0.0 || $share > 1.0} { fail "occupancy $share of $layer is outside 0 to 1" }
  set resistance [lindex [lindex [dict get $tables $layer "RESOVER 0"] 0] 3]
  set layer_r($layer) $resistance
  set layer_lone($layer) $lone
  set layer_crowded($layer) $crowded
  set layer_c($layer) [crowding $layer $share]
  set use [expr {$layer in $power_layers ? "power" : "signal"}]
  lappend rc_rows [format "%s,%s,%s,%.3f,%.3f,%.3f,%s,%.6g,%.6g,%.6g,%.6g,%.6g,%.3f,%.6g" $layer $use \
    $direction($layer) $width($layer) $pitch($layer) $spacing $context \
    $resistance $ground $coupling $lone $crowded $share $layer_c($layer)]
}

# The rules have no cuts, so via resistance comes from the platform's own RC settings
set via_r {}
foreach {- via value} [regexp -all -inline -line {set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+(\S+)} \
                          [read_text [kit_file setRC.tcl]]] {
  dict set via_r $via $value
  lappend rc_rows [format "%s,via,,,,,,%.6g,,,,,," $via $value]
}
if {[dict size $via_r] != 8} { fail "expected vias V1 to V8 in the platform RC settings" }
write_lines rc_table.csv $rc_rows

set rc_lines {}
foreach layer $layer_names {
  if {![info exists layer_r($layer)]} continue
  lappend rc_lines [format "set_layer_rc -layer %s -resistance %.6g -capacitance %.6g" $layer $layer_r($layer) $layer_c($layer)]
}
lappend rc_lines ""
dict for {via value} $via_r {
  lappend rc_lines [format "set_layer_rc -via %s -resistance %.6g" $via $value]
}
lappend rc_lines ""

# Placement estimates have neither layers nor cuts. Their wire takes the routed mix of layers, and its
# resistance also holds the cuts that the routed wire passes per um.
proc wire_rc {kind shares cuts capacitances} {
  set resistance 0.0
  set capacitance 0.0
  set total 0.0
  dict for {layer share} $shares {
    if {![dict exists $capacitances $layer]} {
      fail "$kind wire share names $layer, which has no RC"
      continue
    }
    set resistance [expr {$resistance + $share * $::layer_r($layer)}]
    set capacitance [expr {$capacitance + $share * [dict get $capacitances $layer]}]
    set total [expr {$total + $share}]
  }
  dict for {via count} $cuts {
    if {![dict exists $::via_r $via]} {
      fail "$kind cuts name $via, which has no resistance"
      continue
    }
    set resistance [expr {$resistance + $count * [dict get $::via_r $via]}]
  }
  if {abs($total - 1.0) > 0.01} { fail "$kind wire shares add up to $total" }
  return [format "set_wire_rc -%s -resistance %.6g -capacitance %.6g" $kind $resistance $capacitance]
}

# Clock wires take one occupancy on every layer.
set signal_c {}
set clock_c {}
foreach layer [array names layer_c] {
  dict set signal_c $layer $layer_c($layer)
  dict set clock_c $layer [crowding $layer $clock_occupancy]
}
if {$failures == 0} {
  lappend rc_lines [wire_rc signal $signal_share $signal_cuts $signal_c]
  lappend rc_lines [wire_rc clock $clock_share $clock_cuts $clock_c]
}
write_lines rc.tcl $rc_lines

# SETTINGS FOR STAGE SCRIPTS
set settings {}
foreach flavour $flavours {
  foreach corner $corners {
    lappend settings [list set tech_lib_files($flavour,$corner) $lib_files($flavour,$corner)]
  }
}
lappend settings [list set tech_macro_lib_files $macro_libs]
lappend settings [list set tech_lef $tech_lef]
lappend settings [list set tech_cell_lefs $cell_lefs]
lappend settings [list set tech_macro_lefs $macro_lefs]
# Tools take the barred cells by name, since not all of them read bracket patterns
lappend settings [list set tech_dont_use $dont_use_cells]
lappend settings [list set tech_clock_buffers $clock_buffers]
lappend settings [list set tech_clock_inverters $clock_inverters]
lappend settings [list set tech_clock_gate $clock_gate]
lappend settings [list set tech_hold_cells $hold_cells]
lappend settings [list set tech_tie_high $tie_high]
lappend settings [list set tech_tie_low $tie_low]
lappend settings [list set tech_tap_cell $tap_cell]
lappend settings [list set tech_fill_cells [concat $fill_cells]]
lappend settings [list set tech_signal_layers $signal_layers]
lappend settings [list set tech_power_layers $power_layers]
write_lines tech.tcl $settings

if {$failures} {
  file delete -force $out_dir
  puts stderr "tech: $failures problems, $final_dir is left as it was"
  exit 1
}
file delete -force $final_dir
file rename $out_dir $final_dir
puts "tech: [llength $dont_use_cells] cells barred by [expr {[llength $dont_use] / 2}] don't-use patterns"
puts "tech: wrote [llength [glob -directory $final_dir *]] files to $final_dir"
