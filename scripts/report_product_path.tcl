# Worst setup slack into the lane MACs' product stages, placed and routed
source [file dirname [info script]]/../flow/load.tcl

read_kit_views
read_db build/nsu_partition/$::env(STAGE).odb
set ::clock_tree_built [expr {$::env(STAGE) ne "place"}]
read_sdc constraints/nsu_partition.func.case.sdc
read_sdc constraints/nsu_partition.func.sdc
set_flow_rc
if {$::env(STAGE) eq "final"} {
    read_spef build/nsu_partition/final_slow.spef
} else {
    estimate_parasitics -placement
}

foreach stage {partial_sum_q partial_carry_q product_q} {
    set pins [get_pins -hierarchical */u_mac/${stage}*/D]
    if {![llength $pins]} {
        error "product path: no endpoints match $stage"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    puts [format "product path %-16s %-6s worst setup slack %7.3f ns, at %s" $stage $::env(STAGE) \
        [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}
