# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# SCAN PORTS
# Each chain end is wired straight to a top scan port, which has 16 ns outside the die. The top's wire
# across the spine takes up to 4 ns of the 40 ns cycle, so the partition's chain ends get 20 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 20.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# BROADCAST AND RETURN
set partition_inputs [get_ports {rst_n partition_id* bcast_*}]
set_input_delay {*}$outside -max 2.5 $partition_inputs
set_input_delay {*}$outside -min -0.3 $partition_inputs
set_output_delay {*}$outside -max 2.5 [get_ports ret_*]
set_output_delay {*}$outside -min -0.8 [get_ports ret_*]
