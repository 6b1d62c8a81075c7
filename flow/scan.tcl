source [file dirname [info script]]/load.tcl

open_checkpoint floorplan

# Registers become scan registers before the power grid is built, because scan_replace fails on a
# database that has one. The chains are stitched by location after global placement.
set_dont_use $dont_use
scan_replace

set scan_count 0
set plain_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        incr scan_count
    } elseif {[$master isSequential]} {
        incr plain_count
    }
}
puts "scan: $scan_count scan registers, $plain_count other sequential cells"
save_checkpoint scan
