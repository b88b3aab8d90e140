# MACROS
set tag_master fakeram_256x64
set data_per_bank 2
set macro_orientations {R0 MY MX}  ;# way 0 mirrored in y over way 1
set macro_arrangement columns
set tag_slots {3 0 1 2}           ;# bank of each tag slot, north to south

# SPARE CELLS
set spare_pitch 36.0
