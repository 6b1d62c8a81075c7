# Read after the mode's constraints: the main clock at 3 ns, which the fast corner can't meet either
create_clock -name clk -period 3.0 [get_ports clk]
