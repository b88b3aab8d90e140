# CLOCK GATES BEFORE THE TREE
# Until the tree is built, clocks are ideal and a clock gate's clock pin is timed with its registers.
# The tree then clocks each gate ahead of the registers below it, by the insertion of its own branch,
# so a path into a gate's enable loses that much at the tree. Placement times the gates' clock pins
# clock_gate_early ps ahead, so that its repair and its figures see those paths as the tree will.
if {$clock_gate_early > 0} {
  set clock_gate_pins [get_pins -of_objects [get_cells -hierarchical -filter is_clock_gate] \
    -filter "direction == input && is_clock"]
  set_clock_latency [expr {-$clock_gate_early}] $clock_gate_pins
  puts [format "clock_gate_model: %d clock gates' clock pins %.0f ps ahead" [llength $clock_gate_pins] $clock_gate_early]
}
