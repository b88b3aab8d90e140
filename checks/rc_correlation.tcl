source checks/load_db.tcl
source $::env(RC_TABLE)
set out $::env(CHECK_OUT)

# ESTIMATES AND EXTRACTION
# Nets that have no global route fall back on the placement estimate.
estimate_parasitics -placement -spef_file $out/placement.spef
estimate_parasitics -global_routing -spef_file $out/global_route.spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/extracted.spef

# SIGNAL NETS AND THEIR LOADS
# Clock nets, and gated clocks that still count as signals before the tree, are left out. Each load
# pin is listed with its capacitance at the slow corner, as the SPEF files hold wire alone.
set nets [open $out/nets.txt w]
set pins [open $out/pins.txt w]
set count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
    continue
  }
  set length [expr {[$wire getLength] / double($dbu)}]
  if {$length <= 10.0} {
    continue
  }
  set clock 0
  set loads {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
    if {[$term isOutputSignal]} {
      continue
    }
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    set port [get_property [get_pins $name] liberty_port]
    if {$port eq ""} {
      error "no Liberty pin for $name"
    }
    lappend loads "[[$term getInst] getName]:[[$term getMTerm] getName]" [get_property $port capacitance]
  }
  if {$clock} {
    continue
  }
  puts $nets [format "%s %.2f" [$net getName] $length]
  foreach {pin capacitance} $loads {
    puts $pins "[$net getName] $pin $capacitance"
  }
  incr count
}
close $nets
close $pins
puts "rc_correlation: $count signal nets over 10 um of routed length"
