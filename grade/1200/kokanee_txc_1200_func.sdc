# Functional mode of the 1.2 GHz speed grade (release 1.3). Release 1.2's functional constraints
# with the grade's clock and port budgets: each budget keeps its share of the period, rounded the
# tight way (requests, req_ready, scan and the rest 35 %, tex_ready and texels 40 %, fills 50 %,
# misses 55 %), and rst_n arrives at 281 ps from the parent's reset synchronizer (Kokanee-TXC
# specification, section "Release 1.3: the 1.2 GHz speed grade"). Uncertainty and derates are
# release 1.2's: jitter and skew in picoseconds do not scale with the clock.
source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is off in functional operation, so the scan muxes pass functional data and each clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs -no_clocks]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers.
set outside [at_mean_arrival clk]

# REQUEST CHANNEL
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 292 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports req_ready]
set_output_delay {*}$outside -max 292 [get_ports req_ready]

# TEXEL CHANNEL
set_input_delay {*}$outside -min 0 [get_ports tex_ready]
set_input_delay {*}$outside -max 334 [get_ports tex_ready]
set_output_delay {*}$outside -min 0 [get_ports {tex_valid tex_data[*] tex_quad[*]}]
set_output_delay {*}$outside -max 334 [get_ports {tex_valid tex_data[*] tex_quad[*]}]

# FILL CHANNEL
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$outside -max 417 [get_ports {fill_valid fill_data[*]}]

# MISS CHANNEL
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_addr[*]}]
set_output_delay {*}$outside -max 459 [get_ports {miss_valid miss_addr[*]}]

# RESET
# The parent's reset synchronizer for this block drives rst_n ahead of the requests, so that the
# feed-through to miss_valid keeps the 63 ps that it has at 1.067 GHz.
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 281 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 292 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 292 [get_ports {scan_out[*]}]
