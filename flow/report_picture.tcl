source $::env(TECH_DIR)/tech.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Fine enough to draw the cells; the make rule then scales the picture down for the README.
save_image -resolution 0.16 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
