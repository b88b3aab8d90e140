set tags [find_macros $tag_master $tag_pattern $slices]
set way0 [find_macros $data_master ${data_pattern}way0 $slices]
set way1 [find_macros $data_master ${data_pattern}way1 $slices]
set fifos [find_macros $fifo_master $fifo_pattern 2]
lassign [master_size $tag_master] tag_width tag_height
lassign [master_size $data_master] data_width data_height
lassign [master_size $fifo_master] fifo_width fifo_height

# COLUMNS OF THE WEST LEG
# Four data columns and the tag column between banks 1 and 2, each SRAM at the east end of its
# column's share of the leg, pins west into the column's own channel.
set columns [list 0 1 tag 2 3]
set column_width [expr {($leg_east - $margin) / [llength $columns]}]
# Mirrored in y, the SRAM's pins fall between the M4 tracks unless it is moved by twice the
# tracks' offset from the grid, less its own height.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_offset - track_pitch
set track_offset [expr {$track_offset / double($dbu)}]
set track_pitch [expr {$track_pitch / double($dbu)}]
set mirror_shift [expr {fmod(fmod(2 * $track_offset - $data_height, $track_pitch) + $track_pitch, $track_pitch)}]
set way1_y [snap_down [expr {$core_north - 2 * $data_height - $mirror_shift}] $macro_grid_y]
set way0_y [expr {$way1_y + $data_height + $mirror_shift}]

set column 0
foreach bank $columns {
  incr column
  set x [snap_down [expr {$margin + $column * $column_width - $data_width}] $macro_grid_x]
  if {$bank eq "tag"} {
    set tag_x $x
    continue
  }

  # Way 0 is mirrored in y, so that both ways' address and enable pins meet at the column's middle.
  place_macro -macro_name [lindex $way0 $bank] -location [list $x $way0_y] -orientation MX -exact
  place_macro -macro_name [lindex $way1 $bank] -location [list $x $way1_y] -orientation R0 -exact
}

# The far banks' tags take the slots whose read pins lie nearest the columns' middle.
set y $core_north
foreach bank $tag_slots {
  set y [snap_down [expr {$y - $tag_height}] $macro_grid_y]
  place_macro -macro_name [lindex $tags $bank] -location [list $tag_x $y] -orientation R0 -exact
}

# FIFO SRAMs face each other across the head control channel, under the merge in the east part.
set fifo_y [snap_down [expr {$lower_north - $merge_depth - $fifo_height}] $macro_grid_y]
set east_x [snap_down [expr {$core_east - $fifo_width}] $macro_grid_x]
set west_x [snap_down [expr {$east_x - $fifo_channel - $fifo_width}] $macro_grid_x]
place_macro -macro_name [lindex $fifos 0] -location [list $west_x $fifo_y] -orientation MY -exact
place_macro -macro_name [lindex $fifos 1] -location [list $east_x $fifo_y] -orientation R0 -exact

# Misses and fills take the west edge up to the columns' middle, beside the fill buffer, and scan
# ports the rest.
set l2_pins_top [expr {$way0_y}]
