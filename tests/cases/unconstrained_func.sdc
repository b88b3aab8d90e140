# The functional constraints without the miss channel budgets, so the miss outputs are unconstrained.
source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 937 [get_ports clk]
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
set_input_delay {*}$outside -max 328 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports req_ready]
set_output_delay {*}$outside -max 328 [get_ports req_ready]

# TEXEL CHANNEL
set_input_delay {*}$outside -min 0 [get_ports tex_ready]
set_input_delay {*}$outside -max 375 [get_ports tex_ready]
set_output_delay {*}$outside -min 0 [get_ports {tex_valid tex_data[*] tex_quad[*]}]
set_output_delay {*}$outside -max 375 [get_ports {tex_valid tex_data[*] tex_quad[*]}]

# FILL CHANNEL
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$outside -max 469 [get_ports {fill_valid fill_data[*]}]

# MISS CHANNEL

# RESET
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 328 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 328 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 328 [get_ports {scan_out[*]}]
