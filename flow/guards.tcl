# FLOW GUARDS
# Each guard stops the stage with an error that names what it found, so that a constraint
# that matches nothing, an unconstrained endpoint, an illegal macro or a floating supply pin
# never passes into a saved database.

proc read_constraints {sdc {mode ""}} {
  set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
  sta::redirect_string_begin
  set failed [catch {read_sdc {*}$options $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "guard: $sdc does not read: $message"
  }
  if {[regexp -line {^.*(not found|matches nothing|no objects).*$} $log line]} {
    error "guard: $sdc names something that does not exist: $line"
  }
}

proc require_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose
  set log [sta::redirect_string_end]

  # Spare flops wait for a metal-only ECO with their clocks tied low, so a warning that lists
  # spare_* pins and nothing else is passed.
  set kept {}
  set spare_pins 0
  foreach warning [regexp -all -inline {\S[^\n]*(?:\n[ \t]+\S[^\n]*)*} $log] {
    set pins [lrange [split $warning \n] 1 end]
    set spares [lsearch -all -inline -regexp $pins {^\s*spare_\S+$}]
    if {[llength $pins] && [llength $spares] == [llength $pins]} {
      incr spare_pins [llength $spares]
    } else {
      lappend kept $warning
    }
  }
  if {[llength $kept]} {
    puts $log
    error "guard: check_setup found unconstrained or unclocked logic"
  }
  if {$spare_pins} {
    puts "guard: every endpoint constrained, $spare_pins spare flop pins unclocked"
  } else {
    puts "guard: every endpoint constrained"
  }
}

proc require_legal_macros {outline_report} {
  set channel [open $outline_report]
  array set outline [read $channel]
  close $channel
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set notch_x [expr {round($outline(notch_x) * $units)}]
  set notch_y [expr {round($outline(notch_y) * $units)}]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "guard: macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "guard: macro $name lies outside the core"
    }
    if {$x1 > $notch_x && $y1 > $notch_y} {
      error "guard: macro $name reaches into the notch"
    }
    if {$grid > 0 && ($x0 % $grid != 0 || $y0 % $grid != 0)} {
      error "guard: macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $::macro_orientations} {
      error "guard: macro $name is in [$inst getOrient], not one of $::macro_orientations"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "guard: macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  puts "guard: [llength $boxes] macros legal"
}

proc require_connected_supplies {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$floating < 10} {
          puts "guard: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
        incr floating
      }
    }
  }
  if {$floating > 0} {
    error "guard: $floating supply pins unconnected"
  }
  puts "guard: every supply pin connected"
}
