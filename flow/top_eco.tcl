source [file dirname [info script]]/load.tcl

# TOP AFTER THE WRITE-BACK ECO
# The top keeps its signed-off routed layout. Its DEF is read again over the changed partition's abstract,
# so that the top's database holds the views that it is signed off with, and is written as the ECO's own
# database and DEF, from which its GDS is streamed. Nothing of the top is placed or routed here.
set start $::env(TOP_START)
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_lef $partition_views/nsu_partition.lef
read_def $start/eco.def
file mkdir $out
write_db $out/final.odb
write_def $out/final.def
set block [ord::get_db_block]
puts "top eco: [llength [$block getInsts]] instances and [llength [$block getNets]] nets from $start/eco.def,\
    the partition's abstract from $partition_views/nsu_partition.lef"
