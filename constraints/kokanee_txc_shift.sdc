source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# In scan shift every flop loads its scan input, and the test enable holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN CHAINS
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set_input_delay {*}$outside -min 0 [get_ports {rst_n req_valid req_data[*] tex_ready fill_valid fill_data[*]}]
set_input_delay {*}$outside -max 3000 [get_ports {rst_n req_valid req_data[*] tex_ready fill_valid fill_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready tex_valid tex_data[*] tex_quad[*] miss_valid miss_addr[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {req_ready tex_valid tex_data[*] tex_quad[*] miss_valid miss_addr[*]}]
