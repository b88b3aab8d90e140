set input_db $::env(ECO_BASE_DB)
set eco_dir $::env(ECO_DIR)
set eco_name $::env(ECO_NAME)
set ::clock_tree_built 1
source flow/load_corners.tcl
source $::env(ECO_HOOKS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set dbu [$block getDbUnitsPerMicron]

# START CELLS
# Every cell of the base keeps its place. They stay locked from the new netlist to the end, so that
# only new and swapped cells move, also where a repair legalizes the buffers that it inserts (a hold
# buffer shifted a base cell by a site in run 25), and repairs may not size or remove them. Fillers
# are laid again once the changes are routed.
remove_fillers
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
}

# The status goes only to start cells that the base left PLACED, so its fixed cells stay fixed.
proc place_start_cells {start status} {
  set block [ord::get_db_block]
  dict for {name state} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $state 0] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}

# A delay cell goes in front of an input pin, at the given place, and the pin's cell may be held.
proc insert_delay {term cell name x y} {
  set block [ord::get_db_block]
  set link [$term getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set sink [$term getInst]
  set held [$sink isDoNotTouch]
  $sink setDoNotTouch 0
  $term disconnect
  [$delay findITerm A] connect $link
  [$delay findITerm Y] connect $net
  $term connect $net
  $sink setDoNotTouch $held
}

# GROUP SLACK BEFORE THE NEW NETLIST
# On the base's extracted wires, as the repair on extracted wires below times the new one
# (flow/eco_margins.tcl).
source flow/eco_margins.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_modes [timer_parasitics extracted]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set group_slack_before [eco_group_slacks]

# NEW NETLIST
place_start_cells $start LOCKED
take_netlist $::env(ECO_NETLIST)

# CLOCKS OF NEW FLOPS
# The ECO netlist hangs each new flop on the clock leaf of a register of its own clock gate. The
# update may move it to another leaf of the same clock, which it takes for the same signal, and one
# such leaf reached a new flop 40 ps before the rest of the block (run 18). Each new flop goes back
# to the leaf that the netlist gives it.
proc netlist_clock_nets {netlist names} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set nets {}
  foreach name $names {
    set verilog "\\[string map {\\ {}} $name] "
    set at [string first $verilog $text]
    if {$at < 0 || ![regexp -start $at {\.CLK\(([^)]+)\)} $text -> net]} {
      error "eco: no clock of $name in $netlist"
    }
    dict set nets $name [string trim $net]
  }
  return $nets
}

set new_registers {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend new_registers [$inst getName]
  }
}
set moved_clocks 0
dict for {name net_name} [netlist_clock_nets $::env(ECO_NETLIST) $new_registers] {
  set pin [[$block findInst $name] findITerm CLK]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no clock net $net_name for $name"
  }
  if {[$pin getNet] ne $net} {
    $pin disconnect
    $pin connect $net
    incr moved_clocks
  }
}
puts "eco: [llength $new_registers] new flops, $moved_clocks put back on the clock leaf of the netlist"

# SCAN
# New flops come as plain flops. Each is rebuilt as its scan twin under its own name and joins the
# chain of the nearest flop that has a successor, between the two, so the chain's hold buffers
# stay where they are.
proc read_chains {file} {
  set chains {}
  set order {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "chain"} {
      set chain [lindex $line 1]
      lappend order $chain [lrange $line 2 3]
      dict set chains $chain {}
    } else {
      dict lappend chains $chain $line
    }
  }
  close $channel
  list $order $chains
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A new flop joins a chain between two flops that mostly sit behind other clock gates, so each of
# its two scan links gets a delay cell. Without them the link out of a FIFO pair flop met hold at FF
# by 1.9 ps at sign-off, and repairing hold to the flow's margin before routing padded 2,000 ends
# of the base as well (run 18).
set scan_delay_cell [lindex $hold_cells 0]
set scan_delays 0

proc scan_delay {flop cell} {
  global scan_delays
  insert_delay [$flop findITerm SI] $cell eco_scan_delay_[incr scan_delays] {*}[$flop getLocation]
}

lassign [read_chains $::env(ECO_BASE_CHAINS)] chain_order chains
set new_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    set master [[$inst getMaster] getName]
    foreach {plain scan} $scan_flop_map {
      if {[string match ${plain}_* $master]} {
        lappend new_flops $inst [string map [list $plain $scan] $master]
      }
    }
  }
}

set stitched {}
foreach {inst scan_master} $new_flops {
  set name [$inst getName]
  set here [center $inst]
  set best ""
  dict for {chain flops} $chains {
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set neighbour [$block findInst [lindex $flops $index]]
      set there [center $neighbour]
      set length [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $chain $index]
      }
    }
  }
  lassign $best length chain index
  set flops [dict get $chains $chain]
  set before [$block findInst [lindex $flops $index]]
  set after [$block findInst [lindex $flops [expr {$index + 1}]]]

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  $inst rename ${name}_plain
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  set link [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$after findITerm SI] connect [[$flop findITerm QN] getNet]
  dict set chains $chain [linsert $flops [expr {$index + 1}] $name]
  scan_delay $flop $scan_delay_cell
  scan_delay $after $scan_delay_cell
  lappend stitched "$name chain $chain after [$before getName] at [format %.1f [expr {$length / double($dbu)}]] um"
}
puts "eco: [llength $stitched] new flops swapped to scan and stitched"
foreach line $stitched {
  puts "eco: $line"
}

set file [open $eco_dir/chains.txt w]
puts $file "# Chains from scan_in to scan_out in shift order, a flop a line. Every flop passes QN on,"
puts $file "# so a bit reaches scan_out inverted once per flop of its chain. Written by the functional ECO."
foreach {chain ports} $chain_order {
  set flops [dict get $chains $chain]
  puts $file "chain $chain [lindex $ports 0] [lindex $ports 1] [llength $flops]"
  foreach flop $flops {
    puts $file $flop
  }
}
close $file

# PLACEMENT OF THE NEW CELLS
detailed_placement
check_placement

# REPAIR
# Start cells keep their kind and place, so repairs size only new cells and buffer nets. Hold is
# repaired on extracted wires once routed, and only where it misses, as in the base's ECO stage.
proc touch_start_cells {start value} {
  set block [ord::get_db_block]
  dict for {name state} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $value
    }
  }
}

touch_start_cells $start 1
set held_reset_nets [eco_port_network rst_n $start]
set_dont_touch $held_reset_nets
puts "eco: [llength $held_reset_nets] nets of rst_n's buffer network held during the repairs"
read_modes [timer_parasitics global_routing]
estimate_parasitics -global_routing
report_corners "$eco_name taken"
repair_design
repair_timing -setup -setup_margin $setup_margin(global_route)
report_corners "$eco_name repaired"
detailed_placement
check_placement

# ROUTE
# A marker against the notch's obstruction stays, as in the base (one at each pin on the notch's
# edges). Any other marker stops the stage.
proc markers_off_notch {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs: (.*)$} $line -> sources] && ![string match *obstruction:* $sources]} {
      incr count
    }
  }
  close $file
  return $count
}

proc route_changes {eco_dir eco_name round} {
  global platform_dir
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/${eco_name}_drc_$round.rpt -verbose 1
  set left [markers_off_notch $eco_dir/${eco_name}_drc_$round.rpt]
  if {$left} {
    error "eco: $left router markers away from the notch after routing round $round"
  }
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  read_modes [timer_parasitics extracted]
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  report_corners "$eco_name routed $round"
}

proc cell_count {} {
  llength [[ord::get_db_block] getInsts]
}

route_changes $eco_dir $eco_name 1

# REPAIR ON EXTRACTED WIRES
set before [cell_count]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin(detailed_route)
set sized [eco_size_new_paths $group_slack_before $setup_margin(detailed_route) $start]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0 {*}$hold_missed_only
set_dont_use $hold_cells

# The base's ends were padded to the hold margin before routing and keep their wires. The ECO's new
# paths were not, so each register or SRAM input that a new cell drives gets a delay cell where its
# hold slack at FF is under the margin.
proc new_path_ends {start} {
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [$inst getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        set pin [[$load getMTerm] getName]
        if {[$load isInputSignal] && [string match -nocase *clk* $pin] == 0
            && ([$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]])} {
          lappend ends $load
        }
      }
    }
  }
  return $ends
}

set padded 0
foreach term [new_path_ends $start] {
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  set slack [get_property [get_pins $name] slack_min]
  if {$slack < $hold_margin} {
    lassign [$term getAvgXY] found x y
    insert_delay $term $scan_delay_cell eco_hold_delay_[incr padded] $x $y
    puts [format "eco: delay cell before %s, hold slack %.1f ps at FF" [[$term getInst] getName] $slack]
  }
}
if {[cell_count] != $before || $sized} {
  detailed_placement
  check_placement
  route_changes $eco_dir $eco_name 2
} else {
  global_route -end_incremental
}
place_start_cells $start PLACED
touch_start_cells $start 0
unset_dont_touch $held_reset_nets

filler_placement $fill_cells
global_connect
check_placement
write_db $eco_dir/$eco_name.odb
write_def $eco_dir/$eco_name.def
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $eco_dir/${eco_name}_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  >> $eco_dir/${eco_name}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/${eco_name}_timing.rpt

# FROZEN FIGURES
set added 0
set moved 0
set resized 0
set removed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* $name]} {
    continue
  }
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] status master location
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
}
dict for {name state} $start {
  if {![string match FILLER* $name] && [$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "eco: $added cells added, [llength $removed] removed, $resized resized, $moved moved (fillers aside)"
set file [open $eco_dir/${eco_name}_removed.txt w]
puts $file [join $removed \n]
close $file
