source $::env(TECH_DIR)/tech.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(PNR_DIR)/4_place.def
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1000.0}]

# VIEWS
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_DIR)/placed.png
save_image -resolution $resolution \
  -display_option {Instances/StdCells/* false} \
  $::env(PICTURE_DIR)/grid.png
