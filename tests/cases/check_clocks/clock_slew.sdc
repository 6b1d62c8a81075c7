# Read after the mode's constraints: a clock-path slew limit that no buffer tree meets
set_max_transition -clock_path 0.05 [get_clocks {clk clk_csr}]
