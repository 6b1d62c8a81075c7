# CLOCKS
create_clock -name clk -period 7.14 [get_ports clk]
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

# BROADCAST AND RETURN
# The partition registers every input and output at its pins, and the top registers the broadcast and
# the return right opposite each pin group. A port path is then a register, the wire across the spine
# edge and one register input, about 1 ns in the farthest of the four placements, so 2.5 ns on each
# side holds in every context and leaves the rest of the period inside the partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# The top's registers opposite the pins are clocked within 0.3 ns of this partition's mean register
# arrival, either side. The partition therefore takes an input up to 0.3 ns before that arrival. A return
# output holds for 0.8 ns after it: the 0.3 ns, the 0.4 ns between the early and the late arrival that the
# derates put on 4 ns of latency, and the hold uncertainty.
set partition_inputs [get_ports {rst_n partition_id* bcast_*}]
set_input_delay {*}$outside -max 2.5 $partition_inputs
set_input_delay {*}$outside -min -0.3 $partition_inputs
set_output_delay {*}$outside -max 2.5 [get_ports ret_*]
set_output_delay {*}$outside -min -0.8 [get_ports ret_*]

# SCAN PORTS
# Scan enable and the chain ends are static in functional mode. Each chain end runs straight to a top scan
# port, which has 1 ns outside the die, and the top's wire across the spine takes up to 4 ns, so the chain
# ends get 5 ns.
set_input_delay {*}$outside -max 2.5 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$outside -max 5.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
