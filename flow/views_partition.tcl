source [file dirname [info script]]/load.tcl

# One corner a session, because with several loaded the fast view takes the slow clock-to-output
set corner $::env(CORNER)
set view_dir $out/views
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_$sram_corner($corner).lib
}
read_db $out/final.odb

# A driving cell on the clock port would be counted into every arc of the view, so the views are timed
# from a copy of the constraints without one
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
set_flow_rc
extract_corner_parasitics $platform_dir/rcx_patterns.rules views/view {} $corner

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/nsu_partition.lef
}
set suffix [dict get {slow slow typical typ fast fast} $corner]
write_timing_model -library_name nsu_partition_$suffix -cell_name nsu_partition $view_dir/nsu_partition_$suffix.lib
