source [file dirname [info script]]/load.tcl
source $flow_dir/backend.tcl

open_corner_checkpoint route
extract_corner_parasitics $rcx_rules routed $repair_corners
