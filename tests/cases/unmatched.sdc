# A constraint on a port that the design does not have.
set_input_delay 5 -clock clk [get_ports no_such_port]
