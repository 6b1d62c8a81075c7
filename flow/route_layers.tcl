# ROUTING LAYER ADJUSTMENTS
# At the top, the stream and broadcast wires pass the descriptor SRAM at the spine's west end, and global
# routing overflowed there with the partition's adjustments (1,470 after three iterations, 94 with these)
set route_layer_adjustment(nsu_partition) $layer_adjustment
set route_layer_adjustment(nsu_top) $place_layer_adjustment(nsu_top)

# The top's residual overflow in the first pass, a few tracks a gcell where the injection buffer's entries
# passed the descriptor SRAM at x = 550 um, was not cleared in 100 rip-up rounds (45 minutes), so the top
# has fewer rounds and goes on with what is left; in the spine sized for its buffers none is left
set route_congestion_iterations(nsu_partition) $congestion_iterations
set route_congestion_iterations(nsu_top) 15
set route_allow_congestion(nsu_partition) 0
set route_allow_congestion(nsu_top) 1

# Global routing gives up a clock net's double-spacing rule one net at a time where it overflows, with a
# full set of rip-up rounds for each (16 sets in 20 minutes at the top), so the top's clock nets keep
# default spacing from the start
set route_clock_rules(nsu_partition) 1
set route_clock_rules(nsu_top) 0

# Antenna repair and the routed repair run at both levels. The top went without them while its global
# routing kept an overflow (antenna repair's incremental routing then searched congested nets for over 20
# minutes) and its setup missed by over 3 ns; in the spine sized for its buffers it routes with no
# overflow, no router violations and 84 antenna violations, 0.39 ns short at the slow corner.
set route_antenna_repair(nsu_partition) 1
set route_antenna_repair(nsu_top) 1
set routed_repair(nsu_partition) 1
set routed_repair(nsu_top) 1

# Wire-length repair at global routing
set route_wire_length_repair(nsu_partition) 1
set route_wire_length_repair(nsu_top) 0
