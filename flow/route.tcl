source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl
source $flow_dir/route_layers.tcl

open_corner_checkpoint cts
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
set block [ord::get_db_block]
set report $out/route_timing.rpt
file delete $report

# PORT DIODES
# The top sees a partition through an abstract that has no antenna values, so a long top-level wire into
# an input would go unchecked there. Each gate behind a partition input gets a diode beside it. At the top,
# a net that a partition drives shows no diffusion in the abstract, so the antenna repair below already
# protects the gates on it.
if {$design eq "nsu_partition"} {
    set diode_master [[ord::get_db] findMaster $diode_cell]
    set diode_count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        foreach load [[$bterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            incr diode_count
            set diode [odb::dbInst_create $block $diode_master port_diode_$diode_count]
            lassign [[$load getInst] getLocation] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect [$bterm getNet]
        }
    }
    puts "route: $diode_count port diodes"
    global_connect
    detailed_placement -max_displacement $detail_max_displacement
}

# CLOCK ROUTING RULES
if {!$route_clock_rules($design)} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "route: non-default rules taken off $cleared clock nets"
}

# GLOBAL ROUTE
global_route -congestion_iterations $route_congestion_iterations($design) \
    {*}[expr {$route_allow_congestion($design) ? "-allow_congestion" : ""}] -congestion_report_file $out/route_congestion.rpt \
    -verbose
estimate_parasitics -global_routing
report_corner_slack "global" $report

# REPAIR AT GLOBAL ROUTE
# Wires are buffered by length at placement and after the tree. At global routing the top's detours around
# its crowded west end read as 505 long wires, and legalising their 841 buffers moved every cell by 9 um
# on average, so the top repairs only slew and capacitance here.
if {$route_wire_length_repair($design)} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
} else {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_utilization($design) \
    -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization($design) \
    -max_buffer_percent 20
global_route -start_incremental
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental {*}[expr {$route_allow_congestion($design) ? "-allow_congestion" : ""}] \
    -congestion_report_file $out/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slack "repaired" $report

# ANTENNAS AT GLOBAL ROUTE
if {$route_antenna_repair($design)} {
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
}
check_placement -verbose
write_db $out/global_route.odb

# DETAILED ROUTE
set route_args [list -output_drc $out/route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$route_antenna_repair($design) && $round <= $routing_antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $diode_cell -iterations 1
    detailed_route {*}$route_args
}
check_antennas -report_file $out/route_antennas.rpt
global_connect

# REPORTS
estimate_parasitics -global_routing
report_corner_slack "routed" $report
report_design_area >> $report
puts [exec cat $report]

save_checkpoint route
