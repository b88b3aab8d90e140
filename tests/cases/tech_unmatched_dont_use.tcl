# Deliberate test changes: a don't-use pattern that names no cell of the kit, and a clock buffer
# that the last pattern bars.
lappend dont_use NAND6x*_ASAP7_75t_* "no such cell in the kit"
lappend dont_use BUFx16f_* "bars a clock buffer of the list"
