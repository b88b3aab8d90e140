set input_db $::env(PNR_DIR)/4_place.odb
source flow/load_corners.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

proc lib_cell_of {inst} {
  lindex [get_lib_cells [[$inst getMaster] getName]] 0
}

# Nets of the tree that reach registers through buffers and an even number of inverters alone, never
# through a clock gate, each with the net that feeds its driver.
proc free_leaves {root} {
  set leaves {}
  set queue [list $root 0 NULL]
  while {[llength $queue]} {
    set queue [lassign $queue net parity parent]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [lib_cell_of $inst]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set flip [get_property $cell is_inverter]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet] [expr {$parity ^ $flip}] $net
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [[$inst getMaster] getName]]} {
        set registers 1
      }
    }
    if {$registers && !$parity && $parent ne "NULL"} {
      lappend leaves $net $parent
    }
  }
  return $leaves
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers. Their
# clock pins are taken off the clock for the build and hung on the register tree afterwards.
set clock_port [get_name [lindex [get_property [get_clocks *] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -buf_list $tech_clock_buffers -root_buf [lindex $tech_clock_buffers end] \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

# SCAN ENABLE TREE
# Sign-off holds scan_en's tree to the slew limits in both modes, where case analysis makes it a
# constant that repair_design passes by. Its rules are repaired with the case lifted, and the SDC
# read below sets it again.
in_modes {unset_case_analysis [get_ports scan_en]}
repair_design

# PORT BUDGETS
# The SDC is read again with the tree in place, so that port delays count from the mean arrival.
set ::clock_tree_built 1
read_modes [timer_parasitics placement]

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer fed from the input net of the nearest leaf driver, sized so that its clock
# arrives with that driver's registers at the slow corner.
set leaves [free_leaves $clock_net]
set sram_buffers {}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach {leaf parent} $leaves {
    set driver [[driver_of $leaf] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      lassign [list $distance $driver $parent $leaf] best model feed neighbour
    }
  }
  foreach load [$neighbour getITerms] {
    if {[[$load getMTerm] getSigType] eq "CLOCK"} {
      set register [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  set sram [$iterm getInst]
  set buffer [odb::dbInst_create $block [$model getMaster] "[$sram getName]_clock_buffer"]
  # The net is named without the hierarchy dot: a dotted name that extends the buffer's name
  # was read back from the parasitics as pins of the buffer, and its wire was dropped.
  set net [odb::dbNet_create $block "sram_clock_[string map {. _} [$sram getName]]"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $feed
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x) - [[$model getMaster] getWidth]}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer $iterm $register
}
detailed_placement
global_connect
estimate_parasitics -placement

foreach {buffer iterm register} $sram_buffers {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set best ""
  foreach cell $tech_clock_buffers {
    replace_cell [$buffer getName] $cell
    set gap [expr {[get_property $pin arrival_max] - [get_property $register arrival_max]}]
    if {$best eq "" || abs($gap) < abs($best)} {
      lassign [list $gap $cell] best chosen
    }
  }
  replace_cell [$buffer getName] $chosen
  puts [format "cts: %s clocked by %s, %.1f ps after its neighbours" [[$iterm getInst] getName] $chosen $best]
}
detailed_placement
read_modes [timer_parasitics placement]
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_corners "cts tree"

# TIMING
# Setup is repaired over both corners, which the slow one binds. Hold cells are freed for hold repair
# alone, and the hold buffers' own loads are checked before a last round.
repair_timing -setup -setup_margin $setup_margin(clock_tree)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
repair_design -case_ports
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# REPORTS
report_clock_skew
report_clock_latency
report_corners cts
foreach corner {ss ff} {
  puts [format "cts: %s mean clock arrival %.1f ps" $corner [mean_clock_arrival $clock_port $corner]]
}
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(PNR_DIR)/5_cts_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  >> $::env(PNR_DIR)/5_cts_paths.rpt
report_clock_skew > $::env(PNR_DIR)/5_cts_timing.rpt
report_clock_latency >> $::env(PNR_DIR)/5_cts_timing.rpt
report_design_area >> $::env(PNR_DIR)/5_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(PNR_DIR)/5_cts_timing.rpt

write_db $::env(PNR_DIR)/5_cts.odb
write_def $::env(PNR_DIR)/5_cts.def
