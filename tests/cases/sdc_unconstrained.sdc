# A clock and nothing else, so that no port is constrained
create_clock -name clk -period 1176 [get_ports clk]
