# CLOCK GATES BEFORE THE TREE
# Until the tree is built, clocks are ideal and a clock gate's clock pin is timed with its registers.
# The tree then clocks each gate ahead of the registers below it, by the insertion of its own branch,
# so a path into a gate's enable loses that much once the tree stands. With clock_gate_early set to
# {A B}, placement times each gate's clock pin A + B ln(N) ps ahead, N being the registers that the
# gate clocks, so that its repair and its figures see those paths as the tree will clock them.
if {[llength $clock_gate_early] == 2} {
  lassign $clock_gate_early early_fixed early_per_log
  # Registers and SRAMs below a net, through any buffers and inverters.
  proc clock_gate_sinks {net} {
    set count 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]
          || [get_property [get_lib_cells -of_objects $cell] is_inverter]} {
        incr count [clock_gate_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
      } else {
        incr count
      }
    }
    return $count
  }
  set clock_gate_count 0
  set clock_gate_sum 0.0
  foreach gate [get_cells -hierarchical -filter is_clock_gate] {
    set sinks [clock_gate_sinks [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
    set early [expr {$early_fixed + $early_per_log * log(max($sinks, 1))}]
    set_clock_latency [expr {-$early}] [get_pins -of_objects $gate -filter "direction == input && is_clock"]
    incr clock_gate_count
    set clock_gate_sum [expr {$clock_gate_sum + $early}]
  }
  puts [format "clock_gate_model: %d clock gates' clock pins ahead by %.1f ps on average" \
    $clock_gate_count [expr {$clock_gate_count ? $clock_gate_sum / $clock_gate_count : 0}]]
}
