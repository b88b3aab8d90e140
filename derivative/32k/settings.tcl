# MACROS
set tag_master fakeram_256x64
set data_per_bank 2
set macro_orientations {R0 MY MX}  ;# way 0 mirrored in y over way 1
set macro_arrangement columns
set tag_slots {3 0 1 2}           ;# bank of each tag slot, north to south

# SPARE CELLS
set spare_pitch 36.0

# PINS
# Release 1.2's pins on each edge piece, so that the derivative's wider outline keeps every pin on
# release 1.2's edge: requests 219 on the notch's west edge, 78 on its south edge west of the point
# where the die's east side becomes the nearest, 219 east of it; scan ports 10 on the upper west
# edge, 14 on the north edge and 8 on the east edge (Kokanee-TXC integration notes, Outline and pins).
set request_pin_counts {219 78 219}
set scan_pin_counts {10 14 8}

# PORT NETS
# Placement's repair took rst_n's input buffer away in the derivative's wider die, so that rst_n met
# its AND gate unbuffered and sign-off's port-buffer rule failed (run 22b).
set hold_input_nets 1

# LONG WIRES
# The SRAMs' read data crosses up to 150 um of the wider die to the crossbar, and sign-off's
# extraction reads such a run up to 34 ps slower than the router's (flow/settings.tcl). With wires
# over 100 um buffered (552 buffers), every path group gains from the detailed route to sign-off;
# a limit of 80 um took 1,209 buffers for no better margin and left the worst-sink-delay
# correlation at 21.5 % mean error, against 21.2 % at 100 um (run 29).
set max_wire_length 100
