source $::env(TECH_DIR)/tech.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(PNR_DIR)/7_eco.def
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1000.0}]

# VIEW
# Fill and supplies are left out, so that the signal and clock wiring shows.
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(PICTURE_DIR)/routed.png
