source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)
set out $::env(PORT_REFERENCE_OUT)

# LIBRARIES AND DESIGN
foreach lib $tech_lib_files(RVT,SS) {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $tech_cell_lefs {
  read_lef $lef
}
read_verilog tests/cases/port_reference/port_reference.v
link_design port_reference
source $::env(TECH_DIR)/rc.tcl

# FLOORPLAN AND PLACEMENT
initialize_floorplan -die_area {0 0 21.6 21.6} -core_area {2.16 2.16 19.44 19.44} -site $site
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_placement -density 0.3
detailed_placement
check_placement

# PARASITICS
# Clock nets get estimates only on a propagated clock, so the tree counts as built here.
set ::clock_tree_built 1
read_sdc tests/cases/port_reference/port_reference.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $out/port_reference.spef
write_def $out/port_reference.def
