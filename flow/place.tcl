source [file dirname [info script]]/load.tcl
source $flow_dir/fanout_trees.tcl

open_checkpoint global_place
read_constraints [flow_sdc_files]
set_flow_rc
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers($design) -]

# ELECTRICAL AND SETUP REPAIR
build_fanout_trees $fanout_tree_min_loads $fanout_tree_buffer $fanout_tree_fanout
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
# The resizer counts utilization over the whole core, so at the top the partitions take most of it
repair_timing -setup -max_utilization $repair_max_utilization($design) -skip_last_gasp

# Setup repair can string dozens of single buffers on one path and still miss. Such chains are removed
# and the paths repaired again by sizing alone.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set loads [llength [[[$inst findITerm X] getNet] getITerms]]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] && $loads == 2} {
        lappend chained [$inst getName]
    }
}
if {[llength $chained] >= $rebuffer_chain_limit} {
    puts "place: removing [llength $chained] chained repair buffers"
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -max_utilization $repair_max_utilization($design) -skip_last_gasp -skip_buffering
}

# DETAILED PLACEMENT
# Port buffers of the register port and scan start at their pins in the channels, which hold no cells, and
# must travel the channel's length to the spine
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
check_constraints $out/place_check_setup.rpt
set report $out/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -40 $report]

save_checkpoint place
write_def $out/place.def
