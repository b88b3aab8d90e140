set platform_dir $::env(FLOW_HOME)/platforms/asap7

# TECHNOLOGY
set site asap7sc7p5t

# FLOORPLAN
set utilization 0.47
set aspect_ratio 1.5              ;# width over height of the bounding rectangle
set notch_width_share 0.40        ;# address unit in the north-east corner
set notch_height_share 0.45
set core_margin 1.08              ;# four rows, twenty sites
set outline_grid_x 0.432          ;# eight sites, nine M5 tracks
set outline_grid_y 2.16           ;# eight rows, 45 M4 tracks
set utilization_tolerance 0.01

# MACROS
set tag_master fakeram7_128x64
set data_master fakeram_256x128
set fifo_master fakeram7_64x256
set tag_pattern *tag_bank*
set data_pattern *data_bank*
set fifo_pattern *fifo*
set slices 4
set merge_depth 21.6              ;# kept free above the FIFO SRAMs for the merge
set fifo_channel 27.0             ;# between the FIFO SRAMs, for head control
set macro_halo_x 3.24
set macro_halo_y 1.08
set macro_grid_x 0.432
set macro_grid_y 2.16
set macro_channel 10.0             ;# least free width in front of SRAM pins
set data_per_bank 1
set macro_orientations {R0 MY}
set macro_arrangement slices

# PINS
set pin_corner_gap 2.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.5
# Pins a piece of edge, to keep another layout's pin edges in an outline of other proportions: the
# requests on the notch's west edge and on the two parts of its south edge, the scan ports on the
# upper west, north and east edges. Empty spreads each group evenly over its edges.
set request_pin_counts {}
set scan_pin_counts {}
# 1 leaves the input ports' nets untouched by placement's timing repair (see flow/place.tcl).
set hold_input_nets 0
set corner_pins {clk scan_en}

# LONG WIRES
# Longest wire, in um, that the design repair after the global route leaves unbuffered; 0 sets no
# limit. Sign-off's extraction writes a straight run of metal as one resistor and puts the run's
# coupling capacitance on the node at its far end, where the router's extraction spreads it along
# the run. Sign-off therefore reads a run of length L about r c L^2 / 2 slower, for r the run's
# resistance and c its coupling capacitance a um: on a 148 um M5 run from an SRAM's read data,
# 2,817 Ohm with 25.5 fF of its 27.3 fF coupling on the far node, 94.5 ps of wire delay against the
# router's 60.9 ps (run 27, traced in run 29). On M4 and M5, with 19 Ohm and 0.17 fF a um, that is
# 10 ps for a straight run of 80 um and 16 ps for one of 100 um; most wires bend, and their longest
# straight run is shorter than the wire.
set max_wire_length 0

# CLOCK GATES BEFORE THE TREE
# The tree clocks each clock gate ahead of the registers below it, by the insertion of the gate's
# own branch: 51 to 147 ps at SS on the base's 113 gates in run 25, more the more registers a gate
# clocks (about 40 + 14 ln N ps for N registers). Until the tree is built, placement times each
# gate's clock pin that much ahead (flow/clock_gate_model.tcl), as {fixed ps, ps per ln N}; empty
# leaves the gates ideal.
set clock_gate_early {40 14}

# RESET TREE
# A trial option, off: a buffer tree of the port's own in place of the buffers that synthesis and
# repair leave behind its input buffer (flow/reset_tree.tcl), at most reset_tree_fanout loads a
# leaf driver and reset_tree_branching drivers a buffer above them. Tried with rst_n, it made the
# stage margins worse (run 26).
set reset_tree_port ""
set reset_tree_fanout 16
set reset_tree_branching 8
set reset_tree_leaf_buffer BUFx6f_ASAP7_75t_L
set reset_tree_leaf_inverter INVx6_ASAP7_75t_L
set reset_tree_branch_buffer BUFx12f_ASAP7_75t_L

# TAPS
set tap_distance 25

# POWER
set supply_net VDD
set ground_net VSS
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 1.0
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m6_offset 1.0
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 5.0
set mesh_width 1.6
set mesh_pitch 13.5
set mesh_offset 6.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set power_pin_layer M9

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}

# PLACEMENT
set place_density 0.60
set place_seed 1
set placed_utilization_limit 0.60 ;# cells, taps, buffers and SRAMs over the L

# SCAN
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_band 20.0                ;# height of a band of the stitch order
set scan_column 3.0               ;# width of a column within a band

# SPARE CELLS
set spare_pitch 0                 ;# um between spare groups, none where 0

# CLOCK TREE
set cts_max_skew 25               ;# ps, within sign-off's 30 ps window of the mean for port registers; 20 drew 0.8 mW more in the tree (run 26)
set cts_max_slew 60               ;# ps at SS on register clock pins, about 44 ps at TT against sign-off's 60
set hold_margin 10.1              ;# ps at FF, 99.9th percentile of what the global route's reading overstates sign-off's
# Where set, the global route's hold repair may also pad ends that meet the margin, as far as their
# setup slack allows; where 0 it pads only the ends that miss the margin. Slack in hand put three delay
# cells of about 80 ps on fill_data inputs to u_fill_buffer.port_data in the base and cost the input
# group 58 ps of setup slack from the tree to the global route, over that stage's 40 ps (run 25).
set hold_in_hand 0

# SPEED GRADE OR DERIVATIVE
# A speed grade or a derivative may name a file of its own settings in GRADE_SETTINGS. It is read
# last, so that its values take the place of the ones above. The base and its ECO name none.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
