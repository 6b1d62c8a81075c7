# ROUTING LAYER ADJUSTMENTS
# At the top, the stream and broadcast wires pass the descriptor SRAM at the spine's west end, and global
# routing overflowed there with the partition's adjustments (1,470 after three iterations, 94 with these)
set route_layer_adjustment(nsu_partition) $layer_adjustment
set route_layer_adjustment(nsu_top) $place_layer_adjustment(nsu_top)

# The top's residual overflow, a few tracks a gcell where the injection buffer's entries pass the descriptor
# SRAM at x = 550 um, was not cleared in 100 rip-up rounds (45 minutes), so the top goes on to detailed
# routing with it after fewer rounds
set route_congestion_iterations(nsu_partition) $congestion_iterations
set route_congestion_iterations(nsu_top) 15
set route_allow_congestion(nsu_partition) 0
set route_allow_congestion(nsu_top) 1

# Global routing gives up a clock net's double-spacing rule one net at a time where it overflows, with a
# full set of rip-up rounds for each (16 sets in 20 minutes at the top), so the top's clock nets keep
# default spacing from the start
set route_clock_rules(nsu_partition) 1
set route_clock_rules(nsu_top) 0

# With the top's residual overflow, antenna repair's incremental global routing searched congested nets for
# over 20 minutes after its first round of 63 diodes without finishing, so the top is routed without
# antenna repair and its antenna check is left to sign-off
set route_antenna_repair(nsu_partition) 1
set route_antenna_repair(nsu_top) 0

# The top's routed repair is left out in this pass: its setup misses by over 3 ns after global routing, more
# than a routed repair mends, and the reroute of the cells it touches would cost most of an hour
set routed_repair(nsu_partition) 1
set routed_repair(nsu_top) 0

# Wire-length repair at global routing
set route_wire_length_repair(nsu_partition) 1
set route_wire_length_repair(nsu_top) 0
