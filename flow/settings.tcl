# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_macros {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set corners {slow typical fast}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typical) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typical) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# SYNTHESIS
set clock_period_ps 7140
# The area script maps for delay on this kit and met timing where the speed script missed by over a nanosecond
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set keep_hierarchy_cost 4000

# PARASITICS
# The sign-off times the slow corner with the extracted capacitance raised by 12% and the fast corner with it
# lowered by 12% (its max and min RC); the flow estimates and extracts each corner alike
set wire_cap_scale(slow) 1.12
set wire_cap_scale(typical) 1.0
set wire_cap_scale(fast) 0.88

# CONSTRAINTS
set asynchronous_inputs(nsu_partition) {}

# FLOORPLAN, BOTH LEVELS
set routing_layers(nsu_partition) {Metal2 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}

# FLOORPLAN, PARTITION
set partition_utilization 0.54
set partition_aspect 1.5
set partition_margin 3.78
set partition_sram_halo 10.0
set partition_pin_pitch 2.0
set eco_strip_depth 15.12
set eco_strip_density 50

# POWER GRID
set rail_width 0.44
set topmetal1_strap_width 4.0
set topmetal1_strap_pitch 60.0
set topmetal2_strap_width 6.0
set topmetal2_strap_pitch 60.0
set sram_strap_width 2.2
set sram_strap_pitch 15.12

# SCAN
set scan_max_length 1600
set scan_out_buffer sg13g2_buf_4
set scan_chains(nsu_partition) {clk 3}

# PLACEMENT
# Long nets, such as lane 0's voltages on their way to the partition's south pins and the top's stream
# control across the spine, were left with 1 to 1.5 ns edges that repair_timing did not mend; buffering
# every wire over this length closed them
set max_wire_length 300
set fanout_tree_min_loads 1000
set fanout_tree_buffer sg13g2_buf_4
set fanout_tree_fanout 8
set place_density(nsu_partition) 0.62
set detail_max_displacement {600 1000}
set timing_driven_placement 1
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set place_layer_adjustment(nsu_partition) $layer_adjustment
set global_place_args(nsu_partition) {}
set max_placed_utilization(nsu_partition) 0.64
set repair_max_utilization(nsu_partition) 70
set rebuffer_chain_limit 8

# TOP
# Every setting that only the top reads is kept in its own file, so that tuning the top leaves the
# partition's stage stamps, and so its signed-off layout, alone
source [file join [file dirname [file normalize [info script]]] settings_top.tcl]
