source [file dirname [info script]]/load.tcl

# The top's own abstract and timing views for the chip, from its final layout and the partition views that
# it was timed with. One corner a session, because with several loaded the fast view takes the slow
# clock-to-output. Liberty and SPEF suffixes follow the partition's views (typ) and the extraction (nominal).
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set suffix [dict get {slow slow typical typ fast fast} $corner]
set spef_name [dict get {slow eco_slow typical eco_nominal fast eco_fast} $corner]

read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_lef $partition_views/nsu_partition.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
}
set partition_lib $partition_views/nsu_partition_$suffix.lib
if {![file exists $partition_lib]} {
    error "views: no partition timing view $partition_lib"
}
read_liberty $partition_lib
read_db $out/eco.odb

# A driving cell on the clock port would be counted into every arc of the view
file mkdir $view_dir
set view_sdc_files {}
foreach sdc [flow_sdc_files] {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set copy $view_dir/[file tail $sdc]
    set channel [open $copy w]
    puts $channel [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}] "\n"]
    close $channel
    lappend view_sdc_files $copy
}
set ::clock_tree_built 1
read_constraints $view_sdc_files
read_spef $out/$spef_name.spef

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/nsu_top.lef
}
write_timing_model -library_name nsu_top_$suffix -cell_name nsu_top $view_dir/nsu_top_$suffix.lib
