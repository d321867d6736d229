# deliberate bad input: a budget on a port that the block does not have
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_input_delay -clock clk_core -max 3.4 [get_ports client_add_strobe]
