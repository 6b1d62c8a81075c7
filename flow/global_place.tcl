source [file dirname [info script]]/load.tcl
source $flow_dir/scan_chains.tcl

open_checkpoint pdn
read_constraints [flow_sdc_files]
set_flow_rc
set_dont_use $dont_use
set_routing_layers -signal [join $routing_layers($design) -]
foreach {layer adjustment} $place_layer_adjustment($design) {
    if {[lsearch -exact [lmap layer_object [[ord::get_db_tech] getLayers] {$layer_object getName}] $layer] >= 0} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
set placement_args [list -density $place_density($design) -pad_left 1 -pad_right 1 {*}$global_place_args($design)]
# The placer's own repair is discarded, because its buffers on the resets would hide them from the
# balanced trees that placement builds once the chains are stitched
if {$timing_driven_placement} {
    lappend placement_args -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$placement_args

# SCAN CHAINS
stitch_scan_chains $scan_chains($design) $scan_max_length $out/scan_chains.rpt
puts [exec cat $out/scan_chains.rpt]

# CHECKS AND SAVE
estimate_parasitics -placement
check_constraints $out/global_place_check_setup.rpt
report_worst_slack -max
report_tns
save_checkpoint global_place
