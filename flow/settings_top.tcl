# SETTINGS THAT ONLY THE TOP READS
# Sourced at the end of settings.tcl. Only the top's stages have this file in their stamps, so nothing
# here may be read by a partition stage: every entry is a top_* name or an array entry keyed nsu_top.

# CONSTRAINTS
set asynchronous_inputs(nsu_top) {rst_n rst_csr_n}

# FLOORPLAN
set routing_layers(nsu_top) {Metal2 TopMetal1}
set top_spine_utilization 0.55
# The spine is sized for the cells after the clock tree and repair, not for the synthesised cells alone:
# on the top of 061a409 the tree, the long-wire and fanout buffers and the hold buffers raised the cell
# area from 407,000 to 546,000 um2 (1.34 times), and the bins they landed in reached 95 to 111%
set top_cell_growth 1.34
# Rows of the spine in the RTL-freeze outline (die 2,739.36 x 2,245.32 um, spine 431 um)
set top_spine_rows 114
set top_channel_width 40.0
set top_margin 10.08
set top_sram_halo 15.0
set top_partition_halo 3.78
set top_pin_pitch 1.44

# SCAN
set scan_chains(nsu_top) {clk 3 clk_csr 1}

# PLACEMENT
# The spine is long and thin, and at the partition's density (0.62) in a spine sized without room for the
# buffers, the placer spread each top unit over 1.5 mm of it (the correction's 12,000 cells from x = 1,150
# to 2,725 um). At 0.80 the clock tree's repair and hold buffers found no room, and at 0.70 they still
# raised the units' clusters to 95-111% of their bins. In the spine sized for them, 0.60 leaves each
# cluster room for its 34% growth (0.60 x 1.34 = 0.80).
set place_density(nsu_top) 0.60
# Global placement at the top also spreads cells out of the bins whose estimated routing overflows, with the
# router's own layer adjustments (route_layers.tcl), since the spine's overflow, not its cell area, is
# what stopped the first pass at routing
set place_layer_adjustment(nsu_top) {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1 TopMetal1 0.0}
set global_place_args(nsu_top) {-routability_driven}
set max_placed_utilization(nsu_top) 0.70
set repair_max_utilization(nsu_top) 95

# CLOCK TREE
# The trunk to the partition clock pins and the feed of the tree builder's root use the strongest buffer,
# one every 250 um. Each partition pin gets a buffer beside it for its 0.14 pF of clock input, so that the
# edge at the pin does not depend on the trunk's wires.
set top_trunk_buffer sg13g2_buf_16
set top_trunk_spacing 250.0
set top_partition_clock_buffer sg13g2_buf_8
# The partition's register skew after its leaves are balanced, of which half lies above its mean latency
set top_partition_skew 0.26e-9
# Eight bands of 340 um by 431 um, each with a tree of its own under the matched band tree
set top_clock_bands 8
# A free register sits up to 1.3 ns ahead of a gated one, and each round gives an early leaf one more buffer
# of about 0.09 ns, so that the rounds must reach 15; the balance stops at the first round that adds none
set top_clock_leaf_window 0.30e-9
set top_clock_leaf_rounds 20
set top_balance_rounds 12
set top_balance_tolerance 0.06e-9
# The sign-off's limit at the typical corner is 150 ps
set top_clock_slew_limit 0.140e-9
