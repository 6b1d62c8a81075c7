source [file dirname [info script]]/load.tcl
source $flow_dir/fanout_trees.tcl

set corner $::env(CORNER)
read_kit_views $corner
read_db $out/place.odb
read_constraints [flow_sdc_files]
set_flow_rc

# The clock port's driving cell would be counted into every arc of the view
set_drive 0 [get_ports clk]

# Before the clock tree is built every clock net is unbuffered, and its wire delay would enter the view as
# insertion delay. In this session only, each clock net gets a balanced tree by location, so that the
# view's insertion delay is of the order that the clock tree will give.
foreach net [[ord::get_db_block] getNets] {
    set sinks [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK} ? $iterm : [continue]}}]
    if {[llength $sinks] > $fanout_tree_fanout} {
        build_fanout_tree $net [[ord::get_db] findMaster $fanout_tree_buffer] $fanout_tree_fanout
    }
}

estimate_parasitics -placement

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/nsu_partition.lef
}
write_timing_model -library_name nsu_partition_$corner -cell_name nsu_partition $out/nsu_partition_$corner.lib
