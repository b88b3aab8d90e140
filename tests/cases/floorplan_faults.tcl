source flow/settings.tcl
read_db $::env(PNR_DIR)/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults $::env(PNR_DIR)/faults
file mkdir $faults
file copy -force $::env(PNR_DIR)/outline.rpt $faults/outline.rpt

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

set report [open $::env(PNR_DIR)/outline.rpt]
array set outline [read $report]
close $report
set notch_middle_x [expr {($outline(notch_x) + $outline(die_width)) / 2}]
set notch_middle_y [expr {($outline(notch_y) + $outline(die_height)) / 2}]

# CELLS
# One flop goes into the notch and one next to a data bank, inside its halo.
set flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
[lindex $flops 0] setLocation [um $notch_middle_x] [um $notch_middle_y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $data_master} {
    set box [$inst getBBox]
    [lindex $flops 1] setLocation [expr {[$box xMin] - [um 1.0]}] [expr {[$box yMin] + [um 10.0]}]
    break
  }
}

# MACROS
# A tag bank is flipped about the x axis, so its pins still face west but its orientation is MX.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tag_master} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    break
  }
}

# ROWS AND WIRES
set row [lindex [$block getRows] 0]
odb::dbRow_create $block notch_row [$row getSite] [um [expr {$outline(notch_x) + 2}]] [um [expr {$outline(notch_y) + 2}]] \
  R0 HORIZONTAL 100 [[$row getSite] getWidth]
set net [[lindex $flops 2] findITerm QN]
set net [$net getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint [um [expr {$outline(notch_x) - 5}]] [um [expr {$outline(notch_y) - 5}]]
$encoder addPoint [um [expr {$outline(notch_x) - 5}]] [um $notch_middle_y]
$encoder addPoint [um $notch_middle_x] [um $notch_middle_y]
$encoder end

# PINS
# A texel pin of tap 1 goes west of tap 0, and a request pin onto the south edge.
set size [list 0.024 $pin_length]
place_pin -pin_name {tex_data[40]} -layer $pin_layer_vertical -location [list 1.004 [expr {$pin_length / 2}]] -pin_size $size
place_pin -pin_name {req_data[7]} -layer $pin_layer_vertical -location [list 50.004 [expr {$pin_length / 2}]] -pin_size $size

# CHAINS
# The first flop of chain 3 moves to the end of chain 5 in the list only.
set source [open $::env(PNR_DIR)/chains.txt]
set lines [split [string trimright [read $source] \n] \n]
close $source
set moved ""
set output {}
set chain ""
foreach line $lines {
  if {[string match {chain *} $line]} {
    if {$chain == 5} {
      lappend output $moved
    }
    set chain [lindex $line 1]
    lappend output $line
  } elseif {$chain == 3 && $moved eq "" && ![string match #* $line]} {
    set moved $line
  } else {
    lappend output $line
  }
}
set target [open $faults/chains.txt w]
puts $target [join $output \n]
close $target

write_def $faults/4_place.def
set expected [open $faults/expected.txt w]
puts $expected "notch_cells macro_halos macro_orientation notch_rows notch_wires pins_tap_order pins_requests scan_chains scan_links"
close $expected
