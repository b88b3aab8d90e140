set tags [find_macros $tag_master $tag_pattern $slices]
set datas [find_macros $data_master $data_pattern $slices]
set fifos [find_macros $fifo_master $fifo_pattern 2]
lassign [master_size $tag_master] tag_width tag_height
lassign [master_size $data_master] data_width data_height
lassign [master_size $fifo_master] fifo_width fifo_height

# Each slice is a column of the west leg, tag bank over data bank, pins west into the slice's own channel.
set slice_width [expr {($leg_east - $margin) / $slices}]
set tag_y [snap_down [expr {$core_north - $tag_height}] $macro_grid_y]
set data_y [snap_down [expr {$tag_y - $data_height}] $macro_grid_y]
for {set slice 0} {$slice < $slices} {incr slice} {
  set x [snap_down [expr {$margin + ($slice + 1) * $slice_width - $tag_width}] $macro_grid_x]
  place_macro -macro_name [lindex $tags $slice] -location [list $x $tag_y] -orientation R0 -exact
  place_macro -macro_name [lindex $datas $slice] -location [list $x $data_y] -orientation R0 -exact
}

# FIFO SRAMs face each other across the head control channel, below the merge.
# Their tops stay below the slices, so that no short rows are left between the two groups.
set fifo_top [expr {min($lower_north - $merge_depth, $data_y - 2 * $macro_halo_y)}]
set fifo_y [snap_down [expr {$fifo_top - $fifo_height}] $macro_grid_y]
set east_x [snap_down [expr {$core_east - $fifo_width}] $macro_grid_x]
set west_x [snap_down [expr {$east_x - $fifo_channel - $fifo_width}] $macro_grid_x]
place_macro -macro_name [lindex $fifos 0] -location [list $west_x $fifo_y] -orientation MY -exact
place_macro -macro_name [lindex $fifos 1] -location [list $east_x $fifo_y] -orientation R0 -exact

# Misses and fills take the west edge below the slices, scan ports above them.
set l2_pins_top [expr {$data_y - $macro_halo_y}]
