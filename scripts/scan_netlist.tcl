source [file dirname [info script]]/../flow/settings.tcl

# The database holds the partition as a macro, so its LEF comes from the partition's views
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
}
read_lef $::env(PARTITION_LEF)
read_db $::env(ODB)
write_verilog $::env(NETLIST)
