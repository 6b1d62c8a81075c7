# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name clk_csr -period 40.0 [get_ports clk_csr]
set_clock_uncertainty -setup 0.21 [get_clocks {clk clk_csr}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk clk_csr}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set register_port [at_mean_arrival clk_csr]

# WEST INJECTION STREAM
set_input_delay {*}$main -max 3.2 [get_ports {inj_valid inj_load inj_data*}]
set_input_delay {*}$main -min 0.0 [get_ports {inj_valid inj_load inj_data*}]
set_output_delay {*}$main -max 3.2 [get_ports inj_ready]
set_output_delay {*}$main -min 0.0 [get_ports inj_ready]

# WEST GATE STATE
set_input_delay {*}$main -max 3.6 [get_ports gate_*]
set_input_delay {*}$main -min 0.0 [get_ports gate_*]

# EAST VOLTAGE STREAM
set_output_delay {*}$main -max 2.9 [get_ports volt_*]
set_output_delay {*}$main -min 0.0 [get_ports volt_*]

# NORTH REGISTER PORT
set_input_delay {*}$register_port -max 16.0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$register_port -min 0.0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$register_port -max 16.0 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$register_port -min 0.0 [get_ports {csr_ack csr_rdata*}]

# SOUTH SCAN PORTS
# Chains 0 to 14 shift on clk and chain 15 on clk_csr
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend main_scan_in [get_ports "scan_in\[$chain\]"]
    lappend main_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main -max 16.0 $main_scan_in
set_input_delay {*}$main -min 0.0 $main_scan_in
set_output_delay {*}$main -max 16.0 $main_scan_out
set_output_delay {*}$main -min 0.0 $main_scan_out
set_input_delay {*}$register_port -max 16.0 [get_ports {scan_in[15]}]
set_input_delay {*}$register_port -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_port -max 16.0 [get_ports {scan_out[15]}]
set_output_delay {*}$register_port -min 0.0 [get_ports {scan_out[15]}]

# SCAN CONTROL
# Scan enable and scan mode hold one value in each sign-off mode. The flow leaves them free, so only their
# own trees are timed here, from a zero budget at the pin.
set_input_delay {*}$main -max 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$main -min 0.0 [get_ports {scan_en scan_mode}]

# RESETS
# Both resets are asserted asynchronously and released through their two-flop reset synchronizers. The
# bound keeps each port's wire to its synchronizer short, and no hold check applies to an asynchronous edge.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_csr_n]
set_false_path -hold -from [get_ports rst_csr_n]

# REGISTER PORT CROSSING
# clk and clk_csr are asynchronous. Requests and acknowledges pass through synchronizers, and the address,
# data and read data are held until the synchronized level arrives, so each crossing path must settle
# within one main period and has no hold relation.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_csr]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_csr]
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk]
