source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl
source $flow_dir/route_layers.tcl

open_corner_checkpoint route
set ::clock_tree_built 1
read_constraints [flow_sdc_files]
set_flow_rc $repair_corners
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers($design) -]
foreach {layer adjustment} $route_layer_adjustment($design) {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
set report $out/final_timing.rpt
file delete $report

# ROUTED REPAIR
# At the top, the routed repair buffers no wires by length and removes no buffers. Buffering by length
# added 540 buffers on 322 nets and took the top from -0.21 to -0.84 ns on their estimated wires, and a
# removed fanout-tree buffer stopped incremental global routing on the merged net ([ERROR GRT-0013] Net
# fanout_tree_net_480 is not present in FastRouteCore structures when trying to merge with net net19418)
set routed_buffer_removal(nsu_partition) 1
set routed_buffer_removal(nsu_top) 0
# The top's routed hold repair works to the margin of the tree and global routing. At 0.12 ns it buffered
# scan paths between the injection buffer's entries, north of the descriptor SRAM, and the cells that their
# legalisation moved left the detailed router with violations over the SRAM that it did not clear.
set routed_hold_margin $hold_margin
# Repair at global routing sees the kit's nominal wire estimates, and the routed wires came out slower on
# the long nets of the lane MACs (0.2 ns at nominal capacitance, 0.58 ns at the slow corner's), and the
# input ports' registers lost about 0.1 ns of hold to the port diodes' load. The routed design, extracted
# in a session of its own, is repaired once more, setup and hold at both corners; nets that the repair
# changes are estimated from their global routes.
read_corner_parasitics routed $repair_corners
report_corner_slack "extracted" $report
if {$routed_repair($design)} {
    set snapshot [routed_snapshot]
    global_route -start_incremental
    estimate_parasitics -global_routing
    read_corner_parasitics routed $repair_corners
    if {$route_wire_length_repair($design)} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
    } else {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100 \
        -max_utilization $repair_max_utilization($design) \
        {*}[expr {$routed_buffer_removal($design) ? "" : "-skip_buffer_removal"}]
    repair_timing -hold -hold_margin $routed_hold_margin -max_utilization $repair_max_utilization($design)
    report_corner_slack "repaired" $report
    detailed_placement -max_displacement $detail_max_displacement
    destroy_touched_wires $snapshot
    global_route -end_incremental {*}[expr {$route_allow_congestion($design) ? "-allow_congestion" : ""}]
    set route_args [list -output_drc $out/final_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1]
    detailed_route {*}$route_args
    for {set round 1} {$route_antenna_repair($design) && $round <= $routing_antenna_rounds && [check_antennas]} \
        {incr round} {
        repair_antennas $diode_cell -iterations 1
        detailed_route {*}$route_args
    }
}

# FILL
# Plain fill only, because the kit's decap cells break M1.b beside routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
if {![design_is_routed]} {
    error "finish: the design has unrouted nets"
}
check_antennas -report_file $out/final_antennas.rpt
source $flow_dir/check_supplies.tcl

# SAVE
# The database and DEF are written ahead of extraction, which drops the router's patches
save_checkpoint final
write_def $out/final.def
write_verilog $out/final.v

# EXTRACTED TIMING
extract_corner_parasitics $rcx_rules final $repair_corners
report_corner_slack "final" $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
