source flow/settings.tcl

set routing_layers(nsu_partition) {Metal2 TopMetal1}
set partition_aspect 2.0
set scan_chains(nsu_partition) {clk 1}
set scan_max_length 4000
