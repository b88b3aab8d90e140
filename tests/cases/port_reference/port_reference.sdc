source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [get_ports {feed_in data_in}]
set_input_delay {*}$outside -max 150 [get_ports {feed_in data_in}]
set_output_delay {*}$outside -min 0 [get_ports {feed_out data_out}]
set_output_delay {*}$outside -max 150 [get_ports {feed_out data_out}]
